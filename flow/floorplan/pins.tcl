# Pin regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the bank rows: the center band lies between them, the south gap between the middle banks
set south_top 0
set north_bottom [[$block getDieArea] yMax]
set south_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MACRO)} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [[$block getCoreArea] yMin]} {
    set south_top [expr {max($south_top, [$box yMax])}]
    lappend south_boxes [list [$box xMin] [$box xMax]]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
if {[llength $south_boxes] != 4} {
  error "pins: expected four banks on the core's south edge, found [llength $south_boxes]"
}
set south_boxes [lsort -integer -index 0 $south_boxes]
set gap_west [lindex $south_boxes 1 1]
set gap_east [lindex $south_boxes 2 0]

# Convert database units to a region interval in microns
proc interval {low high dbu} {
  return [format "%.3f-%.3f" [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

# Put the FFT stream and descriptors on the west edge of the center band
set west_pins [get_ports {fft_* desc_*}]
set_io_pin_constraint -pin_names $west_pins -region left:[interval $south_top $north_bottom $dbu]

# Put the estimates on the east edge of the center band
set east_pins [get_ports {est_*}]
set_io_pin_constraint -pin_names $east_pins -region right:[interval $south_top $north_bottom $dbu]

# Put APB, scan, clocks and resets on the south edge between the middle banks
set south_pins [get_ports {apb_* scan_* clk rst_n}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[interval $gap_west $gap_east $dbu]

puts "pins: center band [interval $south_top $north_bottom $dbu] um, south gap [interval $gap_west $gap_east $dbu] um"
