# Timing repair behind the clock trees, after the SRAM clock move and the
# slice clock delay

# The port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again with the trees in place
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The SRAMs' clock pins move up the tree, MACRO_CLOCK_ADVANCE earlier at
# the slow corner: their read paths are the top's slowest, their inputs
# have some 5 ns of setup slack, and hold on those inputs took some 320
# delay cells (runs/baseline_1_0.rst)
source $::env(COMMON_DIR)/backend/early_macro_clock.tcl
source $::env(DESIGN_DIR)/backend/macro_clock_reach.tcl
near_macro_clocks {RM_IHPSG13_2P_* A_CLK RM_IHPSG13_2P_* B_CLK RM_IHPSG13_1P_* A_CLK} $::env(MACRO_CLOCK_ADVANCE) \
  $::env(MACRO_CLOCK_REACH)

# Slice clock pins delayed until the boundary pairs start early
source $::env(DESIGN_DIR)/backend/slice_clock_delay.tcl

# Setup at the slow corner and hold at both
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
