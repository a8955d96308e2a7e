# Beam register regions off, then the scan chains and port buffers as in the six-element top

set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
utl::info FLW 873 "beam register regions removed"

source $::env(DESIGN_DIR)/post_global_place.tcl
