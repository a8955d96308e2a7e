# Slow-corner timing of a saved stage, with placement parasitics

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "worst slack"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "wns"
report_wns -digits 3
puts "tns"
report_tns -digits 3
