# SRAM placement, keep-out and channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set channel [expr {round($::env(BANK_CHANNEL_UM) * $dbu)}]
set keepout_size [expr {round($::env(KEEPOUT_UM) * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find the SRAM banks by master, numbered by their first index in the hierarchy
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MACRO)} {
    continue
  }
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    error "macros: no bank number in [$inst getName]"
  }
  if {[dict exists $banks $index]} {
    error "macros: bank $index twice, [$inst getName] and [[dict get $banks $index] getName]"
  }
  dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "macros: expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}
set master [[dict get $banks 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# Round a position down onto the placement grid, counted from the core's west edge
proc snap_down {x origin pitch} {
  return [expr {$origin + (($x - $origin) / $pitch) * $pitch}]
}

# Move a bank's south edge by less than a track, up or down, until its pins lie on M4 tracks.
# place_macro would do this itself, but always upward, which pushes the north row out of the core.
proc on_track {y pin_offset track_origin track_pitch direction} {
  set off [expr {($y + $pin_offset - $track_origin) % $track_pitch}]
  if {$off == 0} {
    return $y
  }
  if {$direction > 0} {
    return [expr {$y + $track_pitch - $off}]
  }
  return [expr {$y - $off}]
}

# Place one bank at its corner and report where it went
proc place_bank {inst x y orientation dbu} {
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set box [$inst getBBox]
  puts [format "macros: %-40s %-4s at %8.3f %8.3f" [$inst getName] $orientation [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Find the M4 track grid and the height of the SRAM pins above the macro's south edge
set m4 [[ord::get_db_tech] findLayer M4]
set track_ys [[$block findTrackGrid $m4] getGridY]
set track_origin [lindex $track_ys 0]
set track_pitch [expr {[lindex $track_ys 1] - [lindex $track_ys 0]}]
set pin_box [lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# Compute the keep-out at the die's northeast corner
set keepout_x [expr {[$die xMax] - $keepout_size}]
set keepout_y [expr {[$die yMax] - $keepout_size}]

# Place the south row flush with the core's south edge. MY turns the pins east, so each pair
# faces across its channel; B3 ends on the core's east edge.
set south [on_track [$core yMin] $pin_offset $track_origin $track_pitch 1]
set b1_x [snap_down [expr {[$core xMin] + $width + $channel}] [$core xMin] $site_width]
set b3_x [expr {[$core xMax] - $width}]
set b2_x [snap_down [expr {$b3_x - $channel - $width}] [$core xMin] $site_width]
place_bank [dict get $banks 0] [$core xMin] $south MY $dbu
place_bank [dict get $banks 1] $b1_x $south R0 $dbu
place_bank [dict get $banks 2] $b2_x $south MY $dbu
place_bank [dict get $banks 3] $b3_x $south R0 $dbu

# Place the north row flush with the core's north edge, flipped north to south so that the clock,
# address and enable pins face the center band as in the south row. The northeast pair moves west
# to clear the keep-out.
set north [on_track [expr {[$core yMax] - $height}] [expr {$height - $pin_offset}] $track_origin $track_pitch -1]
set b5_x [snap_down [expr {[$core xMin] + $width + $channel}] [$core xMin] $site_width]
set b7_x [snap_down [expr {$keepout_x - $width}] [$core xMin] $site_width]
set b6_x [snap_down [expr {$b7_x - $channel - $width}] [$core xMin] $site_width]
place_bank [dict get $banks 4] [$core xMin] $north R180 $dbu
place_bank [dict get $banks 5] $b5_x $north MX $dbu
place_bank [dict get $banks 6] $b6_x $north R180 $dbu
place_bank [dict get $banks 7] $b7_x $north MX $dbu

# Fix the banks in place
dict for {index inst} $banks {
  $inst setPlacementStatus FIRM
}

# Keep cells out of the keep-out
create_blockage -region [list [expr {double($keepout_x) / $dbu}] [expr {double($keepout_y) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# Block M1 to M4 routing inside the keep-out
foreach layer_name {M1 M2 M3 M4} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer $keepout_x $keepout_y [$die xMax] [$die yMax]
}

# Cut the rows back to the keep-out's west edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  set sites [expr {($keepout_x - $row_x) / [$row getSpacing]}]
  set row_name [$row getName]
  set orientation [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $row_name $site $row_x $row_y $orientation $direction $sites $spacing
  }
}

# Limit cell density in the channels between facing banks during global placement, since each
# channel also carries its pair's 1,050 SRAM signals and a full channel overflows at its mouths
# when routed. The limits are dropped again before legalization.
foreach {west east} {0 1 2 3 4 5 6 7} {
  set west_box [[dict get $banks $west] getBBox]
  set east_box [[dict get $banks $east] getBBox]
  create_blockage -max_density $::env(BANK_CHANNEL_DENSITY) -region [list \
    [expr {double([$west_box xMax]) / $dbu}] [expr {double([$west_box yMin]) / $dbu}] \
    [expr {double([$east_box xMin]) / $dbu}] [expr {double([$west_box yMax]) / $dbu}]]
}
