# Hand-off constraints and timing

set passed 0
set failed 0

# Stop before anything is timed
proc stop {detail} {
  puts "FAIL setup: $detail"
  puts "0 passed, 1 failed"
  exit 1
}

# Record one result and print it
proc result {name ok detail} {
  upvar #0 passed passed failed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# Read the settings. VIEWS_PATHS=1 adds the worst paths by group to the clocks and constraints.
foreach name {VIEWS_ODB VIEWS_DIR VIEWS_CORNER VIEWS_MODE VIEWS_SDC VIEWS_LIB_FILES DESIGN_NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set paths [expr {[info exists ::env(VIEWS_PATHS)] && $::env(VIEWS_PATHS) eq "1"}]
set spef $views/${design}_$corner.spef
foreach file [list $::env(VIEWS_ODB) $::env(VIEWS_SDC) $spef {*}$::env(VIEWS_LIB_FILES)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# Load the corner, the database and sign-off's parasitics of this corner
suppress_message STA 1212
foreach file $::env(VIEWS_LIB_FILES) {
  read_liberty $file
}
puts "views_timing: reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  stop "the time unit is not 1 ps"
}
puts "views_timing: reading $spef"
read_spef $spef
utl::teeStringBegin
report_parasitic_annotation
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "no annotation count from report_parasitic_annotation"
}

# Count the drivers that no SPEF can annotate: outputs left open (the tree's dummy loads) and the
# drivers of nets without wires (unread inputs)
set block [ord::get_db_block]
set unrouted 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL")} {
      incr unrouted
    }
  }
}
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "INPUT" && [$port getSigType] eq "SIGNAL" && [[$port getNet] getWire] eq "NULL"} {
    incr unrouted
  }
}
result "parasitics" [expr {$unannotated == $unrouted}] "$unannotated drivers unannotated, $unrouted without a routed net"

# Release the test enable of every clock gate ahead of the mode. OpenSTA disables the CLK to GCLK
# arc of an ICG whose SE is held at 1 (scan shift holds scan_en), so its registers would go untimed
# and the mean clock arrival that the port budgets count from would move. Sign-off times them.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set test_enables [get_pins -quiet -of_objects $gates -filter "name == SE"]
if {[llength $test_enables]} {
  suppress_message STA 1521
  set_logic_dc $test_enables
}

# Read the mode as sign-off reads it: the tree is built, so port budgets count from the mean
# clock arrival of this corner
set ::clock_tree_built 1
puts "views_timing: reading $::env(VIEWS_SDC), $mode at $corner"
if {[catch {read_sdc $::env(VIEWS_SDC)} message]} {
  stop "read_sdc: $message"
}
set held {}
foreach pin [get_pins -quiet -of_objects $gates -filter "direction == input && name != CLK"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held $pin
  }
}
result "clock gates" [expr {[llength $gates] > 0 && ![llength $held]}] \
  "[llength $test_enables] test enables of [llength $gates] gates released, [llength $held] gate inputs still held at 1"

# Write the constraints as the timer holds them, without the released test enables, and a copy
# without port drivers for the timing model. write_timing_model counts a port's driving cell into
# every arc.
set handoff_sdc $views/${design}_${mode}_$corner.sdc
set model_sdc $views/${design}_${mode}_$corner.model.sdc
set timer_sdc $views/${design}_${mode}_$corner.timer.sdc
file delete $handoff_sdc $model_sdc $timer_sdc
write_sdc -no_timestamp $timer_sdc
set released 0
set dropped 0
if {[file exists $timer_sdc]} {
  set input [open $timer_sdc r]
  set handoff [open $handoff_sdc w]
  set model [open $model_sdc w]
  while {[gets $input line] >= 0} {
    if {[string match "set_logic_dc *" $line]} {
      incr released
      continue
    }
    puts $handoff $line
    if {[string match "set_driving_cell *" $line]} {
      incr dropped
    } else {
      puts $model $line
    }
  }
  close $input
  close $handoff
  close $model
  file delete $timer_sdc
}
set ok [expr {[file exists $handoff_sdc] && [file size $handoff_sdc] > 0}]
result [file tail $handoff_sdc] $ok [expr {$ok ? "[file size $handoff_sdc] bytes, $released set_logic_dc lines left out" : "missing or empty"}]
result [file tail $model_sdc] [expr {$dropped > 0}] "$dropped set_driving_cell lines left out"

