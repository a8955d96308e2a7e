# Slices and spine SRAMs, found by master and taken in the order of their names

source $::env(FLOORPLAN_GEN)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

proc place_in_slots {block master slots} {
  set dbu [$block getDbUnitsPerMicron]
  set found [instances_of $block $master]
  if {[llength $found] != [llength $slots]} {
    utl::error FLW 941 "found [llength $found] $master, expected [llength $slots]"
  }
  set placed {}
  foreach entry $found slot $slots {
    lassign $entry name inst
    lassign $slot x y orientation
    # The slot is the lower-left corner of the turned macro
    $inst setOrient $orientation
    set box [$inst getBBox]
    set shift_x [expr {round($x * $dbu) - [$box xMin]}]
    set shift_y [expr {round($y * $dbu) - [$box yMin]}]
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $shift_x}] [expr {$origin_y + $shift_y}]
    $inst setPlacementStatus FIRM
    utl::info FLW 942 "$name at $x $y $orientation"
    lappend placed $inst
  }
  return $placed
}

# Slices, then the delay SRAMs by element, then the track table
set macros [place_in_slots $block $slice_master $slice_slots]
lappend macros {*}[place_in_slots $block $delay_master $delay_slots]
lappend macros {*}[place_in_slots $block $table_master [list $table_slot]]

# Keep-out ring round every macro, so that pin access and the SRAMs' Metal5
# straps are not crowded by cells
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The channel between each slice pair carries only the APB wires. A hard
# blockage keeps cells out, so that the channel mouths don't overflow.
# Repair buffers the long run at its ends if it must. Strips beside the
# slices, where the SRAM rows are wider than the slices, take no cells
# either.
foreach box [concat $channel_boxes $strip_boxes] {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
