# ECO on a routed database

source [file join [file dirname [info script]] corner_parasitics.tcl]

set eco_dir $::env(ECO_DIR)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set corners $::env(ECO_CORNERS)

# Libraries and layout
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_ROUTING_TCL)

# Extracted wires at each corner
proc read_parasitics {folder} {
  set spefs [write_corner_spefs $folder $::corners]
  foreach corner $::corners {
    read_spef -corner $corner [dict get $spefs $corner]
  }
}

# Setup and hold slack, limit violations and antenna violations, as a dict
proc eco_state {} {
  with_output_to_variable antenna_log {
    set antennas [check_antennas]
  }
  dict create \
    setup [sta::format_time [sta::worst_slack_cmd max] 3] \
    hold [sta::format_time [sta::worst_slack_cmd min] 3] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count] \
    antennas $antennas
}

proc eco_report {label state} {
  set fields {}
  dict for {key value} $state {
    lappend fields "$key $value"
  }
  puts "eco: $label: [join $fields {, }]"
}

read_parasitics [file join $eco_dir before]

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set before [eco_state]
eco_report before $before
report_checks -path_delay max -group_path_count 5 -digits 3 > [file join $eco_dir before_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 3 > [file join $eco_dir before_hold.rpt]

# Block pins that an antenna check of the level's own (sign-off's model)
# fails, one "instance pin net" a line
set diode_pins {}
if {[info exists ::env(ECO_DIODE_PINS)] && $::env(ECO_DIODE_PINS) ne ""} {
  set source [open $::env(ECO_DIODE_PINS)]
  foreach line [split [read $source] "\n"] {
    if {[llength $line] == 3} {
      lappend diode_pins $line
    } elseif {[string trim $line] ne ""} {
      error "$::env(ECO_DIODE_PINS): cannot read '$line'"
    }
  }
  close $source
}
puts "eco: [llength $diode_pins] block pins get a diode"

if {[dict get $before setup] >= $setup_margin && [dict get $before hold] >= $hold_margin &&
    [dict get $before slew] == 0 && [dict get $before capacitance] == 0 &&
    [dict get $before fanout] == 0 && [dict get $before antennas] == 0 && ![llength $diode_pins]} {
  file copy -force $::env(STAGE_DB) $::env(OUT_DB)
  puts "eco: nothing to fix, the database is passed on unchanged"
  exit
}

# Cells as they stand, fillers aside
set block [ord::get_db_block]
set fill_masters {}
set cells_before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set fill_masters [$master getName] 1
    continue
  }
  dict set cells_before [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
}

# Repair
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin

# Diodes beside the listed block pins, just outside the block's keep-out
# on the pin's side, so that legalization finds them a row there
if {[llength $diode_pins]} {
  set diode_master [[ord::get_db] findMaster $::env(ECO_DIODE_CELL)]
  if {$diode_master eq "NULL"} {
    error "no diode cell $::env(ECO_DIODE_CELL)"
  }
  set dbu [$block getDbUnitsPerMicron]
  set keep_out [expr {round($::env(ECO_DIODE_KEEP_OUT) * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set count 0
  foreach entry $diode_pins {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL"} {
      error "no pin $inst_name/$pin_name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [string map {\\ {}} [$net getName]] ne $net_name} {
      error "$inst_name/$pin_name is not on net $net_name"
    }
    set pin_box [$iterm getBBox]
    set box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
      set y [expr {[$box yMin] - $keep_out - 2 * $row_height}]
    } else {
      set y [expr {[$box yMax] + $keep_out + $row_height}]
    }
    # Names go on from those of an earlier round
    while {[$block findInst "eco_diode_[incr count]"] ne "NULL"} {}
    set diode [odb::dbInst_create $block $diode_master "eco_diode_$count"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
  }
}

# Only the new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changes, and the nets they touch
set added {}
set resized {}
set moved {}
set touched {}
set cells_after {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set cells_after $name 1
  if {![dict exists $cells_before $name]} {
    lappend added "$name $master"
  } else {
    lassign [dict get $cells_before $name] old_master location orient
    if {$old_master ne $master} {
      lappend resized "$name $old_master $master"
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend moved $name
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed {}
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed "$name [lindex $entry 0]"
  }
}

# Wires of touched nets go, so that only they are routed again
set unwired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
global_route -end_incremental

set change_log [open [file join $eco_dir changes.txt] w]
foreach {kind entries} [list added $added removed $removed resized $resized moved $moved] {
  foreach entry $entries {
    puts $change_log "$kind $entry"
  }
}
foreach name [lsort [dict keys $touched]] {
  puts $change_log "rerouted $name"
}
close $change_log
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
  [llength $moved] moved; [dict size $touched] nets touched, $unwired of them unwired"

# Routing of the touched nets, then antennas
set drc_report [file join $eco_dir drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1
}

# Fill with the masters that the layout already used, and supplies
if {[dict size $fill_masters] > 0} {
  filler_placement [dict keys $fill_masters]
}
global_connect
check_placement -verbose

read_parasitics [file join $eco_dir after]
set after [eco_state]
eco_report after $after
report_checks -path_delay max -group_path_count 5 -digits 3 > [file join $eco_dir after_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 3 > [file join $eco_dir after_hold.rpt]

set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "eco: router violations $violations"
if {$violations > 0 || [dict get $after antennas] > 0} {
  error "the ECO left $violations router violations and [dict get $after antennas] antenna violations"
}
write_db $::env(OUT_DB)
