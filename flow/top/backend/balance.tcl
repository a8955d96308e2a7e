# Clock balance of the routed top against the slice registers on the
# boundary paths, on extracted wires at both corners: one round a session

# The make runs four rounds, each on the routed and extracted result of the
# one before. The first three may add a buffer to a leaf, whose new net reads
# only an estimated wire (set_load) while the round judges it; the last only
# resizes, which the wires follow exactly. A set_load outlives the round and
# stands in for the extracted wire (set_load 0 took a routed trim net's wire
# away), so each round reads its database afresh in a session of its own.

source [file join [file dirname [info script]] corner_rc.tcl]

set corners {slow fast}
set work $::env(BALANCE_DIR)

# Libraries and layout
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_cut_resistance $::env(TECH_LEF)
source $::env(ROUTING_TCL)

proc read_parasitics {folder} {
  set spefs [write_corner_spefs $folder $::corners]
  foreach corner $::corners {
    read_spef -corner $corner [dict get $spefs $corner]
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set pass $::env(BALANCE_PASS)
if {$pass ni {1 2 3 4}} {
  error "BALANCE_PASS must be 1 to 4, not $pass"
}
read_parasitics [file join $work pass$pass]

# Cells as they stand, fillers aside
set fill_masters {}
set cells_before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set fill_masters [$master getName] 1
    continue
  }
  dict set cells_before [$inst getName] [list [$master getName] [$inst getLocation]]
}

# Trims, judged on the extracted wires of the routed tree
remove_fillers
global_route -start_incremental
set ::balance_insert [expr {$pass < 4}]
source [file join [file dirname [info script]] balance_leaves.tcl]

# Only new and resized cells move in legalization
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

# New, resized and moved cells' nets lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets whose loads a move to an earlier stage changed
foreach name $::balance_rewired {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::info FLW 974 "round $pass: [dict size $touched] nets routed again"

set drc_report [file join $work drc$pass.rpt]
detailed_route -output_drc $drc_report -verbose 1
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1
}
filler_placement [dict keys $fill_masters]
global_connect
check_placement -verbose

set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
if {$violations > 0} {
  error "round $pass of the clock balance left $violations router violations"
}
write_db $::env(OUT_DB)
