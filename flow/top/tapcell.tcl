# Rows cut round every macro by its keep-out. SRAM heights are off the row
# grid, so rows cut at the outline alone would lay a rail on an SRAM's
# Metal1 obstruction.

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The slice channels take no cells, and the grid would drop a via stack from
# Metal1 to TopMetal1 on every row there, across the tracks that the APB
# wires need. Rows that lie inside a channel, or in a strip beside the
# slices, go.
source $::env(FLOORPLAN_GEN)/geometry.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set removed 0
foreach box [concat $channel_boxes $strip_boxes] {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= $x0 && [$row_box xMax] <= $x1 && [$row_box yMin] >= $y0 && [$row_box yMax] <= $y1} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
}
utl::info FLW 946 "removed $removed rows in the slice channels and strips"

source $::env(DESIGN_DIR)/stop_gates.tcl
