# dbf_slice settings of E8 from the clock tree to the GDS, on top of the placement's

include $(abspath flow/e8/slice/config.mk)
BACKEND_DIR = $(DESIGN_DIR)/backend

export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# Clock tree
# CTS_ARGS replaces the single settings, so the fanout and distance limits are
# given again as flags. Skew is bounded (0.1 ns) so that every leaf sees about
# the same latency, because the top balances its boundary registers to it;
# the bound's option belongs to the tool and comes in as CTS_TOOL_ARGS
# (tools/).
export CTS_SKEW_BOUND = 0.1
# Its cells are buffers and inverters of drive 4 and more, also behind each
# clock gate, whose own drive is 1: weak and strong clock cells scale
# differently between the corners, and the top's boundary balance would move.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  $(CTS_TOOL_ARGS) -buf_list "sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16"

# Port budgets count from the tree's mean arrival, so timing is repaired in
# our own hook once the constraints have been read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BACKEND_DIR)/post_cts.tcl
# The SRAM clock pins move up the tree by this much of clock arrival at the
# slow corner once the tree stands (flow/common/backend/early_macro_clock.tcl).
# E8's slice registers span 0.2 ns at the slow corner, and with the six-element
# 0.5 ns the SRAM pins landed 0.57 ns early, so the beam clock's pins spanned
# 0.74 ns, over the 0.7 ns that the skew across the slices may take.
export MACRO_CLOCK_ADVANCE = 0.35

# Repair aims past zero at the tree and at global route, because setup reads
# about 0.2 ns worse on extracted wires at sign-off's slow-corner capacitance
# than on the global routes
export SETUP_SLACK_MARGIN = 0.2

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(BACKEND_DIR)/pre_global_route.tcl

# Final report: its extraction takes the technology LEF's via resistance
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/../common/backend/pre_final_report.tcl

# Detailed route and fill
# Decap cells next to some cells break M1.b, so the gaps get fill cells only
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
