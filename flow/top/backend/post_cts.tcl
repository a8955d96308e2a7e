# Slice clock delay, then timing repair behind the clock trees

# The tree lands the top's registers up to 0.15 ns after the slices' latest
# leaves at the slow corner, which is the limit of the boundary check. A
# buffer in front of each slice clock pin moves the slices' leaves about
# 0.13 ns later (0.05 ns at the fast corner), which centres the boundary
# registers on them.
foreach beam {0 1 2 3} {
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins u_slice$beam/clk_bm] \
    -buffer_name slice_clock_delay_$beam -net_name slice_clock_$beam
}
set_dont_touch [get_cells slice_clock_delay_*]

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
