# Regions for global placement that keep each delay line's beam sample
# registers along the read pins of its own SRAM. Wire length alone would
# string them out towards the slice pins, and in the rows' far SRAMs a
# register's gated clock branch then spans half a millimetre and reads some
# 0.3 ns later than the other boundary registers, more than the leaf trims
# can take up. Regions close themselves to every other cell, so
# post_global_place.tcl removes them once global placement has used them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]

# Six rows deep, the whole width of the SRAM
set depth [expr {round(6 * 3.78 * $dbu)}]

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![$master isSequential]}
}

# A delay line's beam registers and the read multiplexers in front of them
proc beam_cells {block pattern} {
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
        if {[is_logic $source] && ![info exists ::beam_region_taken([$source getId])]} {
          set ::beam_region_taken([$source getId]) 1
          lappend cells $source
          lappend queue $source
        }
      }
    }
  }
  return $cells
}

set regions 0
foreach inst [$block getInsts] {
  if {![regexp {^g_delay\[(\d+)\]\.u_delay\.} [plain_name $inst] -> element]} continue
  if {[[$inst getMaster] getType] ne "BLOCK"} continue

  # The pin edge faces the band: down in the north row (R0), up in the
  # south row (MX)
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin], [$core xMin])}]
  set x1 [expr {min([$box xMax], [$core xMax])}]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {[$box yMin] - $halo}]
    set y0 [expr {$y1 - $depth}]
  } else {
    set y0 [expr {[$box yMax] + $halo}]
    set y1 [expr {$y0 + $depth}]
  }

  set name beam_registers_$element
  set cells [beam_cells $block "^g_delay\\\[$element\\\]\\.u_delay\\.beam_data"]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach cell $cells {
    $group addInst $cell
    set master [$cell getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set box_area [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
  utl::info FLW 871 [format "%s: %d cells, %.0f um2 in %.1f %.1f %.1f %.1f, %.0f%% full" $name [llength $cells] \
    $area [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$y1 / double($dbu)}] [expr {100 * $area / $box_area}]]
  incr regions
}
if {$regions != 8} {
  utl::error FLW 872 "found $regions delay SRAMs, expected 8"
}
