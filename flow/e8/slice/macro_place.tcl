# Coefficient SRAMs as in the six-element slice, then the units' regions

source $::env(DESIGN_DIR)/macro_place.tcl
source [file join [file dirname [info script]] unit_regions.tcl]
