# Leakage recovery on the routed database, sourced by flow/eco/vt_swaps.tcl ahead of its clock
# slew, register skew, hold and data slew swaps when ECO_VT_RECOVERY is 1. Data-path cells with
# setup slack to spare move one flavour slower (SLVT to LVT, LVT to RVT, RVT to SRAM Vt), which
# keeps the footprint, the pins and the routing. Clock gates, SRAMs and every cell that drives a
# clock net are left alone, so that the tree's arrivals, the register skew and the SRAM
# lead stay the tree's own; the step checks that they do.
#
# With ECO_VT_RECOVERY_REGISTERS=1 the flip-flops may move too, within a bound on the clock arrivals.
#
# The swaps go in tiers of falling slack. A tier swaps every cell whose worst setup slack is at
# least the tier's, times again, and takes back its own swaps on the worst path of each endpoint
# that fell below the recovery margin, at the driver of each new slew violation, and at the
# capturing register of each endpoint under the ECO's hold margin. After
# recovery_rounds such rounds it takes back its swaps in the whole fan-in cone of each endpoint still
# below the margin, which ends the paths that a worst-path round finds one at a time, and after
# recovery_cone_rounds of those it takes the tier back whole. The recovery margin lies above the
# ECO's own margin, so that the later swaps and sign-off keep theirs.

set recovery_margin 10
set recovery_tiers {300 200 120 70 40}
set recovery_rounds 6
set recovery_cone_rounds 4
# Registers too (ECO_VT_RECOVERY_REGISTERS=1): a slower flip-flop keeps its clock pin's place and
# nearly its capacitance, and the clock arrivals may then move by at most recovery_clock_ps where
# it costs margin: the register spread may grow by that much, the earliest register (which sets
# the SRAMs' lead) may come that much earlier, and each SRAM's clock may move that much either way.
# The latest register may come earlier, which narrows the spread: on Run 19's routed database it
# came 0.533 ps earlier with the earliest register and every SRAM unchanged, which the first form
# of this check, a bound on every figure's move, stopped.
set recovery_registers [expr {[info exists ::env(ECO_VT_RECOVERY_REGISTERS)] && $::env(ECO_VT_RECOVERY_REGISTERS) eq "1"}]
set recovery_clock_ps 0.5

# Cells that the recovery may touch: standard cells with a slower twin that are not sequential, not
# clock gates and drive no clock net. They are read once from the timing graph, with their output
# pins: a lookup by name goes through a pattern search of the whole netlist and took about 0.1 s a
# cell here.
set recovery_twins [dict create]
proc recovery_twin {ref} {
  upvar #0 recovery_twins twins
  if {![dict exists $twins $ref]} {
    dict set twins $ref [vt_twin $ref 1]
  }
  return [dict get $twins $ref]
}
proc recovery_cells {} {
  set cells [dict create]
  foreach inst [sta::network_leaf_instances] {
    set ref [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $ref] || [regexp {^(ICG|FILLER|DECAP|TAPCELL)} $ref]
        || ([regexp {^(SDF|DFF|DHL|DLL)} $ref] && !$::recovery_registers)} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set clock 0
    foreach iterm [$db_inst getITerms] {
      if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK")} {
        set clock 1
      }
    }
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {$clock || ![llength $outputs]} {
      continue
    }
    dict set cells [get_full_name $inst] [list $inst $outputs]
  }
  return $cells
}

# The worst setup slack at a cell's output pins, in ps, or "" where none is timed
proc cell_setup_slack {outputs} {
  set worst ""
  foreach pin $outputs {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Endpoints below a setup slack, by name
proc setup_endpoints_below {margin} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -slack_max [expr {$margin - 1e-3}] \
      -group_path_count 1000000 -endpoint_path_count 1] {
    lappend names [get_full_name [$path_end pin]]
  }
  return $names
}

# The cells on the worst setup path of each endpoint below the margin that is not in a list, read
# from the path objects before any swap changes the timing. The recovery passes no list: it takes
# its swaps back on every path below the margin, those that were below it before among them.
proc setup_path_cells_below {margin known} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -slack_max [expr {$margin - 1e-3}] \
      -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_full_name [$path_end pin]] in $known} {
      continue
    }
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port]} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  return [lsort -unique $cells]
}

# The cells in the fan-in cones of the endpoints below a setup slack, launching registers included
proc setup_cone_cells_below {margin} {
  set cells {}
  foreach name [setup_endpoints_below $margin] {
    foreach cell [get_fanin -to [endpoint_of $name] -flat -only_cells] {
      lappend cells [get_full_name $cell]
    }
  }
  return [lsort -unique $cells]
}

# The register clock arrivals' spread and each SRAM clock's arrival, to show that nothing moved
proc clock_fingerprint {} {
  set late {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    lappend late [get_property $pin arrival_max_rise]
  }
  set fingerprint [format "%.3f %.3f" [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [get_pins -quiet "[$inst getName]/$::env(BANK_CLOCK_PIN)"]
      if {![llength $pin]} {
        error "eco: recovery: no clock pin on [$inst getName]"
      }
      append fingerprint [format " %.3f" [get_property $pin arrival_min_rise]]
    }
  }
  return $fingerprint
}

