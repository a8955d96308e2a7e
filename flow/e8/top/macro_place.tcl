# Slices and spine SRAMs as in the six-element top, then the beam register regions

source $::env(DESIGN_DIR)/macro_place.tcl
source [file join [file dirname [info script]] beam_regions.tcl]
