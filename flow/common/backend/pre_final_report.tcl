# Before the layout flow's final report extracts the routed database: the
# technology LEF's via resistance, as in every other extraction of the flow
# (corner_parasitics.tcl)

source [file join [file dirname [info script]] corner_parasitics.tcl]
set_cut_resistance $::env(TECH_LEF)
