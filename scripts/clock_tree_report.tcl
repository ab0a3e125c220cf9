# Clock tree report

set passed 0
set failed 0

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

# Stop before any clock is judged
proc stop {detail} {
  puts "FAIL setup: $detail"
  puts "0 passed, 1 failed"
  exit 1
}

# Read the settings. CLOCK_SPEF is optional, and without it wires are estimated from placement.
# CLOCK_MAX_TRANSITION_PS, also optional, adds a limit in ps on every pin of every tree.
foreach name {CLOCK_ODB CLOCK_SDC CLOCK_LIB_FILES CLOCK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set extra_limit [expr {[info exists ::env(CLOCK_MAX_TRANSITION_PS)] ? $::env(CLOCK_MAX_TRANSITION_PS) : ""}]
if {$extra_limit ne "" && (![string is double -strict $extra_limit] || $extra_limit <= 0)} {
  stop "CLOCK_MAX_TRANSITION_PS is not a positive number: $extra_limit"
}
foreach file [list $::env(CLOCK_ODB) $::env(CLOCK_SDC) {*}$::env(CLOCK_LIB_FILES) {*}$spef] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
set register_slew_limit [expr {[info exists ::env(CLOCK_REGISTER_SLEW_PS)] ? $::env(CLOCK_REGISTER_SLEW_PS) : ""}]
if {$register_slew_limit ne "" && ![string is double -strict $register_slew_limit]} {
  stop "CLOCK_REGISTER_SLEW_PS is not a number: $register_slew_limit"
}
set skew_limit [expr {[info exists ::env(CLOCK_REGISTER_SKEW_PS)] ? $::env(CLOCK_REGISTER_SKEW_PS) : ""}]
if {$skew_limit ne "" && ![string is double -strict $skew_limit]} {
  stop "CLOCK_REGISTER_SKEW_PS is not a number: $skew_limit"
}
set lead_limit [expr {[info exists ::env(CLOCK_SRAM_LEAD_PS)] ? $::env(CLOCK_SRAM_LEAD_PS) : ""}]
if {$lead_limit ne "" && ![string is double -strict $lead_limit]} {
  stop "CLOCK_SRAM_LEAD_PS is not a number: $lead_limit"
}
set corner $::env(CLOCK_CORNER)
set mode [file rootname [file tail $::env(CLOCK_SDC)]]

# Read each pin's max_transition from Liberty, in ps. A pin without one takes its library's
# default_max_transition, which OpenSTA applies to outputs alone. The SRAM's clk pin has no limit
# of its own, and its clock tables end at that default (227 ps).
set pin_limits {}
set cell_defaults {}
foreach file $::env(CLOCK_LIB_FILES) {
  puts "clock_tree_report: reading limits from [file tail $file]"
  set channel [open $file r]
  if {[file extension $file] eq ".gz"} {
    zlib push gunzip $channel
  }
  set scale ""
  set default ""
  set cell ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*time_unit\s*:\s*"?1(ps|ns)"?} $line -> unit]} {
      set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    } elseif {[regexp {^\s*default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set default $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set pin ""
      if {$default ne ""} {
        dict set cell_defaults $cell [expr {$default * $scale}]
      }
    } elseif {[regexp {^\s*(pin|bus|bundle)\s*\(\s*"?([^")]+)"?\s*\)} $line -> group name]} {
      set pin [expr {$group eq "pin" ? $name : ""}]
    } elseif {[regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)} $line -> value] && $cell ne "" && $pin ne ""} {
      dict set pin_limits $cell $pin [expr {$value * $scale}]
    }
  }
  close $channel
  if {$scale eq ""} {
    stop "no time_unit in $file"
  }
}

# Load the corner and the database
suppress_message STA 1212
foreach file $::env(CLOCK_LIB_FILES) {
  read_liberty $file
}
puts "clock_tree_report: reading $::env(CLOCK_ODB)"
read_db $::env(CLOCK_ODB)
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  stop "the time unit is not 1 ps"
}

