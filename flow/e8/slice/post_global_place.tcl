# Unit regions off, then the scan chains by location as in the six-element slice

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
utl::info FLW 974 "unit regions removed"

source $::env(DESIGN_DIR)/post_global_place.tcl
