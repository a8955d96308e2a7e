# Leaf nets of the top's boundary registers, trimmed towards the slice
# registers on their paths at the slow and the fast corner

# The builder lands the top's registers within its skew bound of one aim,
# and that bound, with what routing adds, is wider than the rule leaves.
# Each leaf net that clocks boundary registers may resize its driver or
# take one buffer more, whichever brings its pairs closest at both corners.
# The caller loads both corners and their parasitics.

source [file join [file dirname [file dirname [info script]]] slice_latency.tcl]

set balance_corners {slow fast}
set measured_slew $::env(SLICE_CLOCK_SLEW)

# Latency inside the slice behind each pin, and the view's slope against
# the slew at the clock pin, for each corner
foreach corner $balance_corners {
  set table [open $::env(SLICE_BOUNDARY_$corner)]
  foreach line [split [read $table] "\n"] {
    if {[regexp {^(\S+) ([-\d.]+) ([-\d.]+) \d+$} $line -> pin low high]} {
      dict set inside $corner $pin [list $low $high]
    }
  }
  close $table
  ::read_slice_latency $::env(SLICE_LIB_$corner)
  set slope($corner) $::slice_latency(max)
}

# Mean of the early and late rising arrival at a pin in one corner
proc scene_latency {pin corner} {
  with_output_to_variable report { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $report -> early late]} {
    utl::error FLW 976 "no clock reaches [get_full_name $pin] at the $corner corner"
  }
  expr {($early + $late) / 2.0}
}

proc view_latency {corner slew} {
  set ::slice_latency(max) $::slope($corner)
  ::slice_latency max $slew
}

