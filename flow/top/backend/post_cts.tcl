# Timing repair behind the clock trees

# The port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again with the trees in place
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup at the slow corner and hold at both. The SRAM inputs need up to 1 ns
# of hold at the slow corner, which only delay cells give.
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
