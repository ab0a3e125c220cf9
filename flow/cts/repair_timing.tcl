# Timing repair after the clock tree

set block [ord::get_db_block]

# Tell whether a clock net reaches the clock port through buffers alone, without a clock gate
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Hang each SRAM clock pin on the input of the tree buffer that drives the nearest ungated
# register, so that the macro is clocked one buffer ahead of its bank registers. The lead covers
# the SRAM's 50 ps hold without buffers on its inputs, and the request path has setup to spare.
set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    continue
  }
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
      set input [[$buffer findITerm A] getNet]
      if {[ungated $input]} {
        lassign [$inst getLocation] x y
        lappend leaves [list $x $y $input]
      }
    }
  }
}
if {[llength $leaves] == 0} {
  error "repair_timing: no ungated tree buffer to hang the SRAM clocks on"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MACRO)} {
    continue
  }
  set pin [$inst findITerm $::env(BANK_CLOCK_PIN)]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "repair_timing: %s clocked from %s, %.1f um away" [$inst getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Read the constraints again with the tree built, so that port budgets count from the mean clock
# arrival, then repair setup at the slow corner and hold at the fast one
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper

# Legalize the repairs and connect their supplies
detailed_placement
check_placement -verbose
global_connect
report_tns
report_wns
report_worst_slack -min
