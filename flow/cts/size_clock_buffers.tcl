# Clock buffers sized to their loads, before the branches are balanced
#
# The tree builder takes its root buffer (BUFx24) for the first levels of every clock net, the
# gated ones too, so that after Run 16's trial C a third of the leaf drivers were still BUFx24 on
# the same ten registers within 20 um that a BUFx6f drives elsewhere in the tree, and the trunk
# held BUFx24 on five or six buffer inputs over about 35 um. Each clock buffer here gets the
# smallest size of CLOCK_SIZE_BUFFERS that its load allows: a driver of at most
# CLOCK_SIZE_LEAF_LOADS register clock pins within CLOCK_SIZE_LEAF_SPAN_UM takes the first (the
# leaf drivers' own size), a driver of at most CLOCK_SIZE_TRUNK_LOADS loads within
# CLOCK_SIZE_TRUNK_SPAN_UM the second; others keep their size. Only downsizing is done, and the
# buffer at the clock port keeps its size. The balancing, the SRAM clocks and the repair that follow
# are timed on the sized tree, and the clock-tree report judges its slew and skew.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(CLOCK_SIZE_BUFFERS) leaf_name trunk_name
set leaf_cell [[ord::get_db] findMaster $leaf_name]
set trunk_cell [[ord::get_db] findMaster $trunk_name]
if {$leaf_cell eq "NULL" || $trunk_cell eq "NULL"} {
  error "size_clock_buffers: CLOCK_SIZE_BUFFERS names no library cell"
}
set leaf_loads $::env(CLOCK_SIZE_LEAF_LOADS)
set leaf_span [expr {$::env(CLOCK_SIZE_LEAF_SPAN_UM) * $dbu}]
set trunk_loads $::env(CLOCK_SIZE_TRUNK_LOADS)
set trunk_span [expr {$::env(CLOCK_SIZE_TRUNK_SPAN_UM) * $dbu}]

# Drive strength from the master's name (BUFx6f is 6), to downsize only
proc buffer_strength {name} {
  if {![regexp {^BUFx(\d+)} $name -> strength]} {
    return 0
  }
  return $strength
}
set leaf_strength [buffer_strength $leaf_name]
set trunk_strength [buffer_strength $trunk_name]

set sized [dict create]
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set strength [buffer_strength $master]
  if {$strength <= $leaf_strength} {
    continue
  }
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK" || [$input getNet] eq "NULL" || [llength [[$input getNet] getBTerms]]} {
    continue
  }
  # Loads and the span of the net's pins, the driver's included
  set loads 0
  set registers 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    lassign [$load getLocation] x y
    lappend xs $x
    lappend ys $y
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set load_master [$load getMaster]
    if {[$load_master isBlock]} {
      set loads 1000
    } elseif {[$iterm getMTerm] eq [$load_master findMTerm CLK] && ![string match ICG* [$load_master getName]]} {
      incr registers
    }
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set target ""
  if {$registers == $loads && $loads <= $leaf_loads && $span <= $leaf_span} {
    set target $leaf_cell
  } elseif {$loads <= $trunk_loads && $span <= $trunk_span && $strength > $trunk_strength} {
    set target $trunk_cell
  }
  if {$target eq ""} {
    incr kept
    continue
  }
  dict incr sized "$master to [$target getName]"
  # The timing graph follows a master swap in the database
  if {![$inst swapMaster $target]} {
    error "size_clock_buffers: [$inst getName] did not take [$target getName]"
  }
}
estimate_parasitics -placement
dict for {key count} $sized {
  puts "size_clock_buffers: $count $key"
}
puts "size_clock_buffers: [tcl::mathop::+ 0 {*}[dict values $sized]] clock buffers downsized, $kept larger than $leaf_name kept"
