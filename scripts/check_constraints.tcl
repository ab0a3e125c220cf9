# Constraint checks

# Read the settings: the database, one constraint file, the slow corner's Liberty, and the inputs
# that the specification calls asynchronous, which carry a bound and no input delay.
# CHECK_SETUP=0 skips the timer's setup checks: in scan shift, OpenSTA stops the clock at every
# clock gate whose test enable is held at 1, and leaves those registers to signoff.
foreach name {CHECK_ODB CHECK_SDC SLOW_LIB_FILES ASYNC_INPUTS CHECK_SETUP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}

# Read the slow corner and the database
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
puts "check_constraints: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)

# Read the constraints and keep every message that the reader gives
puts "check_constraints: reading $::env(CHECK_SDC)"
utl::teeStringBegin
set status [catch {read_sdc $::env(CHECK_SDC)} message]
set read_log [utl::teeStringEnd]
if {$status} {
  puts "FAIL read_sdc: $message"
  exit 1
}
set complaints [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $read_log]
set passed 0
set failed 0
if {[llength $complaints] == 0} {
  incr passed
  puts "PASS read_sdc: no warnings"
} else {
  incr failed
  puts "FAIL read_sdc: [llength $complaints] messages while reading, such as a name that matches nothing"
}

# Run the timer's setup checks and keep what they report
if {$::env(CHECK_SETUP)} {
  sta::redirect_string_begin
  check_setup -verbose
  set report [sta::redirect_string_end]
  set lines [split $report "\n"]
  puts [join [lrange $lines 0 19] "\n"]
  if {[llength $lines] > 20} {
    puts "... [expr {[llength $lines] - 20}] more lines"
  }

  # Accept only the asynchronous inputs as inputs without a delay
  set complaints {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {![string match "Warning:*" $line]} {
      continue
    }
    if {[string match "*input ports missing set_input_delay*" $line]} {
      set missing {}
      while {[incr index] < [llength $lines] && [string match "  *" [lindex $lines $index]]} {
        lappend missing [string trim [lindex $lines $index]]
      }
      incr index -1
      set unexpected [lmap port $missing {expr {$port in $::env(ASYNC_INPUTS) ? [continue] : $port}}]
      if {[llength $unexpected]} {
        lappend complaints "inputs without a delay: $unexpected"
      }
      continue
    }
    if {[string match "*unconstrained endpoints*" $line]} {
      set loose {}
      while {[incr index] < [llength $lines] && [string match "  *" [lindex $lines $index]]} {
        lappend loose [string trim [lindex $lines $index]]
      }
      incr index -1

      # Accept an endpoint that only an asynchronous input reaches, which set_max_delay bounds
      set unexpected {}
      foreach endpoint $loose {
        set starts [get_fanin -to [get_pins $endpoint] -startpoints_only]
        set names [lsort -unique [lmap start $starts {get_full_name $start}]]
        if {[llength $names] == 0 || [llength [lmap name $names {expr {$name in $::env(ASYNC_INPUTS) ? [continue] : $name}}]]} {
          lappend unexpected $endpoint
        }
      }
      if {[llength $unexpected]} {
        lappend complaints "[llength $unexpected] unconstrained endpoints: [lrange $unexpected 0 4]"
      }
      continue
    }
    lappend complaints $line
  }
  if {[llength $complaints] == 0} {
    incr passed
    puts "PASS check_setup: clean but for the asynchronous inputs $::env(ASYNC_INPUTS) and the endpoints that they alone reach"
  } else {
    incr failed
    puts "FAIL check_setup: [join $complaints {; }]"
  }
} else {
  puts "check_constraints: setup checks left to signoff for this mode"
}

# Summary
puts "check_constraints: [file tail $::env(CHECK_SDC)] on [file tail $::env(CHECK_ODB)]"
puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