# Report each clock's insertion delay at the registers and the SRAMs, midway between early and
# late arrival, and the spread over the registers
set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram7_256x256"]
set sram_clocks [get_pins -quiet -of_objects $srams -filter "name == clk"]
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e9 && abs($late) < 1e9} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  return $times
}
puts [format "clocks %-6s %-10s %-8s %9s %8s %8s %8s %8s %13s" corner mode clock registers min_ps mean_ps max_ps spread_ps SRAM_ps]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock_pins -clock $clock]
  set times [arrivals $pins]
  set clocked {}
  foreach pin $sram_clocks {
    if {$name in [lmap other [get_property $pin clocks] {get_name $other}]} {
      lappend clocked $pin
    }
  }
  set sram_times [arrivals $clocked]
  if {![llength $times] || [llength $times] != [llength $pins]} {
    result "$name arrival" 0 "[llength $times] of [llength $pins] register clock pins timed"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set sram_span [expr {[llength $sram_times] ? [format "%.1f-%.1f" [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]] : "-"}]
  puts [format "clocks %-6s %-10s %-8s %9d %8.1f %8.1f %8.1f %8.1f %13s" $corner $mode $name [llength $times] $low $mean $high [expr {$high - $low}] $sram_span]
  result "$name arrival" 1 "[llength $times] register clock pins timed"
}

# The clock's arrival at the register (or SRAM) of a path's start or end point, in ps: max for the
# late arrival, min for the early one
set views_endpoint_count 20
proc clock_arrival {pin side} {
  set inst [get_cells -quiet -of_objects $pin]
  if {![llength $inst]} {
    return "-"
  }
  set clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock == 1"]
  if {[llength $clock_pin] != 1} {
    return "-"
  }
  set value [get_property $clock_pin arrival_${side}_rise]
  return [expr {[string is double -strict $value] && abs($value) < 1e9 ? [format %.1f $value] : "-"}]
}

# The unit of a pin, from its hierarchical name: the first level, a port for none
proc unit_of {name} {
  set parts [split $name /]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(port)"}]
}

# A register's group: its instance name without the cell's suffix and the bit indices of the last
# level, so that lanes and banks stay apart
proc register_group {name} {
  set parts [split $name /]
  if {[llength $parts] > 1} {
    set parts [lrange $parts 0 end-1]
  }
  set leaf [lindex $parts end]
  regsub {\$_[A-Z0-9_]+$} $leaf {} leaf
  regsub -all {\[[0-9]+\]} $leaf {[]} leaf
  return [join [lreplace $parts end end $leaf] /]
}