# Pairs: each boundary register's clock pin with the slice pin that its
# path crosses
set leaves {}
foreach slice [get_cells -filter "ref_name == dbf_slice"] {
  set name [get_full_name $slice]
  foreach pin [get_pins -of_objects $slice -filter "direction != inout"] {
    set port [get_property $pin lib_pin_name]
    if {![dict exists $inside slow $port]} continue
    if {[get_property $pin direction] eq "input"} {
      set ends [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set ends [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach end $ends {
      set cell [get_cells -of_objects $end]
      if {[get_property $cell ref_name] eq "dbf_slice"} continue
      set clock [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
      if {[llength $clock] != 1} continue
      set net [get_full_name [get_nets -of_objects $clock]]
      dict lappend leaves $net [list $clock $name $port]
    }
  }
}

# Worst distance of a leaf's pairs from their slice registers, over both
# corners. A leaf whose clock pins slew more than 0.2 ns at the slow corner
# is out of bounds: sign-off holds clock pins to 150 ps at the typical
# corner, which reads about 1.6 times sharper.
set slew_limit 0.2
proc leaf_cost {pairs} {
  foreach pair $pairs {
    if {[get_property [lindex $pair 0] slew_max] > $::slew_limit} {
      return 1e9
    }
  }
  set worst 0.0
  foreach corner $::balance_corners {
    foreach slice [lsort -unique [lmap pair $pairs { lindex $pair 1 }]] {
      set clock_pin [get_pins $slice/clk_bm]
      set base($slice) [expr {[scene_latency $clock_pin $corner] + [view_latency $corner [get_property $clock_pin slew_max]]
                             - [view_latency $corner $::measured_slew]}]
    }
    foreach pair $pairs {
      lassign $pair clock slice port
      lassign [dict get $::inside $corner $port] low high
      set time [scene_latency $clock $corner]
      set worst [expr {max($worst, abs($time - $base($slice) - $low), abs($time - $base($slice) - $high))}]
    }
  }
  return $worst
}

# Drivers of the same kind in other strengths, of drive 4 and more: weak
# and strong clock cells scale differently between the corners
proc sizes_of {master} {
  if {[regexp {^(sg13g2_(?:buf|inv))_\d+$} $master -> family]} {
    return [lmap size {4 8 16} { string cat $family _ $size }]
  }
  return {}
}

# A buffer between a leaf's driver and its loads, and its undoing. The
# tool names the new cell and net itself.
proc insert_leaf_buffer {net cell loads wire} {
  insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name boundary_trim -net_name boundary_trim_net
  set new_net [get_nets -of_objects [lindex $loads 0]]
  set_load $wire $new_net
  get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]
}

proc remove_leaf_buffer {buffer net} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name $buffer]]
  set old_net [$block findNet $net]
  set new_net [[$inst findITerm X] getNet]
  foreach iterm [$new_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $old_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $new_net
}

# One stage earlier: the cell that starts a leaf's branch takes its clock
# from the net above the buffer that drives it now (above two inverters,
# which keep the polarity). Behind a clock gate the cell is the gate. The
# branch then comes one buffer's delay earlier at both corners, which is
# the only way a leaf that reads late can move; trims delay the rest.
# Returns the cell, its clock pin, and its present and new clock nets.
proc is_gate {inst} { string match "sg13g2_*lgcp*" [[$inst getMaster] getName] }
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc earlier_move {leaf_net} {
  set block [ord::get_db_block]
  set cell [net_driver [$block findNet $leaf_net]]
  for {set depth 0} {$cell ne "" && $depth < 8} {incr depth} {
    set pin [expr {[is_gate $cell] ? "CLK" : "A"}]
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} { return {} }
    set above [net_driver $net]
    if {$above eq ""} { return {} }
    set master [[$above getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master]} {
      return [list $cell $pin $net [[$above findITerm A] getNet]]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      set second [net_driver [[$above findITerm A] getNet]]
      if {$second ne "" && [regexp {^sg13g2_inv_} [[$second getMaster] getName]]} {
        return [list $cell $pin $net [[$second findITerm A] getNet]]
      }
      if {$second ne "" && [is_gate $second]} {
        set cell $second
        continue
      }
      return {}
    } elseif {[is_gate $above]} {
      set cell $above
      continue
    }
    return {}
  }
  return {}
}
# Boundary leaves below a cell of the tree
proc leaves_below {cell} {
  set found {}
  set frontier [list $cell]
  while {[llength $frontier]} {
    set inst [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      if {[dict exists $::leaves [$net getName]]} { lappend found [$net getName] }
      foreach load [$net getITerms] {
        set below [$load getInst]
        if {[$load isInputSignal] && ([is_gate $below] || [regexp {^sg13g2_(buf|inv)_} [[$below getMaster] getName]])} {
          lappend frontier $below
        }
      }
    }
  }
  return [lsort -unique $found]
}
proc move_clock {cell pin net} {
  set iterm [$cell findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
set ::balance_rewired {}

set changed 0
set before_worst 0.0
set after_worst 0.0
dict for {net pairs} $leaves {
  set driver_pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver_pin] != 1} continue
  set driver [get_cells -of_objects $driver_pin]
  set master [get_property $driver ref_name]
  set start [leaf_cost $pairs]
  set before_worst [expr {max($before_worst, $start)}]
  set best [list $start keep $master]

  # Other strengths of the driver
  foreach size [sizes_of $master] {
    if {$size eq $master} continue
    replace_cell $driver $size
    set cost [leaf_cost $pairs]
    if {$cost < [lindex $best 0] - 0.005} {
      set best [list $cost size $size]
    }
  }
  replace_cell $driver $master

  # One buffer more in front of the leaf's loads. The new net has no
  # extracted wire yet, so it takes the leaf's wire load until it is routed,
  # and the buffer must gain more than that estimate may miss by.
  if {$::balance_insert} {
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    with_output_to_variable report { report_net -digits 4 [get_nets $net] }
    if {![regexp {Wire capacitance: ([\d.]+)} $report -> wire]} {
      utl::error FLW 975 "no wire capacitance on $net"
    }
    foreach cell {sg13g2_buf_4 sg13g2_buf_8} {
      set buffer [insert_leaf_buffer $net $cell $loads $wire]
      set cost [leaf_cost $pairs]
      remove_leaf_buffer $buffer $net
      if {$cost < [lindex $best 0] - 0.010} {
        set best [list $cost buffer $cell]
      }
    }
  }

  # One stage earlier, judged on every boundary leaf below the moved cell,
  # on a net that has room under the fanout limit of 8
  if {$::balance_insert} {
    set move [earlier_move $net]
    if {[llength $move]} {
      lassign $move moved pin old_net new_net
      set new_loads 0
      foreach iterm [$new_net getITerms] {
        if {[$iterm isInputSignal]} { incr new_loads }
      }
      # A move that leaves the old net without a load would leave its
      # driver behind with nothing to drive
      set old_loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} { incr old_loads }
      }
      set below [leaves_below $moved]
      if {$new_loads < 8 && $old_loads > 1 && [llength $below]} {
        set affected {}
        foreach leaf $below { lappend affected {*}[dict get $leaves $leaf] }
        set start_affected [leaf_cost $affected]
        move_clock $moved $pin $new_net
        set cost_affected [leaf_cost $affected]
        move_clock $moved $pin $old_net
        if {$cost_affected < $start_affected - 0.010 && $cost_affected < [lindex $best 0] - 0.010} {
          set best [list $cost_affected earlier [$moved getName]]
          set earlier [list $moved $pin $old_net $new_net]
        }
      }
    }
  }

  lassign $best cost kind cell
  if {$kind eq "earlier"} {
    lassign $earlier moved pin old_net new_net
    move_clock $moved $pin $new_net
    lappend ::balance_rewired [$old_net getName] [$new_net getName]
  } elseif {$kind eq "size"} {
    replace_cell $driver $cell
  } elseif {$kind eq "buffer"} {
    insert_leaf_buffer $net $cell $loads $wire
  }
  if {$kind ne "keep"} {
    incr changed
    utl::info FLW 972 [format "%s: %s %s, worst pair %.3f to %.3f ns" $net $kind $cell $start $cost]
  }
  set after_worst [expr {max($after_worst, $cost)}]
}
set ::balance_changed $changed
utl::info FLW 973 [format "%d of %d boundary leaf nets trimmed, worst pair %.3f ns before, %.3f ns after" \
  $changed [dict size $leaves] $before_worst $after_worst]
