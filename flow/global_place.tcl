# port buffers from global placement join the supply nets
global_connect

# fences steer global placement only: repair and clock buffers join no group and would be legalized outside
# them, away from the nets that they drive
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