# Report the worst setup and hold path of each clock pair, interface, register group and SRAM
if {$paths} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_name [$clock sources]]
  }
  proc ports {direction pattern} {
    upvar #0 clock_ports clock_ports
    set found {}
    foreach port [get_ports -quiet $pattern -filter "direction == $direction"] {
      if {[get_name $port] ni $clock_ports && [get_name $port] ni {rst_n apb_rst_n}} {
        lappend found $port
      }
    }
    return $found
  }
  set groups {}
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      lappend groups "[get_name $launch] to [get_name $capture]" [list -from $launch -to $capture]
    }
  }
  foreach prefix {fft desc est apb scan} {
    lappend groups "${prefix}_ in" [list -from [ports input ${prefix}_*]]
    lappend groups "${prefix}_ out" [list -to [ports output ${prefix}_*]]
  }
  lappend groups "resets" [list -from [get_ports -quiet {rst_n apb_rst_n}]]
  lappend groups "reg to reg" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
  lappend groups "SRAM in" [list -to [get_pins -quiet -of_objects $srams -filter "direction == input && name != clk"]]
  lappend groups "SRAM out" [list -from $sram_clocks]

  file mkdir $views/reports
  set report $views/reports/timing_${mode}_$corner.rpt
  set channel [open $report w]
  puts $channel "Worst paths of $design, mode $mode, corner $corner, [file tail $::env(VIEWS_ODB)] with [file tail $spef]\n"
  close $channel
  set rows {}
  foreach {group arguments} $groups {
    set empty [lsearch -exact [lmap item $arguments {llength $item}] 0]
    if {$empty >= 0} {
      result "paths $group" 0 "no port or pin for [lindex $arguments [expr {$empty - 1}]]"
      continue
    }
    set row [list $group]
    foreach side {max min} {
      set worst ""
      foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$arguments] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
      }
      if {$worst eq ""} {
        lappend row - - -
      } else {
        lappend row [format %+.1f [lindex $worst 0]] [lindex $worst 1] [lindex $worst 2]
        set channel [open $report a]
        puts $channel "=== $group, [expr {$side eq "max" ? "setup" : "hold"}]"
        close $channel
        report_checks -path_delay $side -group_path_count 1 {*}$arguments -format full_clock_expanded \
          -fields {slew cap fanout input_pin} -digits 1 >> $report
      }
    }
    lappend rows $row
    result "paths $group" 1 "setup [lindex $row 1] ps, hold [lindex $row 4] ps"
  }

  # Print the summary into the log and ahead of the paths
  set summary [list [format "summary %-6s %-10s %-18s %9s %9s  %s" corner mode group setup_ps hold_ps "worst setup endpoint; worst hold endpoint"]]
  foreach row $rows {
    lassign $row group setup setup_from setup_to hold hold_from hold_to
    lappend summary [format "summary %-6s %-10s %-18s %9s %9s  %s; %s" $corner $mode $group $setup $hold $setup_to $hold_to]
  }
  puts [join $summary \n]
  set channel [open $report r]
  set body [read $channel]
  close $channel
  set channel [open $report w]
  puts $channel [join $summary \n]
  puts $channel ""
  puts -nonewline $channel $body
  close $channel
  result [file tail $report] [expr {[llength $rows] > 0}] "[llength $rows] groups"

  # The worst endpoints of each side, one path each, with the launch clock's late arrival at the
  # start register and the capture clock's early arrival at the end register (hold: the other way
  # round), and each end's unit and register group: the name without its bit indices
  set endpoints $views/reports/endpoints_${mode}_$corner.rpt
  set channel [open $endpoints w]
  puts $channel "Worst endpoints of $design, mode $mode, corner $corner, [file tail $::env(VIEWS_ODB)] with [file tail $spef]"
  set count 0
  foreach side {max min} {
    puts $channel ""
    puts $channel [format "%-5s %4s %9s %9s %9s  %-28s %-40s %s" side rank slack_ps launch_ps capture_ps unit "end register group" "start register group"]
    # Read every path end before any other query: a later query can free the path ends. The search
    # gives each path group its own count, so the worst of all groups are sorted here.
    set found {}
    foreach end [find_timing_paths -path_delay $side -group_path_count $::views_endpoint_count -endpoint_path_count 1 -sort_by_slack] {
      lappend found [list [get_property $end slack] [get_property $end startpoint] [get_property $end endpoint]]
    }
    set rank 0
    foreach record [lrange [lsort -real -index 0 $found] 0 [expr {$::views_endpoint_count - 1}]] {
      lassign $record slack start_pin end_pin
      incr rank
      set launch [clock_arrival $start_pin [expr {$side eq "max" ? "max" : "min"}]]
      set capture [clock_arrival $end_pin [expr {$side eq "max" ? "min" : "max"}]]
      puts $channel [format "%-5s %4d %+9.1f %9s %9s  %-28s %-40s %s" [expr {$side eq "max" ? "setup" : "hold"}] $rank \
        $slack $launch $capture [unit_of [get_full_name $end_pin]] \
        [register_group [get_full_name $end_pin]] [register_group [get_full_name $start_pin]]]
      incr count
    }
  }
  close $channel
  result [file tail $endpoints] [expr {$count == 2 * $::views_endpoint_count}] "$count endpoints"
}

puts "views_timing: $mode at $corner of [file tail $::env(VIEWS_ODB)]"
puts "$passed passed, $failed failed"
if {$failed || $passed == 0} {
  exit 1
}
