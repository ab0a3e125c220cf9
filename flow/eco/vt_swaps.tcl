# Vt swaps on the routed database, sourced by flow/eco/repair_routed.tcl in its swap step, once the
# SPEF, the mode's constraints and the margins are read. In turn: the leakage recovery
# (flow/eco/vt_recovery.tcl, when asked), clock slew, register skew and setup by clock cells,
# setup by data cells, hold by data cells and SRAM clock buffers, and data slew.

# Vt swaps. Every Vt flavour of an ASAP7 cell has the same footprint and the same pin shapes, so a
# swap leaves the placement and the routing as they are. The flavours, fastest first:
set vt_order {SL L R SRAM}

# The specification limits clock slew at register clock pins (60 ps at the typical corner). This
# stage reads the slow and fast corners, where those slews, set mostly by the wire, were 1 to 4 ps
# above the typical corner's on Run 09; a driver is made faster where any of its register clock pins
# is over this figure.
set clock_slew_limit 57

# Twin libraries: read the LEF of each flavour that the database does not yet hold
foreach lef [concat $::env(ADDITIONAL_LEFS) [expr {[info exists ::env(ECO_TWIN_LEFS)] ? $::env(ECO_TWIN_LEFS) : ""}]] {
  if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}

# The master of the next flavour, step 1 slower or -1 faster, that has both a layout and a timing view
proc vt_twin {ref step} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R|SRAM)$} $ref -> base vt]} {
    return ""
  }
  set i [expr {[lsearch $::vt_order $vt] + $step}]
  if {$i < 0 || $i >= [llength $::vt_order]} {
    return ""
  }
  set twin $base[lindex $::vt_order $i]
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

# The cell of a full name, which may hold the brackets of a bus index
proc cell_of {name} {
  get_cells [string map {[ \\[ ] \\]} $name]
}

# A timing endpoint by its full name: a cell's pin, whose name may hold escaped brackets, or a
# port, whose bus index the tool reads only unescaped
proc endpoint_of {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    error "eco: endpoint $name not found"
  }
  return $pin
}

# Whether a pin's net is a clock net of the tree
proc is_clock_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  set db_net [sta::sta_to_db_net $net]
  expr {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"}
}

# Worst slacks and the endpoints below the margins
proc below {kind margin} {
  llength [find_timing_paths -path_delay $kind -slack_max [expr {$margin - 1e-3}] \
    -group_path_count 1000000 -endpoint_path_count 1]
}
proc timing_state {} {
  list [worst_slack -max] [worst_slack -min] [below max $::setup_margin] [below min $::hold_margin]
}

# Data slew: a faster flavour of the driver of each pin over its Liberty slew limit at either
# corner. Global route's repair reads estimated wires; on Run 11's routed database sign-off found
# three pins over 320 ps at SS, on nets of 16 to 23 fF of wire behind a scan flip-flop's output and a
# hold buffer. A pin whose driver is an SRAM, or has no faster flavour, is left and printed.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      dict set pins $pin [list $limit $slew]
    }
  }
  set flagged [lsort -unique [lmap line [lsearch -all -inline [split $text "\n"] {*(VIOLATED)*}] {lindex $line 0}]]
  if {[llength $flagged] != [dict size $pins]} {
    error "eco: read [dict size $pins] of the [llength $flagged] slew violators that report_check_types printed"
  }
  return $pins
}

