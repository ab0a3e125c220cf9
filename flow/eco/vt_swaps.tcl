# Vt swaps on the routed database, sourced by flow/eco/repair_routed.tcl in its swap step, once the
# SPEF, the mode's constraints and the margins are read.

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
# margin, no more endpoints fall below a margin, and no more pins exceed their slew limit
proc try_swap {inst twin why} {
  set ref [get_property [cell_of $inst] ref_name]
  lassign [timing_state] setup_before hold_before setup_count hold_count
  set slew_count [dict size [slew_violators]]
  replace_cell [cell_of $inst] $twin
  lassign [timing_state] setup_after hold_after setup_now hold_now
  set slew_now [dict size [slew_violators]]
  set setup_floor [expr {min($setup_before, $::setup_margin) - 1e-3}]
  set hold_floor [expr {min($hold_before, $::hold_margin) - 1e-3}]
  if {$setup_after < $setup_floor || $hold_after < $hold_floor || $setup_now > $setup_count \
      || $hold_now > $hold_count || $slew_now > $slew_count} {
    replace_cell [cell_of $inst] $ref
    puts [format "eco: kept %s %s (%s): the swap to %s gave setup %.1f, hold %.1f ps, %d slew pins" \
      $inst $ref $why $twin $setup_after $hold_after $slew_now]
    return 0
  }
  puts [format "eco: %s %s -> %s (%s): worst setup %.1f, hold %.1f ps; below the margins %d, %d; %d slew pins" \
    $inst $ref $twin $why $setup_after $hold_after $setup_now $hold_now $slew_now]
  return 1
}

# Leakage recovery first, if asked (flow/eco/vt_recovery.tcl), so that the skew, slew and hold swaps
# below work on the flavours that it leaves
if {[info exists ::env(ECO_VT_RECOVERY)] && $::env(ECO_VT_RECOVERY) eq "1"} {
  source [file join [file dirname [info script]] vt_recovery.tcl]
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
# the functional constraints' 5% late derate on it. On Run 11's routed database those late arrivals
# spread over 107.3 ps where the report read 100.5 ps at SS: bank 0's latest read registers behind
# two BUFx4 far-register leaves, and bank 2's earliest behind two others. The step aims at 96 ps on
# the late arrivals, about 90 ps by the report's measure. At each turn it takes the end of the spread
# whose registers stand further from the next driver's, and swaps that end's leaf driver, faster at
# the late end and slower at the early end, through the guard of try_swap. A driver is tried once.
set register_skew_target 96
proc register_arrivals {} {
  set rows {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      error "eco: the clock pin [get_full_name $pin] has [llength $driver] drivers"
    }
    lappend rows [list [get_property $pin arrival_max_rise] [get_full_name [get_cells -of_objects $driver]]]
  }
  if {[llength $rows] < 2} {
    error "eco: [llength $rows] register clock pins of clk found"
  }
  lsort -real -index 0 $rows
}
# The gap between an end's driver and the nearest register of another driver, from that end
proc end_gap {rows} {
  lassign [lindex $rows 0] arrival driver
  foreach row $rows {
    if {[lindex $row 1] ne $driver} {
      return [expr {abs([lindex $row 0] - $arrival)}]
    }
  }
  return 0
}
set skew_swaps 0
set skew_tried {}
set rows [register_arrivals]
set skew_start [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]
while {[set skew [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]] > $register_skew_target} {
  set ends {}
  foreach {rows_from step} [list [lreverse $rows] -1 $rows 1] {
    set driver [lindex $rows_from 0 1]
    set twin [vt_twin [get_property [cell_of $driver] ref_name] $step]
    if {$driver ni $skew_tried && $twin ne ""} {
      lappend ends [list [end_gap $rows_from] $driver $twin [expr {$step < 0 ? "late" : "early"}]]
    }
  }
  if {![llength $ends]} {
    puts [format "eco: register skew %.1f ps on late arrivals; no untried driver with a twin at either end" $skew]
    break
  }
  lassign [lindex [lsort -real -decreasing -index 0 $ends] 0] gap driver twin end
  lappend skew_tried $driver
  incr skew_swaps [try_swap $driver $twin [format "register skew %.1f ps, %s end" $skew $end]]
  set rows [register_arrivals]
}
puts [format "eco: register skew on late arrivals at the slow corner %.1f ps, from %.1f ps, with %d leaf drivers swapped (aim %s ps)" \
  [expr {[lindex $rows end 0] - [lindex $rows 0 0]}] $skew_start $skew_swaps $register_skew_target]

# Hold: slower flavours of the data path's cells on each missing path, short of its end, and of the
# launching scan flip-flop when they are not enough
set hold_swaps 0
proc is_clock_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  set db_net [sta::sta_to_db_net $net]
  expr {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"}
}
proc hold_slack {endpoint} {
  expr {[[lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack] * 1e12}
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
for {set round 1} {$round <= 4 && $hold_count > 0} {incr round} {
  # Read every missing path first: a path object does not outlive the next timing update
  set work {}
  foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$hold_margin - 1e-3}] \
      -group_path_count 1000 -endpoint_path_count 1] {
    # The data path's cells only. A path from a register runs from its end back through the
    # launching clock tree to the clock's port; the data path begins at the first register or SRAM
    # output in launch order. A path from a data input port begins there.
    set pins [[$path_end path] pins]
    set first [lindex $pins end]
    set in_data [expr {[$first is_top_level_port] && [get_full_name $first] ni $clock_sources}]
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
          set start $cell
          set in_data 1
        }
      } elseif {![regexp {^(SDF|DFF|ICG|fakeram)} $ref] && ![is_clock_net $pin]} {
        lappend cells [get_full_name $cell]
      }
    }
    # Hold buffers first, since they drive this path alone, then the rest of the data path, and
    # last the launching scan flip-flop, whose other paths the setup guard of try_swap watches
    set cells [concat [lsearch -all -inline -regexp $cells {hold}] [lsearch -all -inline -not -regexp $cells {hold}]]
    if {$start ne "" && [regexp {^SDF} [get_property $start ref_name]]} {
      lappend cells [get_full_name $start]
    }
    lappend work [lindex $pins 0] $cells
  }
  set progress 0
  foreach {endpoint cells} $work {
    foreach inst $cells {
      if {[hold_slack $endpoint] >= $hold_margin} {
        break
      }
      while {[hold_slack $endpoint] < $hold_margin
             && [set twin [vt_twin [get_property [cell_of $inst] ref_name] 1]] ne ""} {
        if {![try_swap $inst $twin "hold at [get_full_name $endpoint]"]} {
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

puts "eco: $slew_swaps clock drivers for slew, $skew_swaps for register skew, $data_slew_swaps data-slew drivers and $hold_swaps data cells swapped to another Vt flavour"
