# Stop gates beside the slice clock pins, so that each beam clock leaves its
# gate on a short wire and the gates sit at the end of the clk_smp trunk.
# Each gate is found as the driver of its slice's clock net. This runs once
# the rows are cut, because a row that holds a placed cell is not cut.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]

proc row_at {block x y} {
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && [$box yMin] <= $y
        && ($best eq "" || [$box yMin] > [[$best getBBox] yMin])} {
      set best $row
    }
  }
  return $best
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dbf_slice"} {
    continue
  }
  set name [$inst getName]
  set clock_pin [$inst findITerm clk_bm]
  set gate ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    utl::error FLW 943 "no stop gate drives $name/clk_bm"
  }

  # Two rows clear of the slice's keep-out, on the spine side of the pin
  set pin_box [$clock_pin getBBox]
  set slice_box [$inst getBBox]
  set x [$pin_box xMin]
  if {[$pin_box yMin] <= [$slice_box yMin]} {
    set y [expr {[$slice_box yMin] - $halo - 2 * $row_height}]
  } else {
    set y [expr {[$slice_box yMax] + $halo + $row_height}]
  }
  set row [row_at $block $x $y]
  if {$row eq ""} {
    utl::error FLW 944 "no row for the stop gate of $name"
  }
  set site_width [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}]
  $gate setOrient [$row getOrient]
  $gate setLocation $x [$row_box yMin]
  $gate setPlacementStatus FIRM
  utl::info FLW 945 "[$gate getName] at [expr {$x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}] for $name"
}
