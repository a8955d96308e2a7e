# Timing repair behind the clock tree

# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again with the tree in place
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The coefficient SRAMs' clock pins move up the tree, MACRO_CLOCK_ADVANCE
# earlier at the slow corner: their inputs have over 4 ns of setup slack,
# their read into u_ctrl.cfg_rdata was the slice's slowest path, and hold
# on their inputs took some 270 delay cells (runs/baseline_1_0.rst)
source $::env(COMMON_DIR)/backend/early_macro_clock.tcl
early_macro_clocks {RM_IHPSG13_* A_CLK} $::env(MACRO_CLOCK_ADVANCE)
estimate_parasitics -placement

# Setup at the slow corner and hold at both
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
