# Layout outline dump

# Write the die, core, cells, SRAMs, blockages and pins of LAYOUT_ODB as rectangles in microns
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_SHAPES) w]

# Convert a box to microns
proc microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# Write the outline
puts $out "die [microns [$block getDieArea]]"
puts $out "core [microns [$block getCoreArea]]"

# Write the instances, SRAMs with the edge that carries their pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "macro [microns [$inst getBBox]] [$inst getOrient]"
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
    continue
  } elseif {[$inst isPlaced]} {
    puts $out "cell [microns [$inst getBBox]]"
  }
}

# Write the placement and routing blockages
foreach blockage [$block getBlockages] {
  set kind [expr {[$blockage isSoft] ? "soft" : ([$blockage getMaxDensity] > 0 ? "partial" : "hard")}]
  puts $out "blockage_$kind [microns [$blockage getBBox]]"
}
foreach obstruction [$block getObstructions] {
  puts $out "obstruction [microns [$obstruction getBBox]]"
}

# Write the signal pins
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [microns $box] [[$box getTechLayer] getName]"
    }
  }
}
close $out
puts "layout_image: wrote $::env(LAYOUT_SHAPES)"