# Swap a cell and keep the swap only if no worst slack falls below both its old value and its
# margin, no more endpoints fall below a margin, no more pins exceed their slew limit, and the
# check, a script run at global level, if one is given, returns 1
#
# The state before a swap is kept from the last swap that stayed (a swap that goes back leaves the
# timing as it was); a step that changes cells without try_swap empties it.
set guard_state ""
proc guard_state {} {
  if {$::guard_state eq ""} {
    set ::guard_state [concat [timing_state] [dict size [slew_violators]]]
  }
  return $::guard_state
}
proc try_swap {inst twin why {check ""}} {
  set ref [get_property [cell_of $inst] ref_name]
  lassign [guard_state] setup_before hold_before setup_count hold_count slew_count
  replace_cell [cell_of $inst] $twin
  lassign [timing_state] setup_after hold_after setup_now hold_now
  set slew_now [dict size [slew_violators]]
  set setup_floor [expr {min($setup_before, $::setup_margin) - 1e-3}]
  set hold_floor [expr {min($hold_before, $::hold_margin) - 1e-3}]
  if {$setup_after < $setup_floor || $hold_after < $hold_floor || $setup_now > $setup_count \
      || $hold_now > $hold_count || $slew_now > $slew_count || ($check ne "" && ![uplevel #0 $check])} {
    replace_cell [cell_of $inst] $ref
    puts [format "eco: kept %s %s (%s): the swap to %s gave setup %.1f, hold %.1f ps, %d slew pins" \
      $inst $ref $why $twin $setup_after $hold_after $slew_now]
    return 0
  }
  puts [format "eco: %s %s -> %s (%s): worst setup %.1f, hold %.1f ps; below the margins %d, %d; %d slew pins" \
    $inst $ref $twin $why $setup_after $hold_after $setup_now $hold_now $slew_now]
  set ::guard_state [list $setup_after $hold_after $setup_now $hold_now $slew_now]
  return 1
}

# Leakage recovery first, if asked (flow/eco/vt_recovery.tcl), so that the skew, slew and hold swaps
# below work on the flavours that it leaves
if {[info exists ::env(ECO_VT_RECOVERY)] && $::env(ECO_VT_RECOVERY) eq "1"} {
  source [file join [file dirname [info script]] vt_recovery.tcl]
  set guard_state ""
}

# Clock slew: a faster flavour of the driver of each register clock pin over the limit. The SRAMs'
# clock pins have their own limits in their Liberty view.
set drivers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_limit
      || [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] == 1} {
    dict lappend drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
  }
}
set slew_swaps 0
dict for {inst pins} $drivers {
  set twin [vt_twin [get_property [cell_of $inst] ref_name] -1]
  if {$twin ne ""} {
    incr slew_swaps [try_swap $inst $twin "clock slew at [llength $pins] pins"]
  } else {
    puts "eco: $inst has no faster flavour; [llength $pins] clock pins stay over $clock_slew_limit ps"
  }
}

# Register skew: the project holds the registers of clk within 100 ps of each other at every corner
# (make clock-tree, which takes each register's arrival midway between early and late at one
# corner). This session has both corners loaded, so a pin's late arrival is the slow corner's, with
# the functional constraints' 5% late derate on it; the step aims at 96 ps on the late arrivals,
# about 90 ps by the report's measure.
#
# The tree stage balances its branches on wires estimated from placement, and routing moves whole
# branches against each other. On Run 17's routed database, against the same tree with wires
# estimated on M5 (make clock-arrivals, scripts/clock_shift.py), the registers' arrivals moved by
# -52.3 to +8.9 ps, and by branch: the registers of bank 6's read gate 44.2 ps earlier on average,
# the crossbar's 11.6 ps, while the leaf stages (leaf driver and leaf wire) moved by -5.4 to +9.7
# ps. No single wire layer in the estimate removed that spread: with clock wires on M3 or M7 the
# shift still spread over 57.2 or 38.6 ps from the 1st to the 99th percentile (M5: 40.9 ps). A
# leaf driver's swap moves about ten registers; a whole early branch needs its shared cells moved.
#
# So each turn takes the earliest and the latest register, lists the clock cells on each one's
# path from the clock port that the other's path does not share, and tries them from the top of
# the tree down: slower flavours at the early end, faster at the late end. A swap stays only if it
# lowers the spread, keeps each SRAM's lead over its bank's registers at the fast corner at
# 35 ps or its old figure, whichever is lower (the clock-tree report asks 30 ps), and passes the
# guard of try_swap. A cell is tried once at each flavour.
set register_skew_target 96
# A trial times the design again twice, about 25 s here; on Run 17's routed database the skew took
# 12 to 28 trials and setup 28 to 29, and these bounds keep a step that does not converge to under
# an hour
set register_skew_trials 120
set sram_lead_floor 35

# The late arrival of each register clock pin of clk, earliest first, and each SRAM's lead at the
# fast corner over the earliest register of its bank, the registers whose names start with the
# SRAM's first name component (compared without the escapes of their brackets)
proc clock_state {} {
  set rows {}
  set bank_early {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    set name [get_full_name $pin]
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend rows [list [get_property $pin arrival_max_rise] $name]
    set bank [lindex [split [string map {\\ ""} $name] .] 0]
    set early [get_property $pin arrival_min_rise]
    if {![dict exists $bank_early $bank] || $early < [dict get $bank_early $bank]} {
      dict set bank_early $bank $early
    }
  }
  if {[llength $rows] < 2} {
    error "eco: [llength $rows] register clock pins of clk found"
  }
  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set bank [lindex [split [string map {\\ ""} [$inst getName]] .] 0]
    set pin [get_pins -quiet "[$inst getName]/$::env(BANK_CLOCK_PIN)"]
    if {![llength $pin] || ![dict exists $bank_early $bank]} {
      error "eco: no clock pin or no bank registers for [$inst getName]"
    }
    dict set leads [$inst getName] [expr {[dict get $bank_early $bank] - [get_property $pin arrival_min_rise]}]
  }
  list [lsort -real -index 0 $rows] $leads
}

