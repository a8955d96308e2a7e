# Clock latency of the slice's registers at one corner, split into the
# registers at the slice pins, the other registers on the free clock, and the
# registers behind clock gates. The top balances its boundary registers to
# the pin registers, so these must all be on the free clock; the gated ones
# may sit elsewhere as long as timing between them closes, and this report
# says by how much they do.

source [file join [file dirname [info script]] .. .. common backend corner_parasitics.tcl]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PARASITICS) eq "extracted"} {
  set spefs [write_corner_spefs $::env(SPEF_DIR) $::env(CORNER)]
  read_spef [dict get $spefs $::env(CORNER)]
} else {
  set_cut_resistance $::env(TECH_LEF)
  estimate_parasitics -$::env(PARASITICS)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Mean of the early and late arrival of the rising edge, so that the
# derates cancel
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    utl::error FLW 971 "no clock reaches [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# A register is gated if the walk back from its clock pin through buffers
# and inverters meets a clock gate before the clock port
set block [ord::get_db_block]
proc gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return 0 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { utl::error FLW 972 "clock net [$net getName] has no driver" }
    set master [[$driver getMaster] getName]
    if {[string match "sg13g2_*lgcp*" $master]} { return 1 }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      utl::error FLW 973 "clock of [$inst getName] passes $master [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
  utl::error FLW 974 "clock walk from [$inst getName] does not end"
}

# Registers at the pins: those whose data input a data port drives and
# those that drive an output port, through buffers alone, scan ports left out
proc repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} { continue }
    if {[repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}
proc driver_through_buffers {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![repeater $inst]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set at_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match scan_* $name]
      || $name in {clk_bm rst_bm_n}} { continue }
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [loads_through_buffers $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        dict set at_pins [$inst getName] 1
      } else {
        utl::error FLW 976 "input $name reaches [$inst getName] [[$iterm getMTerm] getName], not a register"
      }
    }
  } else {
    set inst [driver_through_buffers $net]
    if {$inst eq "" || ![[$inst getMaster] isSequential]} {
      utl::error FLW 977 "output $name is not driven by a register"
    }
    dict set at_pins [$inst getName] 1
  }
}

set groups {pins {} free {} gated {} pins_gated {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ![$master isSequential] || [string match "sg13g2_*lgcp*" [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set value [latency [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]]
  set is_gated [gated $inst]
  if {[dict exists $at_pins $name]} {
    dict lappend groups [expr {$is_gated ? "pins_gated" : "pins"}] $value
  } else {
    dict lappend groups [expr {$is_gated ? "gated" : "free"}] $value
  }
}

proc stats {values} {
  set low 1e9; set high -1e9; set sum 0.0
  foreach value $values {
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
    set sum [expr {$sum + $value}]
  }
  list [llength $values] $low [expr {$sum / [llength $values]}] $high
}

set out [open $::env(OUT_FILE) w]
puts $out "# corner group registers min mean max (ns, mean of early and late rising arrival)"
set means {}
foreach group {pins free gated pins_gated} {
  set values [dict get $groups $group]
  if {![llength $values]} {
    puts $out "$::env(CORNER) $group 0 - - -"
    continue
  }
  lassign [stats $values] count low mean high
  dict set means $group $mean
  puts $out [format "%s %s %d %.3f %.3f %.3f" $::env(CORNER) $group $count $low $mean $high]
}
if {[dict exists $means gated] && [dict exists $means pins]} {
  puts $out [format "%s gated_minus_pins %.3f" $::env(CORNER) [expr {[dict get $means gated] - [dict get $means pins]}]]
}
close $out
set report [open $::env(OUT_FILE)]
puts -nonewline [read $report]
close $report

# Every register at a pin must be on the free clock
if {[llength [dict get $groups pins_gated]] > 0} {
  utl::error FLW 975 "[llength [dict get $groups pins_gated]] registers at the slice pins are behind clock gates"
}

# The flow goes on only while the gated registers' mean latency stays within
# GATED_LIMIT of the pin registers'
if {[info exists ::env(GATED_LIMIT)] && $::env(GATED_LIMIT) ne "" && [dict exists $means gated] && [dict exists $means pins]} {
  set offset [expr {[dict get $means gated] - [dict get $means pins]}]
  if {abs($offset) > $::env(GATED_LIMIT)} {
    utl::error FLW 978 [format "gated registers sit %.3f ns from the pin registers (limit %s)" $offset $::env(GATED_LIMIT)]
  }
}
