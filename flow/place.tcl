# The regions have guided global placement. Their fences are lifted here, so
# that repair buffers and the legalizer may use any row next to the cells
# that they serve.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# cells added by timing-driven placement get their supplies
global_connect
