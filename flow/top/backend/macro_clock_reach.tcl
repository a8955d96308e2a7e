# SRAM clock pins scheduled early at the top, within reach of their new net
#
# As early_macro_clocks (flow/common/backend/early_macro_clock.tcl), but a
# net whose driver lies farther than the reach from the pin is passed over.
# The top's delay SRAMs sit in rows up to 1.5 mm from the tree's upper
# drivers, and such a move hangs that much wire on the net, which delayed
# every register below it by some 0.45 ns at the slow corner.
#
# near_macro_clocks {MASTER PIN ...} ADVANCE_NS REACH_UM

proc ::near_macro_clocks {pins advance reach} {
  if {$advance <= 0} {
    utl::info FLW 986 "macro clock pins left where the tree put them"
    return 0
  }
  set block [ord::get_db_block]
  set limit [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set fanout $::early_macro_clock_fanout

  set macro_pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {pattern pin_name} $pins {
      if {[string match $pattern $master]} { lappend macro_pins $inst $pin_name }
    }
  }

  set moved 0
  foreach {inst pin_name} $macro_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 982 "[$inst getName] has no clock on $pin_name"
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf [$iterm getNet]
    set start [::early_macro_clock_arrival $iterm]
    set target [expr {$start - $advance}]

    # Up the tree through buffers and inverters, to the port or a gate
    set net $leaf
    set inverted 0
    set chosen ""
    set chosen_arrival $start
    for {set depth 0} {$depth < 64} {incr depth} {
      if {[llength [$net getBTerms]] > 0} { break }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate }
      }
      if {$driver eq ""} { break }
      set cell [$driver getInst]
      set cell_master [[$cell getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_} $cell_master]} { break }
      if {[string match sg13g2_inv_* $cell_master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$cell findITerm A] getNet]
      if {$net eq "NULL"} { break }
      if {$inverted} { continue }

      set above ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set above $candidate }
      }
      if {$above eq ""} { break }
      set loads 0
      foreach candidate [$net getITerms] {
        if {[$candidate isInputSignal]} { incr loads }
      }
      if {$loads >= $fanout} { continue }
      lassign [[$above getInst] getLocation] driver_x driver_y
      if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > $limit} { continue }
      set arrival [::early_macro_clock_arrival $above]
      set chosen $net
      set chosen_arrival $arrival
      if {$arrival <= $target} { break }
    }
    if {$chosen eq ""} {
      utl::warn FLW 983 "[$inst getName]/$pin_name: no earlier net of the same polarity within reach, left on [$leaf getName]"
      continue
    }
    utl::info FLW 984 [format "%s/%s moved from %s (%.3f ns) to %s (%.3f ns)" \
      [$inst getName] $pin_name [$leaf getName] $start [$chosen getName] $chosen_arrival]
    $iterm disconnect
    $iterm connect $chosen
    incr moved

    # A branch left without loads goes, up to where it joins the rest
    set net $leaf
    while {$net ne $chosen} {
      set loads 0
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver $candidate } else { incr loads }
      }
      if {$loads > 0 || $driver eq "" || [llength [$net getBTerms]] > 0} { break }
      set cell [$driver getInst]
      set next [[$cell findITerm A] getNet]
      utl::info FLW 985 "[$cell getName] removed with [$net getName], which drove nothing"
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      set net $next
    }
  }
  return $moved
}