# What of two fingerprints costs more than bound ps of margin, or "" if nothing does: the spread of
# the register arrivals grew, the earliest register came earlier, or an SRAM's clock moved
proc clock_moved {before after bound} {
  lassign $before low_before high_before
  lassign $after low_after high_after
  set moved {}
  set grew [expr {($high_after - $low_after) - ($high_before - $low_before)}]
  if {$grew > $bound} {
    lappend moved [format "register spread %.3f ps wider" $grew]
  }
  if {$low_before - $low_after > $bound} {
    lappend moved [format "earliest register %.3f ps earlier" [expr {$low_before - $low_after}]]
  }
  foreach sram_before [lrange $before 2 end] sram_after [lrange $after 2 end] {
    if {$sram_before eq "" || $sram_after eq "" || abs($sram_after - $sram_before) > $bound} {
      lappend moved [format "an SRAM clock from %s to %s ps" $sram_before $sram_after]
    }
  }
  return [join $moved "; "]
}

proc leakage_mw {} {
  sta::redirect_string_begin
  report_power -corner [lindex $::env(CORNERS) 0]
  set text [sta::redirect_string_end]
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    error "eco: no total in report_power"
  }
  return [expr {$leakage * 1e3}]
}

set recovery_setup_before [setup_endpoints_below $recovery_margin]
set recovery_slew_before [dict keys [slew_violators]]
set recovery_clock_before [clock_fingerprint]
set recovery_leakage_before [leakage_mw]
set recovery_candidates [recovery_cells]
puts [format "eco: recovery: %d candidate cells, %d endpoints below %d ps, %d slew pins, leakage %.3f mW at %s" \
  [dict size $recovery_candidates] [llength $recovery_setup_before] $recovery_margin \
  [llength $recovery_slew_before] $recovery_leakage_before [lindex $::env(CORNERS) 0]]

set recovery_kept 0
set recovery_start [clock seconds]
foreach tier $recovery_tiers {
  # Swap every candidate with this much slack one flavour slower
  set swapped [dict create]
  dict for {name entry} $recovery_candidates {
    lassign $entry inst outputs
    set slack [cell_setup_slack $outputs]
    if {$slack eq "" || $slack < $tier} {
      continue
    }
    set ref [get_property $inst ref_name]
    if {[recovery_twin $ref] ne ""} {
      dict set swapped $name $ref
    }
  }
  dict for {name ref} $swapped {
    replace_cell [lindex [dict get $recovery_candidates $name] 0] [recovery_twin $ref]
  }
  set count [dict size $swapped]
  # Take back this tier's swaps on the paths that it pushed below the margin, and at new slew pins
  set round 0
  while {$count > 0} {
    incr round
    set back {}
    if {$round <= $::recovery_rounds} {
      set below [setup_path_cells_below $recovery_margin {}]
    } else {
      set below [setup_cone_cells_below $recovery_margin]
    }
    foreach cell $below {
      if {[dict exists $swapped $cell]} {
        lappend back $cell
      }
    }
    foreach pin [dict keys [slew_violators]] {
      if {$pin in $recovery_slew_before} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]] -filter "direction==output"]
      foreach cell [lmap driver_pin $driver {get_full_name [get_cells -of_objects $driver_pin]}] {
        if {[dict exists $swapped $cell]} {
          lappend back $cell
        }
      }
    }
    # A flip-flop taken slower needs more hold time (SDFHx1's table at the fast corner reaches
    # +15.7 ps in SRAM Vt against -12.3 ps in LVT): take back the capturing register of each
    # endpoint under the hold margin. On Run 17's routed database the recovery without this left
    # 18 such endpoints, worst -6.0 ps, against 8 before it.
    foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$::hold_margin - 1e-3}] \
        -group_path_count 100000 -endpoint_path_count 1] {
      set endpoint [lindex [[$path_end path] pins] 0]
      if {[$endpoint is_top_level_port]} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $endpoint]]
      if {[dict exists $swapped $cell]} {
        lappend back $cell
      }
    }
    set back [lsort -unique $back]
    if {![llength $back]} {
      break
    }
    set kind [expr {$round <= $::recovery_rounds ? "worst-path" : "cone"}]
    if {$round > $::recovery_rounds + $::recovery_cone_rounds} {
      # Not settled: take the whole tier back
      set back [dict keys $swapped]
      set kind "whole-tier"
    }
    foreach cell $back {
      replace_cell [lindex [dict get $recovery_candidates $cell] 0] [dict get $swapped $cell]
      dict unset swapped $cell
    }
    puts [format "eco: recovery tier %d ps, round %d (%s): %d swaps taken back" $tier $round $kind [llength $back]]
    set count [dict size $swapped]
  }
  incr recovery_kept [dict size $swapped]
  puts [format "eco: recovery tier %d ps: %d cells one flavour slower, worst setup %.1f ps, %d s so far" \
    $tier [dict size $swapped] [worst_slack -max] [expr {[clock seconds] - $recovery_start}]]
}

set recovery_clock_after [clock_fingerprint]
set recovery_clock_moved [clock_moved $recovery_clock_before $recovery_clock_after $recovery_clock_ps]
if {$recovery_clock_moved ne ""} {
  error "eco: recovery moved the register or SRAM clock arrivals: $recovery_clock_moved ($recovery_clock_before ps to $recovery_clock_after ps)"
}
puts [format "eco: recovery: %d swaps kept; leakage %.3f mW at %s, from %.3f mW; register clock arrivals, then each SRAM's, %s ps" \
  $recovery_kept [leakage_mw] [lindex $::env(CORNERS) 0] $recovery_leakage_before $recovery_clock_after]