# Annotate the wires
set unread {}
if {$spef ne ""} {
  puts "clock_tree_report: reading $spef"
  utl::teeStringBegin
  read_spef $spef
  set spef_log [utl::teeStringEnd]
  foreach {match name} [regexp -all -inline -line {(?:net|instance) ([^\s:]+)(?::\S+)? not found} $spef_log] {
    dict set unread $name 1
  }
  set parasitics "SPEF [file tail $spef]"
} else {
  if {![info exists ::env(SET_RC_TCL)] || ![file readable $::env(SET_RC_TCL)]} {
    stop "SET_RC_TCL names no readable file, and there is no SPEF"
  }
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
}

# Keep the SDC's slew limits as it sets them, since the timer has no query for them
set sdc_limits {}
foreach kind {clk cell port} {
  rename ::sta::set_slew_limit_$kind ::sta::kept_slew_limit_$kind
}
proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    lappend ::sdc_limits [list clock [get_name $clock] [time_sta_ui $slew]]
  }
  kept_slew_limit_clk $clock $rise_fall $path_type $min_max $slew
}
proc ::sta::set_slew_limit_cell {cell min_max slew} {
  if {$min_max eq "max"} {
    lappend ::sdc_limits [list design "" [time_sta_ui $slew]]
  }
  kept_slew_limit_cell $cell $min_max $slew
}
proc ::sta::set_slew_limit_port {port min_max slew} {
  if {$min_max eq "max"} {
    lappend ::sdc_limits [list port [get_name $port] [time_sta_ui $slew]]
  }
  kept_slew_limit_port $port $min_max $slew
}

# Read the mode with the tree built, so that clocks are propagated and port budgets count from
# the mean arrival
set ::clock_tree_built 1
puts "clock_tree_report: reading $::env(CLOCK_SDC)"
if {[catch {read_sdc $::env(CLOCK_SDC)} message]} {
  stop "read_sdc: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}
foreach limit $sdc_limits {
  puts "clock_tree_report: SDC limit [join $limit { }] ps"
}
if {$extra_limit ne ""} {
  puts "clock_tree_report: CLOCK_MAX_TRANSITION_PS limit $extra_limit ps on every pin"
}
sta::find_timing_cmd 1

# Trace each tree from the clock's sources through wires and enabled cell arcs. Each pin keeps
# whether an odd number of inversions lies ahead of it.
set trees {}
set held {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set inverted {}
  set gated {}
  set sinks {}
  set queue {}
  foreach source [$clock sources] {
    lappend queue $source 0 0
  }
  while {[llength $queue]} {
    set queue [lassign $queue pin parity behind_gate]
    if {[dict exists $inverted $pin]} {
      continue
    }
    dict set inverted $pin $parity
    dict set gated $pin $behind_gate
    set through_gate $behind_gate
    if {![$pin is_top_level_port] && [$pin is_load]} {
      set cell [[$pin instance] liberty_cell]
      if {$cell ne "NULL" && ![$cell is_buffer] && ![$cell is_inverter]} {
        set through_gate 1
      }
    }
    foreach vertex [$pin vertices] {
      set open {}
      set blocked {}
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        set to [$edge to_pin]
        if {$role eq "wire"} {
          lappend queue $to $parity $behind_gate
        } elseif {$role in {"Reg Clk to Q" "Latch En to Q"}} {
          dict set sinks $pin [[lindex [$edge timing_arcs] 0] from_edge_name]
        } elseif {$role eq "combinational" && [$edge is_disabled_constant]} {
          dict lappend blocked $to {*}[$edge disabled_constant_pins]
        } elseif {$role eq "combinational"} {
          dict set open $to 1
          lappend queue $to [expr {$parity ^ ([$edge sense] eq "negative_unate")}] $through_gate
        }
      }
      $edges finish
      dict for {to pins} $blocked {
        if {[dict exists $open $to]} {
          lappend held {*}$pins
        }
      }
    }
  }
  dict set trees [get_name $clock] [list $clock $inverted $sinks $gated]
}

# Release the constants that stop the clock in gates that pass it. OpenSTA disables the
# unconditional CLK to GCLK arc of an ICG whose SE or ENA is held at 1 (scan shift holds SE), so
# the gate passes no rising edge and its registers get no arrival, while the gate is open. The
# timer then warns once for each released pin (STA-1521).
set held [lsort -unique $held]
if {[llength $held]} {
  puts "clock_tree_report: releasing [llength $held] constant pins in open clock gates, such as [get_full_name [lindex $held 0]]"
  suppress_message STA 1521
  set_logic_dc $held
}

