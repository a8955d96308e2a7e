# Unit regions for global placement, following the data: each coefficient
# SRAM's fetch unit along its pins, its four interpolators in columns below
# it, their rotator under them, and the beam sum between the two rotators.
# Only registers keep their unit's name, so a unit also takes the logic in
# front of its registers, back to the registers or ports that feed it.
# Regions close themselves to every other cell, so post_global_place.tcl
# removes them once global placement has used them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]

# Each region as shares of the band below its SRAM: x from the SRAM's outer
# edge, y from the band's bottom. The four interpolators split their span
# into equal columns.
set spans {
  fetch         {0.0 0.9 0.88 1.0}
  interpolators {0.0 1.0 0.45 0.88}
  rotator       {0.25 0.92 0.08 0.45}
}

# The beam sum between the rotators, as far up as they reach, and the
# coefficient read-back register between the fetch units, up into the
# channel between the SRAMs
set beam_sum_span {0.0 0.45}
set read_back_span {0.88 1.0}

# SRAMs by master, in name order: u_fetch0 serves elements 0 to 3
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -dictionary -index 0 $srams]
if {[llength $srams] != 2} {
  utl::error FLW 971 "found [llength $srams] coefficient SRAMs, expected 2"
}
set band_bottom [$core yMin]
set band_top [expr {min([[[lindex $srams 0 1] getBBox] yMin], [[[lindex $srams 1 1] getBBox] yMin]) - $halo}]

# Names without the escapes that the database keeps before brackets
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![$master isSequential]}
}

# A unit's registers and the logic in front of them that no other unit has
# taken yet
proc unit_cells {block pattern} {
  set cells {}
  set queue {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [plain_name $inst]] && [[$inst getMaster] getType] eq "CORE" && ![is_logic $inst]} {
      lappend cells $inst
      lappend queue $inst
    }
  }
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      if {[$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[is_logic $source] && ![info exists ::unit_of([$source getId])]} {
          set ::unit_of([$source getId]) $pattern
          lappend cells $source
          lappend queue $source
        }
      }
    }
  }
  return $cells
}

proc unit_region {block name box cells} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $cells {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  lassign [lmap value $box {expr {$value / double($dbu)}}] x0 y0 x1 y1
  utl::info FLW 973 [format "%s: %d cells, %.0f um2 in %.1f %.1f %.1f %.1f, %.0f%% full" $name [llength $cells] \
    $area $x0 $y0 $x1 $y1 [expr {100 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}

foreach entry $srams side {0 1} {
  set sram_box [[lindex $entry 1] getBBox]
  set left [expr {max([$sram_box xMin], [$core xMin])}]
  set right [expr {min([$sram_box xMax], [$core xMax])}]
  set units [list fetch "^u_fetch$side\\." rotator "^u_rotator$side\\."]
  foreach {unit pattern} $units {
    lassign [dict get $spans $unit] outer inner low high
    # Side 0 counts x from the left edge, side 1 from the right
    if {$side == 0} {
      set x0 [expr {$left + round($outer * ($right - $left))}]
      set x1 [expr {$left + round($inner * ($right - $left))}]
    } else {
      set x0 [expr {$right - round($inner * ($right - $left))}]
      set x1 [expr {$right - round($outer * ($right - $left))}]
    }
    set y0 [expr {$band_bottom + round($low * ($band_top - $band_bottom))}]
    set y1 [expr {$band_bottom + round($high * ($band_top - $band_bottom))}]
    unit_region $block ${unit}_$side [list $x0 $y0 $x1 $y1] [unit_cells $block $pattern]
  }

  # One column for each interpolator, west to east in element order
  lassign [dict get $spans interpolators] outer inner low high
  set y0 [expr {$band_bottom + round($low * ($band_top - $band_bottom))}]
  set y1 [expr {$band_bottom + round($high * ($band_top - $band_bottom))}]
  set step [expr {($right - $left) / 4.0}]
  foreach k {0 1 2 3} {
    set element [expr {4 * $side + $k}]
    unit_region $block interpolator_$element \
      [list [expr {$left + round($k * $step)}] $y0 [expr {$left + round(($k + 1) * $step)}] $y1] \
      [unit_cells $block "^g_element\\\[$element\\\]\\.u_interp\\."]
  }
}

# Beam sum
lassign [lmap entry $srams {[lindex $entry 1] getBBox}] west east
set inner [lindex [dict get $spans rotator] 1]
set x0 [expr {[$west xMin] + round($inner * ([$west xMax] - [$west xMin]))}]
set x1 [expr {[$east xMax] - round($inner * ([$east xMax] - [$east xMin]))}]
lassign $beam_sum_span low high
set y0 [expr {$band_bottom + round($low * ($band_top - $band_bottom))}]
set y1 [expr {$band_bottom + round($high * ($band_top - $band_bottom))}]
unit_region $block beam_sum [list $x0 $y0 $x1 $y1] [unit_cells $block "^u_beam_sum\\."]

# Coefficient read-back
set inner [lindex [dict get $spans fetch] 1]
set x0 [expr {[$west xMin] + round($inner * ([$west xMax] - [$west xMin]))}]
set x1 [expr {[$east xMax] - round($inner * ([$east xMax] - [$east xMin]))}]
set y0 [expr {$band_bottom + round([lindex $read_back_span 0] * ($band_top - $band_bottom))}]
unit_region $block read_back [list $x0 $y0 $x1 [$core yMax]] [unit_cells $block "^u_ctrl\\.read_half"]
