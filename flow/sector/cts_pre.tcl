# FENCES OFF
# The bands have placed their logic. The tree's buffers and the later
# repairs join no band, and with the fences kept the legaliser would push
# them into the side margins.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
