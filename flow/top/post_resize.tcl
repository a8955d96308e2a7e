# Shared ties, then setup repair once the placement's wires are known, ahead
# of the detailed placement. Hold waits for the clock tree.

source $::env(COMMON_DIR)/ties.tcl

repair_timing -setup -skip_last_gasp
