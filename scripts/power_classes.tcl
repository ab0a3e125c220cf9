# Dump the structure that scripts/power_classes.py needs to split sign-off's per-instance power by
# class: each clock-network cell with its level and loads, each register with its clock driver and
# gate, and each hold buffer with the endpoint that it serves and the clocks at both ends.
#
# Reads POWER_ODB; writes POWER_CLASSES (tab-separated, one record a line, the first field its kind).
# Hold buffers are the cells whose own name is "hold" and a number, at any level.

foreach name {POWER_ODB POWER_CLASSES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power_classes: $name is not set"
    exit 1
  }
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(POWER_ODB)
set block [[$db getChip] getBlock]
set out [open $::env(POWER_CLASSES) w]

proc clean {name} {
  return [string map {\\ {}} $name]
}
proc master_of {inst} {
  return [[$inst getMaster] getName]
}
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|CKINV|INV)} [master_of $inst]]
}
proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [master_of $inst]]
}
proc is_gate {inst} {
  return [string match ICG* [master_of $inst]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return "NULL"
}
# The cell that drives a net, or a port's name
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
# The half perimeter of the box around a net's pins, in um
proc span_um {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}

# The clock network: walk from each clock port through buffers, inverters and clock gates, and
# record each cell with its depth, what it drives and the span of its output net's pins
set clock_cells [dict create]
set queue {}
foreach port {clk apb_clk} {
  set term [$block findBTerm $port]
  if {$term ne "NULL" && [$term getNet] ne "NULL"} {
    lappend queue [list [$term getNet] 0 "" $port]
  }
}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth gate root
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [clean [$inst getName]]
    if {[dict exists $clock_cells $name]} {
      continue
    }
    if {[is_gate $inst] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {![is_buffer $inst] && ![is_gate $inst]} {
      continue
    }
    set onet [output_net $inst]
    if {$onet eq "NULL"} {
      continue
    }
    set registers 0
    set cells 0
    set macros 0
    foreach sink [$onet getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set load [$sink getInst]
      if {[is_register $load]} {
        incr registers
      } elseif {[[$load getMaster] isBlock]} {
        incr macros
      } else {
        incr cells
      }
    }
    set below_gate [expr {[is_gate $inst] ? $name : $gate}]
    dict set clock_cells $name [list $depth [master_of $inst] $registers $cells $macros [format %.1f [span_um $onet]] $gate $root]
    lappend queue [list $onet [expr {$depth + 1}] $below_gate $root]
  }
}
dict for {name record} $clock_cells {
  puts $out [join [list clock $name {*}$record] \t]
}

# Each register: the clock cell that drives its clock pin and the gate above it, if any
set registers 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set driver "-"
  set gate "-"
  if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
    set source [driver_of [$clock_iterm getNet]]
    if {$source ne "NULL"} {
      set driver [clean [$source getName]]
      if {[dict exists $clock_cells $driver]} {
        set gate [lindex [dict get $clock_cells $driver] 6]
        if {[is_gate $source]} {
          set gate $driver
        }
        if {$gate eq ""} {
          set gate "-"
        }
      }
    }
  }
  puts $out [join [list register [clean [$inst getName]] [master_of $inst] $driver $gate] \t]
  incr registers
}

# Each hold buffer: follow its output through further hold buffers and other buffers to the pins
# that it serves, and back through buffers to the cell or port that launches the path
set holds 0
foreach inst [$block getInsts] {
  set name [clean [$inst getName]]
  if {![regexp {(^|/)hold[0-9]+$} $name]} {
    continue
  }
  incr holds
  # forward
  set ends {}
  set frontier [list $inst]
  set seen [dict create]
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    set onet [output_net $current]
    if {$onet eq "NULL"} {
      continue
    }
    foreach sink [$onet getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set load [$sink getInst]
      set load_name [clean [$load getName]]
      if {[regexp {(^|/)hold[0-9]+$} $load_name] || [regexp {^(BUF|HB)} [master_of $load]]} {
        if {![dict exists $seen $load_name]} {
          dict set seen $load_name 1
          lappend frontier $load
        }
      } else {
        lappend ends "$load_name/[[$sink getMTerm] getName]:[expr {[[$load getMaster] isBlock] ? "macro" : [is_register $load] ? "register" : "cell"}]"
      }
    }
    foreach bterm [$onet getBTerms] {
      lappend ends "[$bterm getName]:port"
    }
  }
  # backward
  set current $inst
  set start "-"
  for {set step 0} {$step < 64} {incr step} {
    set iterm [input_iterm $current]
    if {$iterm eq "NULL"} {
      break
    }
    set net [$iterm getNet]
    set source [driver_of $net]
    if {$source eq "NULL"} {
      set bterms [$net getBTerms]
      set start [expr {[llength $bterms] ? "[[lindex $bterms 0] getName]:port" : "-"}]
      break
    }
    set source_name [clean [$source getName]]
    if {[regexp {(^|/)hold[0-9]+$} $source_name] || [regexp {^(BUF|HB)} [master_of $source]]} {
      set current $source
      continue
    }
    set start "$source_name:[expr {[[$source getMaster] isBlock] ? "macro" : [is_register $source] ? "register" : "cell"}]"
    break
  }
  puts $out [join [list hold $name [master_of $inst] $start [join $ends ,]] \t]
}
close $out
puts "power_classes: [dict size $clock_cells] clock cells, $registers registers, $holds hold buffers"
if {[dict size $clock_cells] == 0 || $registers == 0} {
  exit 1
}
