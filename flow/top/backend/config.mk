# tutsan_dbf settings from the clock tree to the GDS, on top of the placement's

include $(DESIGN_DIR)/config.mk
BACKEND_DIR = $(DESIGN_DIR)/backend

# Clock tree
# The tree stage reads copies of the slice views whose clk_bm latency is
# that of the slice registers on the boundary paths (tree_view.py), so the
# builder takes each slice clock pin as a sink that late and delays the rest
# of clk_smp to match it. CTS_ARGS of the placement settings gives the
# cluster size of 8 that the fanout limit needs, the skew bound and the
# cells.
export SKIP_CTS_REPAIR_TIMING = 1
# The hook delays the slice clock pins, one buffer a step, until the
# boundary pairs' midpoint at the slow corner is 0.1 ns early or earlier,
# as in E8: the builder had landed the pairs at +0.012 to +0.250 ns, and the
# leaf trims, which advance a late leaf by a stage at most, left them at up
# to +0.322 ns against the rule's 0.15 ns.
export POST_CTS_TCL = $(BACKEND_DIR)/post_cts.tcl
export SLICE_CLOCK_DELAY_CELL = sg13g2_buf_4
export SLICE_CLOCK_DELAY_FROM = -0.1
export SLICE_CLOCK_DELAY_MAX = 2
# The SRAM clock pins move up the tree by this much of clock arrival at the
# slow corner once the tree stands, to a net whose driver is within the
# reach of the pin (flow/top/backend/macro_clock_reach.tcl)
export MACRO_CLOCK_ADVANCE = 0.5
export MACRO_CLOCK_REACH = 300

# Global route: the layer reserves. Antenna repair reads the slice pins'
# figures from the slice's abstract.
export PRE_GLOBAL_ROUTE_TCL = $(BACKEND_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BACKEND_DIR)/post_global_route.tcl

# Repair on global routes keeps a fifth of each load limit and a tenth of
# each slew limit in hand for what extraction adds: with a tenth, nets that
# run round the table SRAM ended up 7% over the 300 fF limit at sign-off's
# maximum RC, which is 1.12 times the nominal capacitance.
export CAP_MARGIN = 20
export SLEW_MARGIN = 10

# Final report: its extraction takes the technology LEF's via resistance
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/../common/backend/pre_final_report.tcl

# Detailed route and fill
# Decap cells next to some cells break M1.b, so the gaps get fill cells only
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# GDS: the kit's SRAMs and the routed slice
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(DELAY_SRAM).gds $(SRAM_DIR)/gds/$(TABLE_SRAM).gds $(SLICE_GDS)
