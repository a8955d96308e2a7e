# The revision column and its tie wiring
#
# Ten rows at one x: the tie-low cell, the muxes of bits 0 to 7, the
# tie-high cell. Two Metal2 lines run down the column, the high one a track
# west of the cells and the low one a track east of them. Every mux has a
# Via1 on the wide bar of its A1 pin and two horizontal Metal2 stubs at the
# via's height, one from each line. The stub of the bit's value reaches the
# via, and the other stops 0.3 um short of it. A new value is made by moving
# that gap from one stub to the other, which changes Metal2 alone. The
# wiring is drawn once the router is done, as fixed wires of the two nets.

# Cell-relative points (um, unflipped): the via on A1's wide bar, sitting on
# the bar's lower end, and the vias on the ties' outputs
set ::revision_geometry {
  mux_via {2.865 1.14}
  high_via {1.44 2.5}
  low_via {1.44 0.86}
  track 0.48
  stub_width 0.2
  pad_half 0.145
  gap 0.3
  margin_sites 2
}

proc revision_param {name} {
  return [dict get $::revision_geometry $name]
}

# Location of a cell-relative point for a cell at x y in a row of ORIENT
proc revision_point {x y orient height local} {
  lassign $local local_x local_y
  set px [expr {$x + round($local_x * $::dbu)}]
  switch $orient {
    R0 {
      set py [expr {$y + round($local_y * $::dbu)}]
    }
    MX {
      set py [expr {$y + $height - round($local_y * $::dbu)}]
    }
    default {
      error "row orientation $orient is not handled"
    }
  }
  return [list $px $py]
}

# Centre lines of the wiring for a column at x over ROWS (row objects,
# bottom first), as a dict for each of high and low: the line's x, its
# lowest and highest point, and its stubs as {y end_x via}, where via names
# the Via1 at the stub's end or is empty for a stub that stops short
proc revision_layout {x rows revision} {
  set track [expr {round([revision_param track] * $::dbu)}]
  set half_width [expr {round([revision_param stub_width] * $::dbu / 2)}]
  set pad [expr {round([revision_param pad_half] * $::dbu)}]
  set gap [expr {round([revision_param gap] * $::dbu)}]
  set mux_width [expr {round(4.8 * $::dbu)}]
  set short [expr {$pad + $gap + $half_width}]
  set high_stubs {}
  set low_stubs {}
  set heights {}
  foreach row $rows index {0 1 2 3 4 5 6 7 8 9} {
    set y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set height [[$row getSite] getHeight]
    if {$index == 0} {
      lassign [revision_point $x $y $orient $height [revision_param low_via]] vx vy
      lappend low_stubs [list $vy $vx Via1_YX]
    } elseif {$index == 9} {
      lassign [revision_point $x $y $orient $height [revision_param high_via]] vx vy
      lappend high_stubs [list $vy $vx Via1_YX]
    } else {
      set bit [expr {$index - 1}]
      lassign [revision_point $x $y $orient $height [revision_param mux_via]] vx vy
      if {($revision >> $bit) & 1} {
        lappend high_stubs [list $vy $vx Via1_XX]
        lappend low_stubs [list $vy [expr {$vx + $short}] {}]
      } else {
        lappend high_stubs [list $vy [expr {$vx - $short}] {}]
        lappend low_stubs [list $vy $vx Via1_XX]
      }
    }
    lappend heights $vy
  }
  set bottom [tcl::mathfunc::min {*}$heights]
  set top [tcl::mathfunc::max {*}$heights]
  return [dict create \
    high [dict create x [expr {$x - $track}] stubs $high_stubs bottom $bottom top $top] \
    low [dict create x [expr {$x + $mux_width + $track}] stubs $low_stubs bottom $bottom top $top]]
}

