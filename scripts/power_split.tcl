# Power of the whole block by group, then standard-cell power by slice, unit and kind of cell

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier tutsan_dbf

# Constraints
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics, the slice's own file in each slot
read_spef $::env(TOP_SPEF)
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $::env(SLICE_SPEF)
}

read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
puts "activity sources"
report_activity_annotation

puts "power by group"
report_power -digits 4

# Kind of cell by its name: what synthesis made, or which layout step added it
proc kind_of {name} {
  foreach {kind pattern} {
    rebuffer {^rebuffer\d+$} hold {^hold\d+$} fanout {^fanout\d+$} "port buffer" {^(input|output)\d+$}
    "load slew" {^load_slew\d+$} "clock tree" {^(clkbuf|clkload|clkinv|delaybuf)} scan {^scan_}
    tie {^tie_(hi|lo)} antenna {^(ANTENNA|eco_diode)} fill {^FILLER} "other repair" {^(max_cap|remap|split|wire)\d+}
  } {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return synthesized
}

# Unit of a cell by its name, g_element[2].u_interp.x giving g_element*.u_interp
proc unit_by_name {name} {
  set parts [split $name .]
  if {[llength $parts] > 2 && [string match g_* [lindex $parts 0]]} {
    regsub -all {\[\d+\]} [lindex $parts 0] * head
    return "$head.[lindex $parts 1]"
  }
  if {[llength $parts] > 1} {
    return [lindex $parts 0]
  }
  return ""
}

# Unit of a cell. Cells with a numbered or added name take the unit that
# most of their loads have, because synthesis flattened
# the units and kept names only on flops.
set units [dict create]
proc unit_of {cell depth} {
  global units
  set full [get_full_name $cell]
  set name [regsub {^u_slice\d/} $full ""]
  set master [get_property $cell ref_name]
  if {[string match sg13g2_*lgcp* $master]} {
    return "clock gates"
  }
  set kind [kind_of $name]
  if {$kind eq "clock tree"} {
    return "clock tree"
  }
  set unit [unit_by_name $name]
  if {$unit ne ""} {
    return $unit
  }
  if {$kind eq "synthesized" && ![regexp {^_\d+_$} $name]} {
    return "input registers"
  }
  if {[dict exists $units $full]} {
    return [dict get $units $full]
  }
  if {$depth >= 200} {
    return unnamed
  }
  dict set units $full unnamed
  set votes [dict create]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set below [get_cells -of_objects $load]
      set below_master [get_property $below ref_name]
      if {$below_master eq "dbf_slice"} {
        set label slices
      } elseif {[string match RM_IHPSG13_* $below_master]} {
        set label "[unit_by_name [regsub {^u_slice\d/} [get_full_name $below] ""]] (SRAM)"
        set label [string trimleft $label]
      } else {
        set label [unit_of $below [expr {$depth + 1}]]
      }
      if {$label ne "unnamed"} {
        dict incr votes $label
      }
    }
  }
  set best unnamed
  set most 0
  dict for {label count} $votes {
    if {$count > $most} {
      set best $label
      set most $count
    }
  }
  dict set units $full $best
  return $best
}

# Standard-cell power of every leaf cell, summed by scope and label
set corner [sta::cmd_corner]
set sums [dict create]
proc add {scope label power} {
  global sums
  set key [list $scope $label]
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0 0 0}
  }
  set total {}
  foreach old [dict get $sums $key] new $power {
    lappend total [expr {$old + $new}]
  }
  dict set sums $key $total
}

foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {![string match sg13g2_* $master]} {
    continue
  }
  set power [lrange [sta::instance_power $cell $corner] 0 3]
  set full [get_full_name $cell]
  add "block" "standard cells" $power
  set kind [kind_of [regsub {^u_slice\d/} $full ""]]
  if {[regexp {^(u_slice\d)/} $full -> slice]} {
    add "slice kind" $kind $power
    add "instance" $slice $power
    if {$slice eq $::env(SPLIT_SLICE)} {
      add "$slice unit" [unit_of $cell 0] $power
    }
  } else {
    add "top kind" $kind $power
    add "instance" "top" $power
    add "top unit" [unit_of $cell 0] $power
  }
}

# One line a sum, in mW: scope, label, internal, switching, leakage, total
puts "power split"
foreach key [lsort [dict keys $sums]] {
  lassign [dict get $sums $key] internal switching leakage total
  puts [format "%-14s %-28s %10.4f %10.4f %10.5f %10.4f" [lindex $key 0] \"[lindex $key 1]\" \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}

# Checks: the leaf sum against the report's groups, and against the recorded figure
set groups [sta::design_power $corner]
set grouped [expr {([lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15]) * 1e3}]
set leaves [expr {[lindex [dict get $sums [list block "standard cells"]] 3] * 1e3}]
set failed 0
set deviation [expr {100.0 * abs($leaves - $grouped) / $grouped}]
puts [format "standard cells: %.3f mW by cell, %.3f mW by group (%.4f%%)" $leaves $grouped $deviation]
if {$deviation > 0.1} {
  set failed 1
}
if {[info exists ::env(EXPECTED_MW)] && $::env(EXPECTED_MW) ne ""} {
  set deviation [expr {100.0 * abs($leaves - $::env(EXPECTED_MW)) / $::env(EXPECTED_MW)}]
  puts [format "standard cells: %.3f mW against %s mW recorded (%.4f%%)" $leaves $::env(EXPECTED_MW) $deviation]
  if {$deviation > 0.1} {
    set failed 1
  }
}
if {$failed} {
  puts "POWER SPLIT FAIL"
  exit 1
}
puts "POWER SPLIT PASS"
