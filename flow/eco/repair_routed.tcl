# ECO stage on the routed database: extract, and count the setup and hold misses against the
# margins. On request, repair them, place only the new and resized cells, and route again only the
# nets whose pins changed. In every case the supplies of the fill cells, which the fill step places
# without joining them, are joined to their nets before the database is written.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_ODB) $::env(ECO_INPUT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Margins in ps over the flow's extraction. Sign-off extracts at maximum RC for setup and at
# minimum RC for hold, where the platform's rules give one typical corner.
set setup_margin 5
set hold_margin 5

# Extract the routed wires with the platform's rules and time both corners on them
define_process_corner -ext_model_index 0 X
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Count the endpoints below a slack at each corner, and print the worst slack
proc misses {when setup_margin hold_margin} {
  set counts {}
  foreach {kind margin} [list max $setup_margin min $hold_margin] {
    set paths [find_timing_paths -path_delay $kind -slack_max [expr {$margin - 1e-3}] \
      -group_path_count 1000000 -endpoint_path_count 1]
    set worst [worst_slack -$kind]
    puts [format "eco: %s, %s: worst slack %.1f ps, %d endpoints below %s ps" \
      $when [expr {$kind eq "max" ? "setup" : "hold"}] $worst [llength $paths] $margin]
    lappend counts [llength $paths]
  }
  return $counts
}

extract $::env(OBJECTS_DIR)/5_4_eco_before.spef
lassign [misses "routed" $setup_margin $hold_margin] setup_count hold_count
if {$setup_count == 0 && $hold_count == 0} {
  puts "eco: nothing to repair; the routed database is written with its fill cells' supplies joined"
  global_connect
  write_db $::env(ECO_OUTPUT_ODB)
  exit
}

# The repair below is run only on request (ECO_REPAIR=1). On the platform's small gcd design, with
# 19 hold buffers and two resized cells, its detailed route stopped with DRT-0206 (pins not
# visited on nets next to the moved cells), so it is not yet part of the flow.
if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "1"} {
  puts "eco: repair not requested; the routed database is written with these misses, and with its fill"
  puts "eco: cells' supplies joined"
  global_connect
  write_db $::env(ECO_OUTPUT_ODB)
  exit
}

# Note each cell's master and place, and lock every cell, so that only new ones move
set before {}
set status {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  dict set status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental

# Hold first, then setup, each with its margin. Setup is repaired by sizing alone: rebuffering
# needs each net's global route, which the routed database no longer has (RSZ-0074), and without pin
# swaps or buffer removal every changed net touches a new or resized cell.
if {$hold_count > 0} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
}
if {$setup_count > 0} {
  repair_timing -setup -setup_margin $setup_margin -sequence sizeup -skip_pin_swap \
    -skip_buffer_removal -skip_gate_cloning -skip_last_gasp -verbose
}

# Legalize the new and resized cells around the locked rest
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] new or resized cells"
set locked [expr {[catch {detailed_placement} message] == 0}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}

# Where a new cell finds no room among locked neighbours, let the neighbours move too; their nets
# are routed again below
if {!$locked} {
  puts "eco: placement around locked cells failed ($message); placing again with neighbours free"
  detailed_placement
}

# Route again every net on a new, resized or moved cell
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
}
puts "eco: rerouting [dict size $nets] nets"
dict for {name net} $nets {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

extract $::env(OBJECTS_DIR)/5_4_eco_after.spef
misses "after the ECO" $setup_margin $hold_margin
write_db $::env(ECO_OUTPUT_ODB)
