# Macro clock pins scheduled early, once the clock tree is built
#
# The SRAMs' Liberty asks for up to 1 ns of hold on their inputs at the slow
# corner, which the flops that feed them meet only through chains of delay
# cells, while their inputs have some 5 ns of setup slack and their read
# paths are among the slowest of the level. Each listed clock pin is moved
# from its leaf net up the tree to the nearest net of the same polarity whose
# clock arrives at least the given advance earlier. Its pin load is a few
# femtofarads, so the branches it leaves and joins hardly move. The hold
# repair that follows then needs far fewer delay cells.
#
# early_macro_clocks {MASTER PIN ...} ADVANCE_NS
# Call it with the constraints read and the clocks propagated. The arrivals
# are the latest over the loaded corners, that is the slow corner's.

# Liberty's fanout limit, which binds clock nets too
set ::early_macro_clock_fanout 8

proc ::early_macro_clock_arrival {iterm} {
  set inst [$iterm getInst]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    utl::error FLW 981 "no clock arrives at [$inst getName]/[[$iterm getMTerm] getName]"
  }
  return $arrival
}

proc ::early_macro_clocks {pins advance} {
  if {$advance <= 0} {
    utl::info FLW 986 "macro clock pins left where the tree put them"
    return 0
  }
  set block [ord::get_db_block]
  set moved 0
  # The macros first: the loop below removes cells
  set macro_pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {pattern pin_name} $pins {
      if {[string match $pattern $master]} { lappend macro_pins $inst $pin_name }
    }
  }
  foreach {inst pin_name} $macro_pins {
    if {1} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 982 "[$inst getName] has no clock on $pin_name"
      }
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
        set input [[$cell findITerm A] getNet]
        if {$input eq "NULL"} { break }
        set net $input
        if {$inverted} { continue }
        # The arrival on this net is that at its driver's output
        set above ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} { set above $candidate }
        }
        if {$above eq ""} { break }
        # A net that already drives the fanout limit takes no more loads
        set loads 0
        foreach candidate [$net getITerms] {
          if {[$candidate isInputSignal]} { incr loads }
        }
        if {$loads >= $::early_macro_clock_fanout} { continue }
        set arrival [::early_macro_clock_arrival $above]
        set chosen $net
        set chosen_arrival $arrival
        if {$arrival <= $target} { break }
      }
      if {$chosen eq ""} {
        utl::warn FLW 983 "[$inst getName]/$pin_name: no earlier net of the same polarity, left on [$leaf getName]"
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
  }
  return $moved
}