# The cells on a clock pin's path from the clock's port, nearest first: each net's driver, and
# through a clock gate its clock input
proc clock_path_cells {pin_name} {
  set cells {}
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend cells [get_full_name $cell]
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $inputs] > 1} {
      set clock_inputs {}
      foreach input $inputs {
        if {[get_property $input lib_pin_name] eq "CLK"} {
          lappend clock_inputs $input
        }
      }
      set inputs $clock_inputs
    }
    if {[llength $inputs] != 1} {
      break
    }
    set pin $inputs
  }
  return $cells
}

proc spread {rows} {
  expr {[lindex $rows end 0] - [lindex $rows 0 0]}
}

# Whether every SRAM keeps its lead at the fast corner at sram_lead_floor, or at its figure in the
# kept state (::leads) if that was lower
proc leads_kept {leads} {
  dict for {sram lead} $leads {
    if {$lead < min([dict get $::leads $sram], $::sram_lead_floor) - 1e-3} {
      return 0
    }
  }
  return 1
}

set skew_swaps 0
set skew_trials 0
set skew_tried {}
lassign [clock_state] rows leads
set skew_start [spread $rows]
puts [format "eco: register skew %.1f ps on late arrivals (%s to %s); SRAM leads at the fast corner %s ps" \
  $skew_start [lindex $rows 0 1] [lindex $rows end 1] [join [lmap {name lead} $leads {format %.1f $lead}] " "]]
while {[spread $rows] > $register_skew_target && $skew_trials < $register_skew_trials} {
  set early_path [clock_path_cells [lindex $rows 0 1]]
  set late_path [clock_path_cells [lindex $rows end 1]]
  set candidates {}
  foreach {path other step end} [list $early_path $late_path 1 early $late_path $early_path -1 late] {
    foreach inst [lreverse $path] {
      if {$inst in $other} {
        continue
      }
      set ref [get_property [cell_of $inst] ref_name]
      set twin [vt_twin $ref $step]
      if {$twin ne "" && "$inst $twin" ni $skew_tried} {
        lappend candidates [list $inst $ref $twin $end]
      }
    }
  }
  if {![llength $candidates]} {
    puts [format "eco: register skew %.1f ps; no untried clock cell with a twin on either end's path" [spread $rows]]
    break
  }
  set kept 0
  foreach candidate $candidates {
    lassign $candidate inst ref twin end
    if {$skew_trials >= $register_skew_trials} {
      break
    }
    incr skew_trials
    lappend skew_tried "$inst $twin"
    set skew [spread $rows]
    replace_cell [cell_of $inst] $twin
    lassign [clock_state] new_rows new_leads
    if {[spread $new_rows] >= $skew - 0.1 || ![leads_kept $new_leads]} {
      replace_cell [cell_of $inst] $ref
      continue
    }
    # The clock moved as asked: undo it, and let try_swap judge the timing
    replace_cell [cell_of $inst] $ref
    if {[try_swap $inst $twin [format "register skew %.1f to %.1f ps, %s end" $skew [spread $new_rows] $end]]} {
      incr skew_swaps
      set rows $new_rows
      set leads $new_leads
      set kept 1
      break
    }
  }
  if {!$kept} {
    puts [format "eco: register skew %.1f ps; no clock cell on either end's path lowered it within the guards" [spread $rows]]
    break
  }
}
puts [format "eco: register skew on late arrivals at the slow corner %.1f ps, from %.1f ps, with %d clock cells swapped in %d trials (aim %s ps); SRAM leads %s ps" \
  [spread $rows] $skew_start $skew_swaps $skew_trials $register_skew_target [join [lmap {name lead} $leads {format %.1f $lead}] " "]]

