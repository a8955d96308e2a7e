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

source [file join [file dirname [info script]] routing_layers.tcl]
