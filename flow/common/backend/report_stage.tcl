# Timing of a saved stage at one corner, with the tree's clocks propagated

source [file join [file dirname [info script]] .. slack_summary.tcl]
source [file join [file dirname [info script]] corner_parasitics.tcl]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    set spefs [write_corner_spefs $::env(SPEF_DIR) $::env(CORNER)]
    read_spef [dict get $spefs $::env(CORNER)]
  }
  default {
    error "unknown parasitics $::env(PARASITICS)"
  }
}

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 3
report_design_area

report_slack_summary
