# Scan flip-flop replacement

# Replace each DFFHQN by the SDFH of the same drive and threshold, before the core is sized, so that
# utilization counts the larger scan cells. Both have QN alone, so the data polarity is kept.
# Synchronizer first stages stay plain flip-flops and join no chain.
set block [ord::get_db_block]
set db [ord::get_db]
set first_stages $::env(SCAN_EXCLUDE)

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_replace: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Replace the flip-flops and tie each shift enable to scan_en
set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $first_stages {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no SDFHx${drive}_ASAP7_75t_$flavor for $name"
  }

  # Rebuild the instance under its own name, since dbInst swapMaster needs equal pin lists
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  $inst rename "${name}_unscanned"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm D] connect $data
  if {$output ne "NULL"} {
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr replaced
}

# Report what stays out of the chains
foreach name $kept {
  puts "scan_replace: kept $name as a synchronizer first stage"
}
if {[llength $kept] == 0} {
  error "scan_replace: no flip-flop matched SCAN_EXCLUDE ($first_stages)"
}
puts "scan_replace: $replaced flip-flops replaced by SDFH, [llength $kept] kept"
