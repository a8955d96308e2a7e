# Timing of a saved stage at one corner, clocks propagated

source [file join [file dirname [file dirname [file dirname [info script]]]] common slack_summary.tcl]
source [file join [file dirname [info script]] corner_rc.tcl]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_cut_resistance $::env(TECH_LEF)

# Wires scaled to the corner as sign-off scales them
switch $::env(PARASITICS) {
  placement - global_routing {
    set_corner_rc $::env(CORNER)
    estimate_parasitics -$::env(PARASITICS)
  }
  extracted {
    set spefs [write_corner_spefs $::env(SPEF_DIR) $::env(CORNER)]
    read_spef [dict get $spefs $::env(CORNER)]
  }
  default {
    error "unknown parasitics $::env(PARASITICS)"
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

report_slack_summary