puts ""
puts "clock_tree_report: $corner, mode $mode, [file tail $::env(CLOCK_ODB)], parasitics $parasitics"
set rows {}
dict for {clock_name tree} $trees {
  lassign $tree clock inverted sinks gated
  set waveform [lmap time [$clock waveform] {sta::time_sta_ui $time}]

  # Name each pin's kind after its cell
  set kinds {}
  set counts [dict create buffer 0 inverter 0 gate 0 register 0 macro 0]
  foreach pin [dict keys $inverted] {
    if {[$pin is_top_level_port]} {
      dict set kinds $pin port
      continue
    }
    set instance [$pin instance]
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} {
      dict set kinds $pin unknown
    } elseif {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      dict set kinds $pin macro
    } elseif {[dict exists $sinks $pin]} {
      dict set kinds $pin register
    } elseif {[$cell is_buffer]} {
      dict set kinds $pin buffer
    } elseif {[$cell is_inverter]} {
      dict set kinds $pin inverter
    } else {
      dict set kinds $pin gate
    }
    if {[$pin is_driver] || [dict get $kinds $pin] in {register macro}} {
      dict incr counts [dict get $kinds $pin]
    }
  }
  set kind_list [lmap pin [dict keys $inverted] {dict get $kinds $pin}]
  set tree_cells [expr {[dict get $counts buffer] + [dict get $counts inverter] + [dict get $counts gate]}]
  set detail [format "%d pins, %d buffers, %d inverters, %d gates, %d registers, %d SRAMs" \
    [dict size $inverted] [dict get $counts buffer] [dict get $counts inverter] [dict get $counts gate] \
    [dict get $counts register] [dict get $counts macro]]
  set unknown [lsearch -all -inline $kind_list unknown]
  result "$clock_name tree" [expr {$tree_cells > 0 && [dict size $sinks] > 0 && ![llength $unknown]}] \
    [expr {[llength $unknown] ? "$detail, [llength $unknown] pins on cells without Liberty" : $detail}]

  # Check that the SPEF reached every net of the tree
  set bare {}
  foreach pin [dict keys $inverted] {
    set net [$pin net]
    if {($net ne "NULL" && [dict exists $unread [get_full_name $net]])
        || (![$pin is_top_level_port] && [dict exists $unread [get_full_name [$pin instance]]])} {
      lappend bare [get_full_name $pin]
    }
  }
  result "$clock_name parasitics" [expr {![llength $bare]}] \
    [expr {[llength $bare] ? "[llength $bare] pins on nets or cells that the SPEF names differently, such as [lrange $bare 0 4]" : $parasitics}]

  # Take each sink's arrival midway between early and late, which the symmetric derates leave at
  # the nominal delay, counted from the source edge that reaches the active edge
  set arrivals {}
  set sram_arrivals {}
  set register_arrivals {}
  set plain_arrivals {}
  set gated_arrivals {}
  set sink_arrivals {}
  set missing {}
  dict for {pin edge} $sinks {
    set source_edge [expr {[dict get $inverted $pin] ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9 || abs($early) > 1e9} {
      lappend missing [get_full_name $pin]
      continue
    }
    set arrival [expr {($early + $late) / 2.0 - [lindex $waveform [expr {$source_edge eq "rise" ? 0 : 1}]]}]
    lappend arrivals $arrival
    if {[dict get $kinds $pin] eq "macro"} {
      lappend sram_arrivals $arrival
    } elseif {[dict get $gated $pin]} {
      lappend gated_arrivals $arrival
      lappend register_arrivals $arrival
    } else {
      lappend plain_arrivals $arrival
      lappend register_arrivals $arrival
    }
    dict set sink_arrivals [get_full_name $pin] [list [dict get $kinds $pin] $arrival]
  }
  result "$clock_name arrival" [expr {[llength $arrivals] > 0 && ![llength $missing]}] \
    [expr {[llength $missing] ? "[llength $missing] sinks without a clock arrival, such as [lrange $missing 0 4]" : "[llength $arrivals] sinks timed"}]

  # Skew over registers alone, the SRAMs' deliberate lead apart, and the gated branches against
  # the plain ones
  foreach {group values} [list all $register_arrivals plain $plain_arrivals gated $gated_arrivals] {
    if {[llength $values]} {
      puts [format "  registers %-5s %6d  min %7.1f  mean %7.1f  max %7.1f ps" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
    }
  }
  if {$skew_limit ne "" && [llength $register_arrivals] > 1} {
    set register_skew [expr {[tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals]}]
    result "$clock_name register skew" [expr {$register_skew <= $skew_limit}] \
      [format "%.1f ps over %d registers (at most %s ps)" $register_skew [llength $register_arrivals] $skew_limit]
  }

  # SRAM clock lead (design review R10): each SRAM's clock arrival against the earliest register of
  # its bank, the registers whose names start with the SRAM's first name component (g_bank[N])
  set leads {}
  dict for {name item} $sink_arrivals {
    lassign $item kind arrival
    if {$kind ne "macro"} {
      continue
    }
    set bank [lindex [split $name /] 0]
    set bank [string range $bank 0 [expr {[string first . $bank] - 1}]]
    set earliest ""
    dict for {other other_item} $sink_arrivals {
      lassign $other_item other_kind other_arrival
      if {$other_kind eq "register" && [string first "$bank." $other] == 0
          && ($earliest eq "" || $other_arrival < $earliest)} {
        set earliest $other_arrival
      }
    }
    if {$earliest eq ""} {
      lappend leads [list $bank "" $arrival ""]
    } else {
      lappend leads [list $bank [expr {$earliest - $arrival}] $arrival $earliest]
    }
  }
  foreach item [lsort -index 0 -dictionary $leads] {
    lassign $item bank lead arrival earliest
    if {$lead eq ""} {
      puts [format "  lead: %-10s SRAM at %.1f ps, no register of the bank found" $bank $arrival]
    } else {
      puts [format "  lead: %-10s SRAM at %.1f ps, earliest bank register at %.1f ps, lead %.1f ps" \
        $bank $arrival $earliest $lead]
    }
  }
  if {$lead_limit ne "" && [llength $leads]} {
    set bad {}
    foreach item $leads {
      lassign $item bank lead
      if {$lead eq "" || $lead < $lead_limit} {
        lappend bad $bank
      }
    }
    set least [tcl::mathfunc::min {*}[lmap item $leads {expr {[lindex $item 1] eq "" ? -1e9 : [lindex $item 1]}}]]
    result "$clock_name SRAM lead" [expr {![llength $bad]}] \
      [format "%d of %d SRAMs lead their bank's registers by at least %s ps; least %.1f ps%s" \
        [expr {[llength $leads] - [llength $bad]}] [llength $leads] $lead_limit $least \
        [expr {[llength $bad] ? ", short: [join $bad {, }]" : ""}]]
  }

  # Hold every pin of the tree to its tightest limit
  set clock_limit ""
  set design_limit ""
  set port_limits {}
  foreach limit $sdc_limits {
    lassign $limit scope name value
    if {$scope eq "clock" && $name eq $clock_name} {
      set clock_limit [expr {$clock_limit eq "" ? $value : min($clock_limit, $value)}]
    } elseif {$scope eq "design"} {
      set design_limit [expr {$design_limit eq "" ? $value : min($design_limit, $value)}]
    } elseif {$scope eq "port"} {
      dict set port_limits $name $value
    }
  }
  set worst ""
  set highest 0.0
  set register_slew ""
  set over {}
  set unlimited {}
  dict for {pin kind} $kinds {
    set limits [lsearch -all -inline -not [list $clock_limit $design_limit $extra_limit] ""]
    if {$kind eq "port"} {
      if {[dict exists $port_limits [get_full_name $pin]]} {
        lappend limits [dict get $port_limits [get_full_name $pin]]
      }
    } else {
      set cell [get_name [[$pin instance] liberty_cell]]
      set port [get_name [$pin liberty_port]]
      if {[dict exists $pin_limits $cell $port]} {
        lappend limits [dict get $pin_limits $cell $port]
      } elseif {[dict exists $cell_defaults $cell]} {
        lappend limits [dict get $cell_defaults $cell]
      } else {
        lappend unlimited "$cell/$port"
        continue
      }
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      lappend unlimited [get_full_name $pin]
      continue
    }
    set highest [expr {max($highest, $slew)}]
    if {$kind eq "register" && ($register_slew eq "" || $slew > [lindex $register_slew 0])} {
      set register_slew [list $slew [get_full_name $pin]]
    }
    if {![llength $limits]} {
      continue
    }
    set limit [tcl::mathfunc::min {*}$limits]
    set slack [expr {$limit - $slew}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $slew $limit [get_full_name $pin] $kind]
    }
    if {$slack < 0} {
      lappend over [list $slack $slew $limit [get_full_name $pin] $kind]
    }
  }
  if {[llength $unlimited]} {
    result "$clock_name slew" 0 "no limit or slew found for [llength $unlimited] pins, such as [lrange [lsort -unique $unlimited] 0 4]"
  } elseif {$worst eq ""} {
    result "$clock_name slew" 0 "no pin of the tree has a limit"
  } else {
    lassign $worst slack slew limit name kind
    result "$clock_name slew" [expr {![llength $over]}] \
      [format "%d pins over their limit; worst %.1f ps against %.1f ps at %s (%s)" [llength $over] $slew $limit $name $kind]
    foreach item [lrange [lsort -real -index 0 $over] 0 19] {
      lassign $item slack slew limit name kind
      puts [format "  over: %-60s %-8s %7.1f ps, limit %6.1f ps" $name $kind $slew $limit]
    }
  }

  # Hold the register clock pins to the specification's clock slew
  if {$register_slew_limit ne "" && $register_slew ne ""} {
    lassign $register_slew slew name
    result "$clock_name register slew" [expr {$slew <= $register_slew_limit}] \
      [format "worst %.1f ps at %s (at most %s ps)" $slew $name $register_slew_limit]
  }

  # Keep one row for the summary
  set row [list $corner $mode $clock_name [dict get $counts register] [dict get $counts macro] $tree_cells]
  if {[llength $arrivals]} {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    lappend row [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]]
  } else {
    lappend row - - - -
  }
  if {[llength $register_arrivals]} {
    set low [tcl::mathfunc::min {*}$register_arrivals]
    set high [tcl::mathfunc::max {*}$register_arrivals]
    lappend row [format %.1f $low] [format %.1f $high] [format %.1f [expr {$high - $low}]]
  } else {
    lappend row - - -
  }
  if {[llength $sram_arrivals]} {
    lappend row [format "%.1f-%.1f" [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
  } else {
    lappend row -
  }
  lappend row [expr {$register_slew eq "" ? "-" : [format %.1f [lindex $register_slew 0]]}] [format %.1f $highest]
  if {$worst ne ""} {
    lappend row [format %.1f [lindex $worst 0]] [llength $over]
  } else {
    lappend row - -
  }
  lappend rows $row
}

# The clock network's own power at this corner (the cells that OpenSTA counts in its Clock group:
# tree buffers and inverters and the clock gates), with the clocks' activity and the tool's default
# activity elsewhere, to compare trees with one another. It is no check, and not sign-off's power.
sta::redirect_string_begin
report_power
set power_text [sta::redirect_string_end]
if {[regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total]} {
  puts [format "clock_tree_report: clock network power %.3f mW (internal %.3f, switching %.3f, leakage %.4f) at %s" \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $corner]
} else {
  result "clock power" 0 "report_power gave no Clock row"
}

# Summary
set header {corner mode clock registers SRAMs cells min_ps mean_ps max_ps skew_ps reg_min reg_max reg_skew SRAM_ps reg_slew max_slew_ps slack_ps over}
set line_format "%-6s %-10s %-8s %9s %5s %6s %7s %7s %7s %7s %7s %7s %8s %13s %8s %11s %8s %5s"
puts ""
puts [format $line_format {*}$header]
foreach row $rows {
  puts [format $line_format {*}$row]
}
if {![llength $rows]} {
  result clocks 0 "the SDC defines no clock that reaches the design"
}
puts ""
puts "clock_tree_report: $corner $mode on [file tail $::env(CLOCK_ODB)]"
puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
