# Coefficient SRAMs, found by master and taken in the order of their names

source $::env(FLOORPLAN_GEN)/geometry.tcl

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [list [$inst getName] $inst]
  }
}
if {[llength $srams] != [llength $sram_slots]} {
  utl::error FLW 911 "found [llength $srams] $sram_master, expected [llength $sram_slots]"
}

set dbu [$block getDbUnitsPerMicron]
foreach entry [lsort -dictionary -index 0 $srams] slot $sram_slots {
  lassign $entry name inst
  lassign $slot x y orientation
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 912 "$name at $x $y $orientation"
}

# Keep-out ring so that no cell sits against an SRAM edge
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
foreach entry $srams {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
