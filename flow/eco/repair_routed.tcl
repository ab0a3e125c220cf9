# ECO stage on the routed database, in two steps that each write a database. Both read the routed
# wires' parasitics, which flow/eco/extract_routed.tcl extracts in a session of its own, and count
# the setup and hold misses against the margins. The swap step (ECO_STEP=swap) swaps Vt flavours
# (flow/eco/vt_swaps.tcl), which changes no wire. The repair step (ECO_STEP=repair) repairs what is
# left with new and resized cells, places only those, and routes again only the nets whose pins
# changed. In every case the supplies of the fill cells, which the fill step places without joining
# them, are joined to their nets before the database is written.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] via_resistance.tcl]
load_design $::env(ECO_INPUT_ODB) $::env(ECO_INPUT_SDC)
set_via_resistances

set block [ord::get_db_block]

# Margins in ps. Sign-off extracts once with the platform's rules, which give one typical corner,
# and the via resistances of its setRC.tcl, and reads that SPEF at every corner (its three SPEFs of
# Run 10 are equal byte for byte); this stage extracts the same way. The margins cover what still
# differs: sign-off times one corner and one mode in a session, and this stage the functional mode
# with both corners loaded.
set setup_margin 5
set hold_margin 5

# Extraction drops the router's patch wires from the database (235,043 on Run 09, whose final
# database then had none) and writes every net's wire afresh. The detailed router does not read
# those wires back as reaching their pins. On gcd, a detailed route after an extraction in the same
# session, with no ECO between them, stopped with DRT-0206 on 51 nets. This session therefore only
# reads the SPEF that a session of its own wrote from the same database, and the repair path below
# extracts again only after it has written its database.
define_process_corner -ext_model_index 0 X

# Read the SPEF once for each corner. Read once without -corner, it gave the fast corner the slow
# corner's load capacitances, and on Run 10 the capturing clock of desc_data[35] came 10.1 ps early
# at FF.
proc read_routed {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_routed $spef
}
if {![info exists ::env(ECO_SPEF)] || ![file readable $::env(ECO_SPEF)]} {
  error "eco: ECO_SPEF names no readable SPEF of the routed database"
}

# Time against the functional mode's constraints as sign-off reads them: the routed parasitics
# first, then the SDC, whose port budgets count from the register nearest the built tree's mean
# arrival, and the parasitics again, since a load set in the SDC is timed wrongly until they are
# read again. Read before the parasitics, the SDC picked its reference register from arrivals
# without wires: on Run 11's routed database lane 1's rounded_i[10] instead of lane 2's
# stored_word[34], which read the worst input hold at FF as -19.3 ps against -5.8 ps. The
# global-route SDC keeps global route's reference registers, which put the input ports 7 to 9 ps
# off sign-off's in Run 10.
read_routed $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_MODE_SDC)
set_propagated_clock [all_clocks]
read_routed $::env(ECO_SPEF)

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

foreach name {ECO_STEP ECO_INPUT_ODB ECO_OUTPUT_ODB} {
  if {![info exists ::env($name)]} {
    error "eco: $name is not set"
  }
}
if {$::env(ECO_STEP) ni {swap repair}} {
  error "eco: ECO_STEP is $::env(ECO_STEP), not swap or repair"
}
if {$::env(ECO_STEP) eq "repair" && (![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ni {0 1})} {
  error "eco: ECO_REPAIR must be 0 or 1 in the repair step"
}
lassign [misses "read, $::env(ECO_INPUT_ODB)" $setup_margin $hold_margin] setup_count hold_count

if {$::env(ECO_STEP) eq "swap"} {
  source [file join [file dirname [info script]] vt_swaps.tcl]
  misses "after the Vt swaps" $setup_margin $hold_margin
  puts "eco: after the Vt swaps, slew: [dict size [slew_violators]] pins over their limit"
  puts "eco: the swapped database is written with its fill cells' supplies joined"
  global_connect
  write_db $::env(ECO_OUTPUT_ODB)
  exit
}
if {$setup_count == 0 && $hold_count == 0} {
  puts "eco: nothing to repair; the database is written as it is"
  global_connect
  write_db $::env(ECO_OUTPUT_ODB)
  exit
}

# Repair with new and resized cells. It runs unless ECO_REPAIR=0, and has been tried before on the
# platform's small gcd design alone: at a 40 ps hold margin there, it inserted 19 hold buffers,
# resized two cells and routed again with no violations.
if {$::env(ECO_REPAIR) ne "1"} {
  puts "eco: repair not requested (ECO_REPAIR=$::env(ECO_REPAIR)); the database is written with these misses"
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
if {[detailed_route_num_drvs] > 0} {
  error "eco: the router left [detailed_route_num_drvs] violations (5_4_eco_drc.rpt)"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

write_db $::env(ECO_OUTPUT_ODB)
extract $::env(OBJECTS_DIR)/5_4_eco_after.spef
misses "after the ECO" $setup_margin $hold_margin
