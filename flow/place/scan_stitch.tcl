# Scan chain stitching

# Stitch the scan flip-flops into chains by their place after global placement: 15 chains of clk
# flip-flops in strips from west to east, and one chain of apb_clk flip-flops. No chain mixes
# clocks, so none needs a lockup latch. SDFH has only QN, so every stage inverts the shifted data.
set block [ord::get_db_block]
set db [ord::get_db]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]

# Find the port nets that the chains start and end on
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Collect the scan flip-flops of one clock, with their places
proc scan_flops {clock_name} {
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock_name] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  return $flops
}

# Order a strip of flip-flops north along its west half and back south along its east half,
# so that the chain starts and ends near the south edge, where the scan pins are
proc strip_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set west [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  return [concat $west $east]
}

# Split flip-flops into strips of equal count from west to east
proc strips {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {($total * $index) / $count}]
    set last [expr {($total * ($index + 1)) / $count - 1}]
    lappend result [strip_order [lrange $flops $first $last]]
  }
  return $result
}

# Connect one chain from scan_in[index] through its flip-flops to a gate that drives scan_out[index]
proc stitch {block and_master scan_enable index flops} {
  if {[llength $flops] == 0} {
    error "scan_stitch: chain $index has no flip-flops"
  }
  set previous [port_net $block "scan_in\[$index\]"]
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Release scan_out from its tie cell and drop the tie if nothing else uses it
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    $port disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  # Gate the chain's tail with scan_en, so that scan_out stays low in the functional mode
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  set output [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $output
  $port connect $output
  lassign [lindex $flops end] tail x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "scan_stitch: chain %2d, %5d flip-flops, %s to %s" $index [llength $flops] \
    [[lindex $flops 0 0] getName] [$tail getName]]
}

# Stitch 15 chains on clk and one on apb_clk
set scan_enable [port_net $block scan_en]
set core_flops [scan_flops clk]
set apb_flops [scan_flops apb_clk]
set index 0
foreach chain [strips $core_flops 15] {
  stitch $block $and_master $scan_enable $index $chain
  incr index
}
stitch $block $and_master $scan_enable 15 [strip_order $apb_flops]

# Check that every scan flip-flop joined exactly one chain
set stitched [expr {[llength $core_flops] + [llength $apb_flops]}]
set total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr total
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      error "scan_stitch: [$inst getName] is on no chain (clocked by neither clk nor apb_clk)"
    }
  }
}
if {$stitched != $total} {
  error "scan_stitch: $stitched flip-flops stitched of $total"
}
puts "scan_stitch: $total flip-flops in 16 chains"