# Boxes of the wiring as {layer x0 y0 x1 y1}: Metal2 lines and stubs, the
# vias' Metal2 pads and their Via1 cuts. With FULL, every mux row's stubs
# are taken from line to line, gap included.
proc revision_boxes {layout full} {
  set half_width [expr {round([revision_param stub_width] * $::dbu / 2)}]
  set pad [expr {round([revision_param pad_half] * $::dbu)}]
  set cut [expr {round(0.095 * $::dbu)}]
  set boxes {}
  foreach kind {high low} {
    set line_x [dict get $layout $kind x]
    lappend boxes [list Metal2 [expr {$line_x - $half_width}] [expr {[dict get $layout $kind bottom] - $half_width}] \
                     [expr {$line_x + $half_width}] [expr {[dict get $layout $kind top] + $half_width}]]
    foreach stub [dict get $layout $kind stubs] {
      lassign $stub y end_x via
      set x0 [expr {min($line_x, $end_x) - $half_width}]
      set x1 [expr {max($line_x, $end_x) + $half_width}]
      lappend boxes [list Metal2 $x0 [expr {$y - $half_width}] $x1 [expr {$y + $half_width}]]
      if {$via ne ""} {
        lappend boxes [list Metal2 [expr {$end_x - $pad}] [expr {$y - $half_width}] [expr {$end_x + $pad}] [expr {$y + $half_width}]]
        lappend boxes [list Via1 [expr {$end_x - $cut}] [expr {$y - $cut}] [expr {$end_x + $cut}] [expr {$y + $cut}]]
      }
    }
  }
  if {$full} {
    set high_x [dict get $layout high x]
    set low_x [dict get $layout low x]
    foreach stub [lrange [dict get $layout high stubs] 0 7] {
      set y [lindex $stub 0]
      lappend boxes [list Metal2 [expr {$high_x - $half_width}] [expr {$y - $half_width}] \
                       [expr {$low_x + $half_width}] [expr {$y + $half_width}]]
    }
  }
  return $boxes
}

# Metal2 footprint of a column, each box grown by SPACE
proc revision_footprint {x rows space} {
  set footprint {}
  foreach box [revision_boxes [revision_layout $x $rows 0] 1] {
    lassign $box layer x0 y0 x1 y1
    if {$layer eq "Metal2"} {
      lappend footprint [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
    }
  }
  return $footprint
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Metal2 and Via1 shapes within WINDOW: {net box} pairs of signal wires, and
# boxes of the supply wiring
proc metal2_shapes {block window} {
  set signal {}
  set supply {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          set layers {}
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [[$sbox getTechLayer] getName]
          }
          if {[lsearch $layers Metal2] < 0} {
            continue
          }
          set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          if {[boxes_overlap $box $window]} {
            lappend supply $box
          }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[[$via getBottomLayer] getName] ni {Metal1 Metal2} && [[$via getTopLayer] getName] ne "Metal2"} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne "Metal2"} {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[boxes_overlap $box $window]} {
        lappend signal [list $net $box]
      }
    }
  }
  return [list $signal $supply]
}

# Column place near the registers FLOPS inside AREA: ten rows of free sites
# (fill only) a mux wide plus margins, no supply wiring on Metal2 near the
# lines and stubs, and no clock wiring in the way. The cost is the distance
# to the registers plus 20 um for each signal net whose Metal2 must move.
proc find_revision_column {block flops area} {
  set dbu $::dbu
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set margin [expr {[revision_param margin_sites] * $site_width}]
  set span [expr {round(4.8 * $dbu) + 2 * $margin}]

  set cx 0
  set cy 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr cx $x
    incr cy $y
  }
  set cx [expr {$cx / [llength $flops]}]
  set cy [expr {$cy / [llength $flops]}]

  # Row segments by height within the area
  lassign $area ax0 ay0 ax1 ay1
  set by_height {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $ay0 && [$box yMax] <= $ay1 && [$box xMax] > $ax0 && [$box xMin] < $ax1} {
      dict lappend by_height [$box yMin] $row
    }
  }
  set heights [lsort -integer [dict keys $by_height]]

  # Cells other than fill within the area
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $ax0 || [$box xMin] >= $ax1 || [$box yMax] <= $ay0 || [$box yMin] >= $ay1} {
      continue
    }
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [metal2_shapes $block $area] signal supply

  set space [expr {round(0.25 * $dbu)}]
  set best {}
  set best_cost inf
  set counts {rows 0 cells 0 supply 0 clock 0 fits 0}
  for {set first 0} {$first + 10 <= [llength $heights]} {incr first} {
    set column_heights [lrange $heights $first [expr {$first + 9}]]
    set row_height [[[lindex [dict get $by_height [lindex $column_heights 0]] 0] getSite] getHeight]
    if {[lindex $column_heights end] - [lindex $column_heights 0] != 9 * $row_height} {
      continue
    }
    set y0 [lindex $column_heights 0]
    set y1 [expr {$y0 + 10 * $row_height}]
    set grid_x [lindex [[lindex [dict get $by_height $y0] 0] getOrigin] 0]
    set start [expr {$grid_x + (($ax0 + $margin - $grid_x + $site_width - 1) / $site_width) * $site_width}]
    for {set x $start} {$x + $span - $margin <= $ax1} {incr x $site_width} {
      set x0 [expr {$x - $margin}]
      set x1 [expr {$x0 + $span}]

      # One row segment at each height that holds the column on its grid
      set column_rows {}
      foreach height $column_heights {
        foreach row [dict get $by_height $height] {
          set box [$row getBBox]
          if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && ($x - [lindex [$row getOrigin] 0]) % $site_width == 0} {
            lappend column_rows $row
            break
          }
        }
      }
      if {[llength $column_rows] != 10} {
        dict incr counts rows
        continue
      }
      set free 1
      foreach box $taken {
        if {[boxes_overlap $box [list $x0 $y0 $x1 $y1]]} {
          set free 0
          break
        }
      }
      if {!$free} {
        dict incr counts cells
        continue
      }
      set footprint [revision_footprint $x $column_rows $space]
      set blocked 0
      foreach box $supply {
        foreach part $footprint {
          if {[boxes_overlap $box $part]} {
            set blocked 1
            break
          }
        }
        if {$blocked} {
          break
        }
      }
      if {$blocked} {
        dict incr counts supply
        continue
      }
      set nets {}
      foreach entry $signal {
        lassign $entry net box
        foreach part $footprint {
          if {[boxes_overlap $box $part]} {
            if {[$net getSigType] eq "CLOCK"} {
              set blocked 1
            }
            dict set nets [$net getName] $net
            break
          }
        }
      }
      if {$blocked} {
        dict incr counts clock
        continue
      }
      dict incr counts fits
      set distance [expr {hypot($x - $cx, $y0 - $cy) / $dbu}]
      set cost [expr {$distance + 20.0 * [dict size $nets]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [dict create x $x y $y0 rows $column_rows moved_nets [dict values $nets] cost $cost box [list $x0 $y0 $x1 $y1]]
      }
    }
  }
  puts "eco: column places: $counts, best cost [format %.1f $best_cost]"
  if {$best eq ""} {
    error "no free place for the revision column near the read data registers"
  }
  return $best
}

