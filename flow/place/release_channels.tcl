# Channel release after global placement

# Drop the density limits in the bank channels once global placement has used them. The detailed
# placer takes a partial blockage for a hard one and then searches without end for sites for the
# bank port registers inside the channels.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "release_channels: $released channel blockages dropped"

# Connect the supply pins of the cells that placement added
global_connect
