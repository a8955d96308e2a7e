# Timing repair behind the clock trees as in the six-element top, with the
# slice clock delay between the SRAM clock move and the repair

# The tree builder aims the top's boundary registers at the slice registers
# on their paths, but lands them 0.1 to 0.2 ns off that aim, late in some
# builds and early in others. The leaf trims after routing delay a leaf
# easily and can move one earlier only by a stage, so the pairs are set
# early here: while their midpoint at the slow corner is later than
# SLICE_CLOCK_DELAY_FROM, every slice clock pin gets one more
# SLICE_CLOCK_DELAY_CELL behind its stop gate, up to SLICE_CLOCK_DELAY_MAX.
# The SRAM clock move comes first, because it loads the upper nets of the
# tree and moved some boundary leaves 0.15 ns later.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock pins up the tree, as in the six-element top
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