# Tie-low in the first row, muxes of bits 0 to 7, tie-high in the last, all
# fixed at the column's x in their rows' orientation
proc place_revision_column {column low muxes high} {
  set x [dict get $column x]
  foreach row [dict get $column rows] inst [list $low {*}$muxes $high] {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus LOCKED
  }
}

# Routing obstructions over the wiring of every value, so that the router
# keeps its spacing to it and no later revision meets another net's wire.
# The tie nets are special meanwhile, which the routers leave alone.
proc reserve_revision_wiring {column high_net low_net} {
  set tech [ord::get_db_tech]
  foreach net [list $high_net $low_net] {
    $net setSpecial
  }
  set obstructions {}
  foreach box [revision_boxes [revision_layout [dict get $column x] [dict get $column rows] 0] 1] {
    lassign $box layer x0 y0 x1 y1
    lappend obstructions [odb::dbObstruction_create $::block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
  }
  return $obstructions
}

proc release_revision_wiring {obstructions high_net low_net} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net [list $high_net $low_net] {
    $net clearSpecial
  }
}

# Both tie nets' wiring for REVISION, as fixed wires in place of any that
# they had: each line with its stubs branching off it
proc draw_revision_wiring {column high_net low_net revision} {
  set tech [ord::get_db_tech]
  set metal2 [$tech findLayer Metal2]
  set layout [revision_layout [dict get $column x] [dict get $column rows] $revision]
  set encoder [odb::dbWireEncoder]
  foreach {kind net} [list high $high_net low $low_net] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set line_x [dict get $layout $kind x]
    set stubs [lsort -integer -index 0 [dict get $layout $kind stubs]]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $metal2 FIXED
    set junctions {}
    set bottom [dict get $layout $kind bottom]
    set top [dict get $layout $kind top]
    foreach y [lsort -integer -unique [list $bottom $top {*}[lmap stub $stubs {lindex $stub 0}]]] {
      dict set junctions $y [$encoder addPoint $line_x $y]
    }
    foreach stub $stubs {
      lassign $stub y end_x via
      $encoder newPath [dict get $junctions $y] FIXED
      $encoder addPoint $end_x $y
      if {$via ne ""} {
        $encoder addTechVia [$tech findVia $via]
      }
    }
    $encoder end
  }
}

# Each mux's A1 on the net of its bit, and each net with one via for each of
# its pins
proc check_revision_wiring {muxes high_net low_net revision} {
  foreach mux $muxes bit {0 1 2 3 4 5 6 7} {
    set want [expr {($revision >> $bit) & 1 ? $high_net : $low_net}]
    if {[[$mux findITerm A1] getNet] ne $want} {
      error "bit $bit of the revision is not on [$want getName]"
    }
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [list $high_net $low_net] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      error "[$net getName] has no fixed wiring"
    }
    set vias 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        incr vias
      }
    }
    if {$vias != [llength [$net getITerms]]} {
      error "[$net getName] has $vias vias for [llength [$net getITerms]] pins"
    }
  }
  puts "eco: revision [format %02X $revision] wired"
}
