# Load, slew and setup repair after the last reroute

# The reroutes that clear congestion come after the flow's own repair and
# can send a net round the table SRAM, which blocks Metal1 to Metal4 across
# the east half of the band. One more round catches those nets.
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