# Setup: the same clock cells for each endpoint still under the setup margin, the capturing
# register's made slower and the launching register's faster, from the top of the tree down, of the
# cells that the other's path does not share. On Run 17's routed database the worst path (lane 0's
# estimating to sample_raw[18], -24.2 ps) was launched at 463.1 ps and captured at 412.9 ps. A swap
# stays only if it raises that endpoint's slack, keeps the register skew at the aim or its figure
# before, whichever is higher, keeps the SRAM leads as above, and passes the guard of try_swap.
set setup_clock_swaps 0
set setup_clock_trials 0
set setup_clock_trial_limit 60
set setup_clock_tried {}
proc setup_slack {endpoint} {
  expr {[[lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack] * 1e12}
}
# The check of a clock swap for setup at an endpoint, with the skew allowed
proc setup_clock_held {endpoint slack_before skew_allowed} {
  lassign [clock_state] rows leads
  if {[setup_slack $endpoint] < $slack_before + 0.2 || [spread $rows] > $skew_allowed + 1e-3
      || ![leads_kept $leads]} {
    return 0
  }
  set ::rows $rows
  set ::leads $leads
  return 1
}
for {set round 1} {$round <= 3} {incr round} {
  set work {}
  foreach path_end [find_timing_paths -path_delay max -slack_max [expr {$setup_margin - 1e-3}] \
      -group_path_count 100 -endpoint_path_count 1] {
    set pins [[$path_end path] pins]
    set endpoint [lindex $pins 0]
    set capture [get_cells -of_objects $endpoint]
    if {![regexp {^(SDF|DFF)} [get_property $capture ref_name]]} {
      continue
    }
    set launch ""
    foreach pin [lreverse $pins] {
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "input"
          && [regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        set launch [get_full_name $pin]
        break
      }
    }
    if {$launch eq ""} {
      continue
    }
    lappend work [get_full_name $endpoint] "[get_full_name $capture]/CLK" $launch
  }
  set progress 0
  foreach {endpoint_name capture_pin launch_pin} $work {
    set endpoint [endpoint_of $endpoint_name]
    set capture_path [clock_path_cells $capture_pin]
    set launch_path [clock_path_cells $launch_pin]
    foreach {path other step} [list $capture_path $launch_path 1 $launch_path $capture_path -1] {
      foreach inst [lreverse $path] {
        if {$inst in $other || $setup_clock_trials >= $setup_clock_trial_limit} {
          continue
        }
        set slack [setup_slack $endpoint]
        if {$slack >= $setup_margin} {
          break
        }
        set twin [vt_twin [get_property [cell_of $inst] ref_name] $step]
        if {$twin eq "" || "$inst $twin" in $setup_clock_tried} {
          continue
        }
        lappend setup_clock_tried "$inst $twin"
        incr setup_clock_trials
        set allowed [expr {max($register_skew_target, [spread $rows])}]
        if {[try_swap $inst $twin [format "setup %.1f ps at %s" $slack $endpoint_name] \
              [list setup_clock_held $endpoint $slack $allowed]]} {
          incr setup_clock_swaps
          set progress 1
        }
      }
    }
  }
  if {!$progress} {
    break
  }
}
# The clocks' source ports
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

# The launching cell and the data path's cells of a path, in launch order. A path from a register
# runs from its end back through the launching clock tree to the clock's port; the data path begins
# at the first register or SRAM output in launch order. A path from a data input port begins there.
proc data_path {path_end} {
  set pins [[$path_end path] pins]
  set first [lindex $pins end]
  set in_data [expr {[$first is_top_level_port] && [get_full_name $first] ni $::clock_sources}]
  set start ""
  set cells {}
  foreach pin [lreverse [lrange $pins 1 end]] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {!$in_data} {
      if {[regexp {^(SDF|DFF|fakeram)} $ref]} {
        set start [get_full_name $cell]
        set in_data 1
      }
    } elseif {![regexp {^(SDF|DFF|ICG|fakeram)} $ref] && ![is_clock_net $pin]} {
      lappend cells [get_full_name $cell]
    }
  }
  list $start $cells
}

# Then the data path's cells of each endpoint still under the setup margin, each taken to the next
# faster flavour in launch order, while that endpoint stays under the margin. A swap stays only if
# it raises the endpoint's slack and passes the guard of try_swap; the repair step of the ECO
# sizes what is left.
set setup_data_swaps 0
set setup_data_trials 0
set setup_data_trial_limit 60
proc setup_data_held {endpoint slack_before} {
  expr {[setup_slack $endpoint] >= $slack_before + 0.2}
}
set work {}
foreach path_end [find_timing_paths -path_delay max -slack_max [expr {$setup_margin - 1e-3}] \
    -group_path_count 100 -endpoint_path_count 1] {
  lassign [data_path $path_end] start cells
  lappend work [get_full_name [lindex [[$path_end path] pins] 0]] $cells
}
foreach {endpoint_name cells} $work {
  set endpoint [endpoint_of $endpoint_name]
  foreach inst $cells {
    set slack [setup_slack $endpoint]
    if {$slack >= $setup_margin || $setup_data_trials >= $setup_data_trial_limit} {
      break
    }
    set twin [vt_twin [get_property [cell_of $inst] ref_name] -1]
    if {$twin eq ""} {
      continue
    }
    incr setup_data_trials
    if {[try_swap $inst $twin [format "setup %.1f ps at %s" $slack $endpoint_name] \
          [list setup_data_held $endpoint $slack]]} {
      incr setup_data_swaps
    }
  }
}

