# FENCES
# The sections have done their work in global placement. Later repair and legalization
# place their buffers freely, so the fences go.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Cells that placement has added take their supplies from the rules of the grid
global_connect
