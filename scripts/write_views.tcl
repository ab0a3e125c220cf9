# Hand-off views

set passed 0
set failed 0

# Stop at a fault that leaves no view to write
proc stop {detail} {
  upvar #0 passed passed failed failed
  puts "FAIL setup: $detail"
  puts "$passed passed, [incr failed] failed"
  exit 1
}

# Count a view once its file is there and not empty
proc written {file} {
  upvar #0 passed passed failed failed
  if {[file exists $file] && [file size $file] > 0} {
    incr passed
    puts "PASS [file tail $file]: [file size $file] bytes"
  } else {
    incr failed
    puts "FAIL [file tail $file]: missing or empty"
  }
}

# Read the settings. VIEWS_PART is "layout" for the LEF, netlist, SPEF and SDC, or a corner name
# for that corner's Liberty. Each corner gets a session of its own, since with several corners
# loaded write_timing_model gives the fast view the slow corner's delays.
foreach name {VIEWS_ODB VIEWS_DIR VIEWS_PART VIEWS_LIB_FILES VIEWS_CORNERS DESIGN_NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set part $::env(VIEWS_PART)
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set handoff_sdc $views/$design.sdc
set model_sdc $views/$design.model.sdc
set inputs [list $::env(VIEWS_ODB) {*}$::env(VIEWS_LIB_FILES)]
if {$part eq "layout"} {
  foreach name {VIEWS_SDC RCX_RULES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop "$name is not set"
    }
  }
  lappend inputs $::env(VIEWS_SDC) $::env(RCX_RULES)
} elseif {$part in $::env(VIEWS_CORNERS)} {
  lappend inputs $views/${design}_$part.spef $model_sdc
} else {
  stop "VIEWS_PART is neither layout nor one of $::env(VIEWS_CORNERS)"
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# Load the corner and the database
suppress_message STA 1212
foreach file $::env(VIEWS_LIB_FILES) {
  read_liberty $file
}
puts "write_views: reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)

if {$part eq "layout"} {
  # Write the abstract and the netlist ahead of extraction, which drops the router's patches
  puts "write_views: abstract and netlist"
  file mkdir $views
  file delete $views/$design.lef $views/$design.v $handoff_sdc $model_sdc \
    {*}[lmap corner $::env(VIEWS_CORNERS) {string cat $views/${design}_$corner.spef}] \
    {*}[lmap corner $::env(VIEWS_CORNERS) {string cat $views/${design}_$corner.lib}]
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  written $views/$design.lef

  # Leave out taps, fill and every other cell without Liberty
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v
  written $views/$design.v

  # Extract the routed wires with the platform's rules. The kit has one rule set, so each corner
  # gets the same extraction under its own name.
  puts "write_views: extracting with [file tail $::env(RCX_RULES)]"
  define_process_corner -ext_model_index 0 [lindex $::env(VIEWS_CORNERS) 0]
  utl::teeStringBegin
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  if {[string match "*RCX-0107*" [utl::teeStringEnd]]} {
    stop "nothing was extracted, so the database has no routed wires"
  }
  foreach corner $::env(VIEWS_CORNERS) {
    write_spef $views/${design}_$corner.spef
    written $views/${design}_$corner.spef
  }
  read_spef $views/${design}_[lindex $::env(VIEWS_CORNERS) 0].spef

  # Write the functional constraints as the timer holds them, with the port budgets resolved
  # against the built tree, so that they stand without the project's sources
  puts "write_views: constraints from $::env(VIEWS_SDC)"
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  write_sdc -no_timestamp $handoff_sdc
  written $handoff_sdc

  # Copy them without the port drivers for the timing models. write_timing_model counts the clock
  # port's driver into every arc, about 25 ps, which would hide hold misses at the top.
  set input [open $handoff_sdc r]
  set output [open $model_sdc w]
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
      incr dropped
    } else {
      puts $output $line
    }
  }
  close $input
  close $output
  puts "write_views: $dropped set_driving_cell lines left out of [file tail $model_sdc]"
  if {$dropped == 0} {
    incr failed
    puts "FAIL [file tail $model_sdc]: no driving cell found to leave out"
  } else {
    written $model_sdc
  }
} else {
  # Write this corner's timing model
  puts "write_views: timing model at $part"
  read_spef $views/${design}_$part.spef
  read_sdc $model_sdc
  set liberty $views/${design}_$part.lib
  file delete $liberty
  write_timing_model -library_name ${design}_$part -cell_name $design $liberty
  written $liberty
}

puts "write_views: $part of [file tail $::env(VIEWS_ODB)] in $views"
puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
