# Timing view of a routed block at one corner, from extracted wires, in a
# session of its own so that no other corner's delays leak into it

source [file join [file dirname [info script]] corner_parasitics.tcl]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set spefs [write_corner_spefs $::env(SPEF_DIR) $::env(CORNER)]
read_spef [dict get $spefs $::env(CORNER)]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME) $::env(OUT_LIB)
