# dbf_slice layout settings of E8, the eight-element derivative

export DESIGN_NAME = dbf_slice
export DESIGN_NICKNAME = dbf_slice
export PLATFORM = ihp-sg13g2

# The six-element slice's scripts find every object by query and serve E8
# as they are. Paths count from the project's root, where make runs.
export DESIGN_DIR = $(abspath flow/slice)
export COMMON_DIR = $(abspath flow/common)
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Constraints, given by the Makefile. The scan controls stay free here, so
# that repair sees the shift paths too.
export SDC_FILE = $(SLICE_SDC)
export SCAN_PORTS_FREE = 1

# Corners: setup at slow, hold at fast
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Floorplan
# Width from the two SRAMs side by side, height from the synthesized area
# at 53% starting utilization (floorplan.py)
include $(SLICE_GEN)/floorplan.mk
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/layers.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/post_floorplan.tcl
# The SRAMs as in the six-element slice, then regions that hold each unit
# where the data flow wants it during global placement (unit_regions.tcl).
# Left to itself the placer spread E8's interpolators over the whole band.
export MACRO_PLACEMENT_TCL = $(abspath flow/e8/slice/macro_place.tcl)
export TAPCELL_TCL = $(DESIGN_DIR)/tapcell.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export FLOORPLAN_GEN = $(SLICE_GEN)
export SCAN_CHAINS = clk_bm 2
export SLICE_PIN_EDGE = bottom
export SLICE_CLOCK_CORNER = bottom_right
export MACRO_PLACE_HALO = 20 20

# Placement
export REMOVE_ABC_BUFFERS = 1
export PLACE_DENSITY = 0.62
export GPL_KEEP_OVERFLOW = 0
# Unit regions off before scan stitching, repair and the clock tree
export POST_GLOBAL_PLACE_TCL = $(abspath flow/e8/slice/post_global_place.tcl)
export POST_RESIZE_TCL = $(COMMON_DIR)/ties.tcl
export TNS_END_PERCENT = 100

# Clock tree: IHP's fanout limit of 8 binds the leaves and the root
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.1

# Routing, signals on Metal2 to Metal5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
