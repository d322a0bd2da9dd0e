# Placement blockages after macro placement
#
# The macro step leaves soft blockages of its own around the fixed macros, and
# under the outer partitions it blocks the whole spine, where the sample
# registers for those partitions belong. The keep-out is the rows cut around
# each macro, so these blockages are removed.

set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
    incr removed
}
puts "blockages: removed $removed left by macro placement"