lassign [timing_state] _ _ setup_count hold_count
puts [format "eco: setup: %d clock cells swapped in %d trials, %d data cells in %d trials; register skew %.1f ps; %d endpoints below the setup margin" \
  $setup_clock_swaps $setup_clock_trials $setup_data_swaps $setup_data_trials [spread $rows] $setup_count]

# Hold: slower flavours of the data path's cells on each missing path, short of its end, and of the
# launching scan flip-flop when they are not enough
set hold_swaps 0
set lead_checked {}
# The check of an SRAM clock buffer's swap for hold: every SRAM keeps its lead
proc leads_held {} {
  lassign [clock_state] rows leads
  if {![leads_kept $leads]} {
    return 0
  }
  set ::leads $leads
  return 1
}
proc hold_slack {endpoint} {
  expr {[[lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack] * 1e12}
}
for {set round 1} {$round <= 4 && $hold_count > 0} {incr round} {
  # Read every missing path first: a path object does not outlive the next timing update
  set work {}
  foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$hold_margin - 1e-3}] \
      -group_path_count 1000 -endpoint_path_count 1] {
    lassign [data_path $path_end] start cells
    # Hold buffers first, since they drive this path alone, then the rest of the data path, and
    # last the launching scan flip-flop, whose other paths the setup guard of try_swap watches
    set cells [concat [lsearch -all -inline -regexp $cells {hold}] [lsearch -all -inline -not -regexp $cells {hold}]]
    if {$start ne "" && [regexp {^SDF} [get_property [cell_of $start] ref_name]]} {
      lappend cells $start
    }
    # A path from an SRAM's output straight into a bank register has no data cell to slow; on Run
    # 17's routed database 18 such paths missed hold by up to 6.3 ps at FF, where the SRAMs led
    # their banks' registers by 53 to 84 ps. Last in the list, the SRAM's clock buffer is taken
    # slower, which gives up some of that lead: the swap stays only while every SRAM keeps its lead
    # at sram_lead_floor or above.
    if {$start ne "" && [string match fakeram* [get_property [cell_of $start] ref_name]]} {
      set clock_pin [get_pins -quiet "[string map {[ \\[ ] \\]} $start]/$::env(BANK_CLOCK_PIN)"]
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction==output"]
      if {[llength $driver] == 1} {
        set clock_cell [get_full_name [get_cells -of_objects $driver]]
        lappend cells $clock_cell
        dict set lead_checked $clock_cell 1
      }
    }
    lappend work [lindex [[$path_end path] pins] 0] $cells
  }
  set progress 0
  foreach {endpoint cells} $work {
    foreach inst $cells {
      if {[hold_slack $endpoint] >= $hold_margin} {
        break
      }
      while {[hold_slack $endpoint] < $hold_margin
             && [set twin [vt_twin [get_property [cell_of $inst] ref_name] 1]] ne ""} {
        if {![try_swap $inst $twin "hold at [get_full_name $endpoint]" \
               [expr {[dict exists $lead_checked $inst] ? "leads_held" : ""}]]} {
          break
        }
        incr hold_swaps
        set progress 1
      }
    }
  }
  lassign [timing_state] _ _ setup_count hold_count
  if {!$progress} {
    break
  }
}

# Data slew, after hold, so that the hold swaps cannot slow a driver that this step made faster
set data_slew_swaps 0
set slew_left {}
dict for {name figures} [slew_violators] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    lappend slew_left "$name (not a pin)"
    continue
  }
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  }
  set inst [get_full_name [get_cells -of_objects $driver]]
  while {[dict exists [slew_violators] $name]
         && [set twin [vt_twin [get_property [cell_of $inst] ref_name] -1]] ne ""} {
    if {![try_swap $inst $twin "slew [lindex $figures 1] ps against [lindex $figures 0] ps at $name"]} {
      break
    }
    incr data_slew_swaps
  }
  if {[dict exists [slew_violators] $name]} {
    lappend slew_left $name
  }
}
puts "eco: $data_slew_swaps drivers swapped for data slew; [llength $slew_left] pins still over their limit: $slew_left"

puts "eco: $slew_swaps clock drivers for slew, $skew_swaps for register skew, $setup_clock_swaps clock cells and $setup_data_swaps data cells for setup, $data_slew_swaps data-slew drivers and $hold_swaps data cells swapped to another Vt flavour"
