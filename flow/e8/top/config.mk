# tutsan_dbf layout settings of E8, the eight-element derivative

export DESIGN_NAME = tutsan_dbf
export DESIGN_NICKNAME = tutsan_dbf
export PLATFORM = ihp-sg13g2

# The six-element top's scripts find every object by query and serve E8 as
# they are. Paths count from the project's root, where make runs.
export DESIGN_DIR = $(abspath flow/top)
export COMMON_DIR = $(abspath flow/common)
DELAY_SRAM = RM_IHPSG13_2P_256x16_c2_bm_bist
TABLE_SRAM = RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Netlist, constraints and the slice's views, given by the Makefile. The
# scan controls stay free here, so that repair sees the shift paths too.
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export SCAN_PORTS_FREE = 1

# Corners: setup at slow and hold at fast, the slices by their timing views
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(DELAY_SRAM).lef $(SRAM_DIR)/lef/$(TABLE_SRAM).lef $(SLICE_LEF)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(DELAY_SRAM)_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(TABLE_SRAM)_slow_1p08V_125C.lib $(SLICE_LIB_slow)
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(DELAY_SRAM)_fast_1p32V_m55C.lib \
  $(SRAM_DIR)/lib/$(TABLE_SRAM)_fast_1p32V_m55C.lib $(SLICE_LIB_fast)
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(DELAY_SRAM)_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/$(TABLE_SRAM)_typ_1p20V_25C.lib $(SLICE_LIB_typ)

# Floorplan
# Four delay SRAMs a row. Each row has one east of the gap under the slice
# channel: in the north row behind the table SRAM, in the south row at the
# gap.
export ROW_SRAMS = 4
export EAST_SRAMS = 1 1
include $(TOP_GEN)/floorplan.mk
export FLOORPLAN_GEN = $(TOP_GEN)
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/layers.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/post_floorplan.tcl
# The macros as in the six-element top, then a region along each delay
# SRAM's read pins for its beam registers during global placement
# (beam_regions.tcl)
export MACRO_PLACEMENT_TCL = $(abspath flow/e8/top/macro_place.tcl)
export TAPCELL_TCL = $(DESIGN_DIR)/tapcell.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
# Keep-out round every slice and SRAM, drawn by macro_place.tcl. The kit's
# 40 um would take a third of the band.
export MACRO_PLACE_HALO = 10 10

# Scan: two chains in clk_smp, one in clk_lnk and one in clk_apb, on the
# ports after the slices' eight
export SCAN_CHAINS = clk_smp 2 clk_lnk 1 clk_apb 1
export SCAN_PORT_OFFSET = 8

# Placement. Timing drives the placer so that the sample registers stay at
# their SRAM's read port. The scan_en tree is built after it.
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
# It keeps none of the buffers of its trial repairs: with slack in hand they
# added some 2,600 cells (release 1.0); the setup repair after placement
# buffers only what misses.
export GPL_KEEP_OVERFLOW = 0
# Beam register regions off before scan stitching and repair
export POST_GLOBAL_PLACE_TCL = $(abspath flow/e8/top/post_global_place.tcl)
export POST_RESIZE_TCL = $(DESIGN_DIR)/post_resize.tcl
export TNS_END_PERCENT = 100

# Clock tree. IHP's fanout limit of 8 binds the leaves. The tree builder
# delays the top's registers to the slice registers behind the slice pins,
# whose latency the tree stage's copies of the slice views carry. Its cells
# are of drive 4 and more: the buf_1 and inv_1 chains that it picks as delay
# otherwise scale less from the fast to the slow corner than the slice's
# tree of strong inverters, and the balance moved by 0.1 ns between corners.
# The skew bound (0.1 ns) is tighter than the builder reaches; the routed
# tree is trimmed after routing. Its option belongs to the tool and comes in
# as CTS_TOOL_ARGS (tools/).
export CTS_SKEW_BOUND = 0.1
export CTS_ARGS = -sink_clustering_size 8 $(CTS_TOOL_ARGS) -buf_list "sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16"
export HOLD_SLACK_MARGIN = 0.1

# Routing, signals on Metal2 to Metal5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
