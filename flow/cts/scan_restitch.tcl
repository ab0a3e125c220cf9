# Scan chains ordered again once the clock tree is built
#
# The chains were stitched after global placement (flow/place/scan_stitch.tcl), in 15 strips of
# clk flip-flops from west to east and one chain of apb_clk flip-flops, before the tree existed.
# A link between flip-flops of two clock branches whose arrivals differ needs that difference as
# hold delay, and such links took most of Run 14's hold buffers. Here each chain keeps its strip,
# its length, its ports and its scan_out gate, and its flip-flops are ordered again: by the clock
# gate above them (or none), then by their leaf driver, then by place, so that a link crosses a
# branch only where the strip's part of one gate ends. A chain never ends on a synchroniser's first
# stage. Placement-stage buffers left without a load on the old scan nets are removed.

set block [ord::get_db_block]

proc restitch_error {message} {
  error "scan_restitch: $message"
}

# The clock cell that drives a register's clock pin, and the clock gate above it, if any
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    restitch_error "[$inst getName] has no clock"
  }
  set leaf "-"
  set gate "-"
  set hops 0
  while {$net ne "NULL" && $hops < 64} {
    incr hops
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {$leaf eq "-"} {
      set leaf [$driver getName]
    }
    if {[string match ICG* $master]} {
      set gate [$driver getName]
      break
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return [list $gate $leaf]
}

# The scan flip-flops of one clock with their gate, leaf driver and place
proc scan_flops {clock_name} {
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock_name] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [clock_source $inst] gate leaf
    lappend flops [list $inst $x $y $gate $leaf]
  }
  return $flops
}

# Split flip-flops into strips of equal count from west to east, as the first stitching did
proc strips {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {($total * $index) / $count}]
    set last [expr {($total * ($index + 1)) / $count - 1}]
    lappend result [lrange $flops $first $last]
  }
  return $result
}

# Group flip-flops by one of their fields, and order the groups by the mean height of their members
proc groups_by_height {flops field} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop $field] $flop
  }
  set keyed {}
  dict for {key members} $groups {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 2]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# Order one strip: its flip-flops grouped by gate, the groups by the mean height of their
# flip-flops, so that the chain runs north and back; within a group by leaf driver, the leaf
# clusters by height, and within a cluster by height
proc strip_order {flops} {
  set ordered {}
  foreach gate_group [groups_by_height $flops 3] {
    foreach leaf_group [groups_by_height $gate_group 4] {
      lappend ordered {*}[lsort -integer -index 2 $leaf_group]
    }
  }
  # Keep a synchroniser's first stage off the chain's end
  if {[llength $ordered] > 1 && [string match *meta* [[lindex $ordered end 0] getName]]} {
    set ordered [concat [lrange $ordered 0 end-2] [list [lindex $ordered end] [lindex $ordered end-1]]]
  }
  return $ordered
}

# Count the links that join flip-flops of two clock gates, or of two leaf drivers
proc crossings {chain} {
  set gates 0
  set leaves 0
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set previous [lindex $chain [expr {$index - 1}]]
    set current [lindex $chain $index]
    if {[lindex $previous 3] ne [lindex $current 3]} {
      incr gates
    }
    if {[lindex $previous 4] ne [lindex $current 4]} {
      incr leaves
    }
  }
  return [list $gates $leaves]
}

# The chain that starts at scan_in[index]: follow SI from the port through the flip-flops, and
# through any buffer that stands on a link
proc chain_from_port {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while {$net ne "NULL"} {
    set next ""
    set nets [list $net]
    while {$next eq "" && [llength $nets]} {
      set nets [lassign $nets current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          break
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }
  return $chain
}

# Remove the buffers that the old links leave without a load, from each old scan input net back
# towards its flip-flop
proc remove_unloaded_buffers {nets} {
  set removed 0
  set gone [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $gone $net]} {
      continue
    }
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    dict set gone $net 1
    incr removed
    if {$input_net ne "NULL"} {
      lappend nets $input_net
    }
  }
  return $removed
}

# Stitch one chain in the given order, between its port and its scan_out gate
proc restitch {block index flops} {
  upvar #0 old_nets old_nets
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $flops {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend old_nets [$si getNet]
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  set gate [$block findInst "scan_out_gate_$index"]
  if {$gate eq "NULL"} {
    restitch_error "no scan_out_gate_$index"
  }
  set input [$gate findITerm A]
  $input disconnect
  $input connect $previous
  lassign [lindex $flops end] tail x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# Measure the chains as they stand, order them again, and measure them once more
set core_flops [scan_flops clk]
set apb_flops [scan_flops apb_clk]
set lookup [dict create]
foreach flop [concat $core_flops $apb_flops] {
  dict set lookup [[lindex $flop 0] getName] $flop
}
set before_gates 0
set before_leaves 0
set lengths {}
for {set index 0} {$index < 16} {incr index} {
  set chain {}
  foreach inst [chain_from_port $block $index] {
    lappend chain [dict get $lookup [$inst getName]]
  }
  lappend lengths [llength $chain]
  lassign [crossings $chain] gates leaves
  incr before_gates $gates
  incr before_leaves $leaves
}
puts "scan_restitch: before, $before_gates links between clock gates and $before_leaves between leaf drivers"

set chains {}
foreach strip [strips $core_flops 15] {
  lappend chains [strip_order $strip]
}
lappend chains [strip_order $apb_flops]
set after_gates 0
set after_leaves 0
set old_nets {}
for {set index 0} {$index < 16} {incr index} {
  set chain [lindex $chains $index]
  if {[llength $chain] != [lindex $lengths $index]} {
    restitch_error "chain $index would hold [llength $chain] flip-flops, not [lindex $lengths $index]"
  }
  restitch $block $index $chain
  lassign [crossings $chain] gates leaves
  incr after_gates $gates
  incr after_leaves $leaves
}
set removed [remove_unloaded_buffers [lsort -unique $old_nets]]
puts "scan_restitch: after, $after_gates links between clock gates and $after_leaves between leaf drivers; $removed unloaded buffers removed"

# Check that every chain runs from its port to its gate through the same number of flip-flops
for {set index 0} {$index < 16} {incr index} {
  set found [llength [chain_from_port $block $index]]
  if {$found != [lindex $lengths $index]} {
    restitch_error "chain $index now holds $found flip-flops, not [lindex $lengths $index]"
  }
}
puts "scan_restitch: 16 chains of [join $lengths {, }] flip-flops"
