# Tie cells shared by neighbouring loads, each beside the pins it drives

# Every constant input is tied from a cell that serves at most 8 loads (the
# fanout limit), all within 50 um of the first of them. An SRAM's constant pins
# are grouped in order along its pin edge, and their tie is put on the group's
# centre, from where legalization moves it just outside the keep-out. Other
# loads are gathered round the first free load in a serpentine over bands of
# rows, nearest first. The later repairs would give every SRAM pin a tie of
# its own again, so the new ties are kept under dont_touch.

set tie_fanout 8
set tie_reach 50.0
set tie_band 15.12

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($tie_reach * $dbu)}]
set band [expr {round($tie_band * $dbu)}]

proc ::tie_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups of loads along an edge, from a list of {key x y iterm} in edge order
proc ::tie_edge_groups {loads fanout reach} {
  set groups {}
  set group {}
  foreach load $loads {
    lassign $load key x y
    if {[llength $group] > 0} {
      lassign [lindex $group 0] first_key first_x first_y
      if {[llength $group] >= $fanout || $key ne $first_key ||
          abs($x - $first_x) + abs($y - $first_y) > $reach} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $load
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  return $groups
}

# Groups of scattered loads, from a list of {key x y iterm} in serpentine
# order: each takes the nearest free loads round its first one
proc ::tie_cluster_groups {loads fanout reach} {
  set buckets {}
  set index 0
  foreach load $loads {
    lassign $load key x y
    dict lappend buckets "[expr {$x / $reach}] [expr {$y / $reach}]" $index
    incr index
  }
  set free [lrepeat [llength $loads] 1]
  set groups {}
  set index 0
  foreach seed $loads {
    if {![lindex $free $index]} {
      incr index
      continue
    }
    lassign $seed key seed_x seed_y
    set column [expr {$seed_x / $reach}]
    set row [expr {$seed_y / $reach}]
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set bucket "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {![dict exists $buckets $bucket]} {
          continue
        }
        foreach other [dict get $buckets $bucket] {
          if {$other == $index || ![lindex $free $other]} {
            continue
          }
          lassign [lindex $loads $other] other_key x y
          set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
          if {$distance <= $reach} {
            lappend near [list $distance $other]
          }
        }
      }
    }
    set group [list $seed]
    lset free $index 0
    foreach entry [lrange [lsort -integer -index 0 $near] 0 [expr {$fanout - 2}]] {
      set other [lindex $entry 1]
      lappend group [lindex $loads $other]
      lset free $other 0
    }
    lappend groups $group
    incr index
  }
  return $groups
}

foreach {master_name port_name prefix} {sg13g2_tielo L_LO tie_lo sg13g2_tiehi L_HI tie_hi} {
  set master [$db findMaster $master_name]

  # Loads of the existing ties, which are taken out
  set macro_loads {}
  set cell_loads {}
  set old_count 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set net [[$inst findITerm $port_name] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      continue
    }
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
          continue
        }
        lassign [::tie_center [$iterm getBBox]] x y
        set load_inst [$iterm getInst]
        if {[[$load_inst getMaster] isBlock]} {
          # Sorted along the edge that the pin lies on
          set box [$load_inst getBBox]
          set edges [list \
            bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}] \
            left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}]]
          set edge [lindex [lsort -stride 2 -index 1 -real $edges] 0]
          set along [expr {$edge in {bottom top} ? $x : $y}]
          lappend macro_loads [list "[$load_inst getName] $edge" $x $y $iterm $along]
        } else {
          set row [expr {$y / $band}]
          lappend cell_loads [list cells $x $y $iterm [expr {$row % 2 ? -$x : $x}] $row]
        }
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr old_count
  }

  set macro_loads [lsort -index 0 [lsort -integer -index 4 $macro_loads]]
  set cell_loads [lsort -integer -index 5 [lsort -integer -index 4 $cell_loads]]
  set groups [concat [::tie_edge_groups $macro_loads $tie_fanout $reach] \
    [::tie_cluster_groups $cell_loads $tie_fanout $reach]]

  # One tie for each group, at its centre
  set index 0
  foreach group $groups {
    set name "${prefix}_$index"
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm $port_name] connect $net
    set xs {}
    set ys {}
    foreach load $group {
      lassign $load key x y iterm
      $iterm connect $net
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $tie setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    incr index
  }
  utl::info FLW 941 "$master_name: $old_count tie cells before, $index after"
}

global_connect
