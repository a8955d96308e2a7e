# Diodes at the slice boundary and the global-route reserves

set db [ord::get_db]
set block [ord::get_db_block]
set diode_master [$db findMaster sg13g2_antennanp]
set halo [expr {round($::env(SLICE_KEEP_OUT) * [$block getDbUnitsPerMicron])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The slice's abstract carries no gate area of its inputs, so the router's
# antenna check cannot see them. Every slice input gets a diode just outside
# the keep-out by its pin, and every gate that a slice output drives gets
# one beside it.
proc ::add_diode {block master net x y} {
  set name "slice_diode_[incr ::diode_count]"
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend ::diodes $name
}

set ::diode_count 0
set ::diodes {}
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "dbf_slice"} {
    continue
  }
  set slice_box [$slice getBBox]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if {[$pin_box yMin] <= [$slice_box yMin]} {
        set y [expr {[$slice_box yMin] - $halo - 2 * $row_height}]
      } else {
        set y [expr {[$slice_box yMax] + $halo + $row_height}]
      }
      ::add_diode $block $diode_master $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {[$sink isInputSignal] && ![[$inst getMaster] isBlock]} {
          lassign [$inst getLocation] x y
          ::add_diode $block $diode_master $net $x $y
        }
      }
    }
  }
}
utl::info FLW 971 "$::diode_count diodes at the slice pins"

detailed_placement
check_placement -verbose
global_connect

# Repair would take the diodes for spare logic
set_dont_touch [get_cells $::diodes]

# Reserves for pin access, largest on Metal2, which slows the detailed
# router most. The slice channels hold no cells and need none, and the 87
# APB wires that run 1 mm down the north channel overflowed with the rows'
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
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
foreach box [list [list 0 0 $north_x0 $die_y] [list $north_x1 0 $die_x $die_y] \
               [list $north_x0 $south_y1 $north_x1 $north_y0]] {
  set_global_routing_region_adjustment $box -layer Metal2 -adjustment 0.59
}
