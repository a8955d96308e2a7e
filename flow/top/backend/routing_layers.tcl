# Global-route layers and reserves of the top, for the flow and the ECO

# Reserves for pin access, largest on Metal2, which slows the detailed
# router most. The slice channels hold no cells and need none, and the 87
# APB wires that run down the north channel overflowed with the rows'
# reserve. A region can only cut capacity further, so Metal2 gets the
# channels' share die-wide and the rest is cut outside the channels, which
# comes to about 0.65 there.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.15

source $::env(FLOORPLAN_GEN)/geometry.tcl
lassign [lindex $channel_boxes 0] north_x0 north_y0 north_x1 north_y1
lassign [lindex $channel_boxes 1] south_x0 south_y0 south_x1 south_y1
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
foreach box [list [list 0 0 $north_x0 $die_y] [list $north_x1 0 $die_x $die_y] \
               [list $north_x0 $south_y1 $north_x1 $north_y0]] {
  set_global_routing_region_adjustment $box -layer Metal2 -adjustment 0.59
}
