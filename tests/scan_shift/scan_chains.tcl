# Scan chain extraction

set database $::env(SCAN_ODB)
set output $::env(SCAN_OUTPUT)
puts "scan_chains: reading $database"
read_db $database
set block [ord::get_db_block]

# Write the netlist
puts "scan_chains: writing $output/jungfrau_ce.v"
write_verilog $output/jungfrau_ce.v

# Write empty modules for cells without signal pins (taps, fillers, decaps), which have no Liberty function
set physical [open $output/physical_cells.v w]
puts $physical "// Empty models of cells without signal pins, written by tests/scan_shift/scan_chains.tcl"
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  if {$signals == 0} {
    puts $physical "module $name;\nendmodule\n"
  }
}
close $physical

# Find the input pin of a buffer or inverter
proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a net back through buffers and inverters to its source: an input port, a flip-flop's QN
# or another cell. Returns the kind of source, its name or instance, and the inversion on the way.
proc link_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 256} {incr depth} {
    if {$net eq "NULL"} {
      return [list none "" $inverted]
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port [$port getName] $inverted]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none "" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst $inverted]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [list cell $inst $inverted]
    }
    set input [repeater_input $inst]
    if {$input eq "NULL"} {
      return [list none "" $inverted]
    }
    set net [$input getNet]
  }
  return [list none "" $inverted]
}

# Name the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [link_source $net] kind source
    if {$kind eq "port"} {
      return $source
    }
    if {$kind ne "cell" || ![string match ICG* [[$source getMaster] getName]]} {
      return "none"
    }
    set net [[$source findITerm CLK] getNet]
  }
  return "none"
}

# Collect the scan flip-flops and the source of each scan input
set flops {}
set successors [dict create]
set scan_sources [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  set link [link_source [[$inst findITerm SI] getNet]]
  dict set scan_sources [$inst getName] $link
  lassign $link kind source inverted
  if {$kind eq "port"} {
    dict lappend successors "port $source" [list $inst $inverted]
  } elseif {$kind eq "flop"} {
    dict lappend successors "flop [$source getName]" [list $inst $inverted]
  }
}
puts "scan_chains: [llength $flops] scan flip-flops"

# Follow each chain from scan_in through its flip-flops, then from its tail to scan_out
set enable_port scan_en
set visited [dict create]
set table [open $output/chains.dat w]
set report [open $output/chains.txt w]
for {set index 0} {$index < 16} {incr index} {
  set expected_clock [expr {$index < 15 ? "clk" : "apb_clk"}]
  set chain_problems {}
  set length 0
  set parity 0
  set clocks {}
  set key "port scan_in\[$index\]"
  set tail ""
  while {[dict exists $successors $key]} {
    set next [dict get $successors $key]
    if {[llength $next] > 1} {
      lappend chain_problems "[llength $next] scan inputs fed by $key"
    }
    lassign [lindex $next 0] inst inverted
    set name [$inst getName]
    if {[dict exists $visited $name]} {
      lappend chain_problems "$name reached twice"
      break
    }
    dict set visited $name $index

    # Count the flip-flop's own inversion (QN) and any inverter on the link into it
    incr length
    set parity [expr {$parity ^ 1 ^ $inverted}]
    set clock [clock_port [$inst findITerm CLK]]
    if {[lsearch -exact $clocks $clock] < 0} {
      lappend clocks $clock
    }
    set tail $inst
    set key "flop $name"
  }

  # Find the gate on scan_out and check that its other input is scan_en
  lassign [link_source [[$block findBTerm "scan_out\[$index\]"] getNet]] kind gate out_inverted
  set gated 0
  set out_tail ""
  if {$kind eq "cell" && [string match AND2* [[$gate getMaster] getName]]} {
    foreach input [$gate getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      lassign [link_source [$input getNet]] input_kind source inverted
      if {$input_kind eq "port" && $source eq $enable_port && !$inverted} {
        set gated 1
      } elseif {$input_kind eq "flop"} {
        set out_tail $source
        set parity [expr {$parity ^ $inverted}]
      }
    }
  }

  # Follow a chain that breaks back from scan_out, so that its far segment counts against it
  if {$out_tail ne "" && $out_tail ne $tail} {
    set segment 0
    set inst $out_tail
    set start $out_tail
    set origin "comes from [$out_tail getName], a flip-flop already on a chain"
    while {![dict exists $visited [$inst getName]]} {
      dict set visited [$inst getName] $index
      incr segment
      set start $inst
      lassign [dict get $scan_sources [$inst getName]] kind source
      if {$kind ne "flop"} {
        set origin [expr {$kind eq "port" ? "comes from $source" : $kind eq "cell" ? "comes from [$source getName]" : "is undriven"}]
        break
      }
      set inst $source
      set origin "comes from [$inst getName], a flip-flop already on a chain"
    }
    lappend chain_problems "scan_out is reached from a segment of $segment flip-flops that starts at [$start getName], whose scan input $origin"
    lappend chain_problems "the chain from scan_in ends after $length flip-flops at [expr {$tail eq "" ? "scan_in" : [$tail getName]}]"
  }
  set parity [expr {$parity ^ $out_inverted}]
  if {!$gated} {
    lappend chain_problems "scan_out is not an AND of the chain tail with scan_en"
  }
  if {$length == 0} {
    lappend chain_problems "no flip-flop after scan_in"
  }
  if {$clocks ne $expected_clock} {
    lappend chain_problems "clocks '$clocks', expected $expected_clock"
  }

  set domain [expr {[lindex $clocks 0] eq "apb_clk" ? 1 : 0}]
  puts $table "$index $length $parity $domain"
  set status [expr {[llength $chain_problems] ? "broken" : "ok"}]
  set line [format "chain %2d length %5d parity %d clock %s status %s" $index $length $parity [join $clocks ,] $status]
  puts $report $line
  puts "scan_chains: $line"
  foreach problem [lrange $chain_problems 0 4] {
    puts $report "problem chain $index: $problem"
    puts "scan_chains: problem chain $index: $problem"
  }
}

# Count the flip-flops that no chain reached
set unchained 0
foreach inst $flops {
  if {![dict exists $visited [$inst getName]]} {
    if {$unchained < 5} {
      puts "scan_chains: [$inst getName] is on no chain"
    }
    incr unchained
  }
}
puts $report "flops [llength $flops] unchained $unchained"
puts "scan_chains: [llength $flops] scan flip-flops, $unchained on no chain"
close $table
close $report
