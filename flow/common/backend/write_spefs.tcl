# Parasitics of a routed block at each corner, for the hand-off

source [file join [file dirname [info script]] corner_parasitics.tcl]

read_db $::env(STAGE_DB)
write_corner_spefs $::env(OUT_DIR) $::env(CORNERS)
