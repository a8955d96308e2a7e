# Timing view of a placed block at one corner, in a session of its own so
# that no other corner's delays leak into it

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name $::env(VIEW_NAME) $::env(OUT_LIB)
