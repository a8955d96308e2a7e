# Beam slice back end: clock tree, routing, GDS, routed views and sign-off

SLICE_ROUTE_FLOW := $(SLICE)/route_flow
SLICE_ROUTE_RESULTS = $(SLICE_ROUTE_FLOW)/results/$(PLATFORM)/dbf_slice/base
SLICE_ROUTE_REPORTS = $(SLICE_ROUTE_FLOW)/reports/$(PLATFORM)/dbf_slice/base
SLICE_ROUTE_LOGS = $(SLICE_ROUTE_FLOW)/logs/$(PLATFORM)/dbf_slice/base
SLICE_FINAL := $(SLICE)/final
SLICE_BACKEND_CONFIG := $(dir $(SLICE_CONFIG))backend/config.mk
SLICE_BACKEND_SETTINGS := $(SLICE_CONFIG) $(SLICE_BACKEND_CONFIG)
SLICE_BACKEND_VARS := $(SLICE_FLOW_VARS) DESIGN_DIR=$(abspath flow/slice)
slice_corner_libs = $(STD_LIB_$(1)) $(call sram_lib,$(SLICE_SRAM),$(SRAM_CORNER_$(1)))

# The back end runs on 6 threads. The setting is private so that a placement
# rebuilt on the way keeps its own count and its stamps.
SLICE_BACKEND_THREADS := 6
$(SLICE)/cts.odb $(SLICE)/grt.odb $(SLICE)/route.odb $(SLICE)/eco.odb $(SLICE_FINAL)/%: private PNR_THREADS = $(SLICE_BACKEND_THREADS)

# Timing of a saved stage at one corner, with the committed constraints.
# Extracted wires are scaled to the corner as sign-off scales them.
# $(call slice_stage_timing,STAGE_DB,PARASITICS,CORNER,REPORT)
define slice_stage_timing
STAGE_DB=$(1) PARASITICS=$(2) CORNER=$(3) SPEF_DIR=$(basename $(4))_spef SDC_FILE=$(abspath $(SLICE_SDC)) \
  LIB_FILES="$(call slice_corner_libs,$(3))" PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_RUN) flow/common/backend/report_stage.tcl > $(4) 2>&1
rm -rf $(basename $(4))_spef
sed -n '/^summary/,$$p' $(4) | sed 's/^/$(3): /'
endef

# Clock latency of the pin registers, the other free registers and the
# gated ones at one corner (flow/slice/backend/gated_latency.tcl)
# $(call slice_gated_latency,STAGE_DB,PARASITICS,CORNER,REPORT,LIMIT)
define slice_gated_latency
STAGE_DB=$(1) PARASITICS=$(2) CORNER=$(3) SPEF_DIR=$(basename $(4))_spef SDC_FILE=$(abspath $(SLICE_SDC)) \
  LIB_FILES="$(call slice_corner_libs,$(3))" PLATFORM_DIR=$(PLATFORM_DIR) OUT_FILE=$(4) GATED_LIMIT=$(5) \
  $(PNR_RUN) flow/slice/backend/gated_latency.tcl > $(basename $(4)).log 2>&1 || { grep "ERROR" $(basename $(4)).log; exit 1; }
rm -rf $(basename $(4))_spef
grep -v "^#" $(4)
endef

# The gated registers' mean clock latency may differ from the pin
# registers' by this much at the tree before the flow goes on
SLICE_GATED_LIMIT := 0.05

# Clock tree, then timing repair against the tree's mean arrival
$(SLICE)/cts.sum: $(SLICE)/place.odb FORCE
	$(call stamp,$(SLICE)/place.odb $(SLICE)/floorplan.sdc $(SLICE_SDC) $(SLICE_BACKEND_SETTINGS) flow/slice/backend/post_cts.tcl \
	  flow/common/backend/early_macro_clock.tcl flow/slice/backend/gated_latency.tcl,$(SLICE_BACKEND_THREADS) $(PNR_CTS_ARGS) $(SLICE_GATED_LIMIT))

$(SLICE)/cts.odb: $(SLICE)/cts.sum
	rm -rf $(SLICE_ROUTE_FLOW)
	mkdir -p $(SLICE_ROUTE_RESULTS)
	cp $(SLICE)/place.odb $(SLICE_ROUTE_RESULTS)/3_place.odb
	cp $(SLICE)/floorplan.sdc $(SLICE_ROUTE_RESULTS)/3_place.sdc
	$(call run_flow,$(SLICE_BACKEND_CONFIG),$(SLICE_ROUTE_FLOW),do-cts,$(SLICE_BACKEND_VARS))
	cp $(SLICE_ROUTE_RESULTS)/4_cts.odb $@
	cp $(SLICE_ROUTE_RESULTS)/4_cts.sdc $(SLICE)/cts.sdc
	$(call slice_stage_timing,$@,placement,slow,$(SLICE)/cts_timing_slow.txt)
	$(call slice_stage_timing,$@,placement,fast,$(SLICE)/cts_timing_fast.txt)
	$(call slice_gated_latency,$@,placement,slow,$(SLICE)/cts_gated_slow.txt,$(SLICE_GATED_LIMIT))
	$(call slice_gated_latency,$@,placement,fast,$(SLICE)/cts_gated_fast.txt,$(SLICE_GATED_LIMIT))

.PHONY: cts-slice
cts-slice: $(SLICE)/cts.odb

# Global route, with repair on its wires and antenna diodes. The router
# stops on overflow, so a finished stage has none.
$(SLICE)/grt.sum: $(SLICE)/cts.odb FORCE
	$(call stamp,$(SLICE)/cts.odb $(SLICE)/cts.sdc $(SLICE_BACKEND_SETTINGS) flow/slice/backend/pre_global_route.tcl,$(SLICE_BACKEND_THREADS))

$(SLICE)/grt.odb: $(SLICE)/grt.sum
	mkdir -p $(SLICE_ROUTE_RESULTS)
	cp $(SLICE)/cts.odb $(SLICE_ROUTE_RESULTS)/4_cts.odb
	cp $(SLICE)/cts.sdc $(SLICE_ROUTE_RESULTS)/4_cts.sdc
	$(call run_flow,$(SLICE_BACKEND_CONFIG),$(SLICE_ROUTE_FLOW),do-5_1_grt,$(SLICE_BACKEND_VARS))
	cp $(SLICE_ROUTE_RESULTS)/5_1_grt.odb $@
	cp $(SLICE_ROUTE_RESULTS)/5_1_grt.sdc $(SLICE)/grt.sdc
	cp $(SLICE_ROUTE_RESULTS)/route.guide $(SLICE)/grt.guide
	grep -i "overflow" $(SLICE_ROUTE_LOGS)/5_1_grt.log | tail -3
	$(call slice_stage_timing,$@,global_routing,slow,$(SLICE)/grt_timing_slow.txt)
	$(call slice_stage_timing,$@,global_routing,fast,$(SLICE)/grt_timing_fast.txt)

.PHONY: grt-slice
grt-slice: $(SLICE)/grt.odb

# Detailed route with antenna repair, then fill cells
$(SLICE)/route.sum: $(SLICE)/grt.odb FORCE
	$(call stamp,$(SLICE)/grt.odb $(SLICE)/grt.sdc $(SLICE_BACKEND_SETTINGS),$(SLICE_BACKEND_THREADS))

$(SLICE)/route.odb: $(SLICE)/route.sum
	mkdir -p $(SLICE_ROUTE_RESULTS)
	cp $(SLICE)/grt.odb $(SLICE_ROUTE_RESULTS)/5_1_grt.odb
	cp $(SLICE)/grt.sdc $(SLICE_ROUTE_RESULTS)/5_1_grt.sdc
	cp $(SLICE)/grt.guide $(SLICE_ROUTE_RESULTS)/route.guide
	$(call run_flow,$(SLICE_BACKEND_CONFIG),$(SLICE_ROUTE_FLOW),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(SLICE_BACKEND_VARS))
	cp $(SLICE_ROUTE_RESULTS)/5_route.odb $@
	cp $(SLICE_ROUTE_RESULTS)/5_route.sdc $(SLICE)/route.sdc
	cp $(SLICE_ROUTE_REPORTS)/5_route_drc.rpt $(SLICE)/route_drc.rpt
	echo "router violations: $$(grep -c '^violation type' $(SLICE)/route_drc.rpt || true)"

.PHONY: route-slice
route-slice: $(SLICE)/route.odb

# ECO on the routed slice. It aims past zero because sign-off wants margin,
# with parasitics scaled to each corner as sign-off scales them.
SLICE_ECO_SETUP_MARGIN := 0.08
SLICE_ECO_HOLD_MARGIN := 0.08

$(SLICE)/eco.sum: $(SLICE)/route.odb FORCE
	$(call stamp,$(SLICE)/route.odb $(SLICE_SDC) flow/slice/backend/pre_global_route.tcl \
	  flow/common/backend/eco.tcl flow/common/backend/corner_parasitics.tcl $(RCX_RULES) $(TECH_LEF),$(SLICE_BACKEND_THREADS) \
	  $(SLICE_ECO_SETUP_MARGIN) $(SLICE_ECO_HOLD_MARGIN) $(LAYOUT_DONT_USE) $(ROUTED_ECO_SCAN))

$(SLICE)/eco.odb: $(SLICE)/eco.sum
	$(call routed_eco,$(SLICE)/route.odb,$@,$(SLICE)/eco,$(SLICE_SDC),$(call slice_corner_libs,slow),\
	  $(call slice_corner_libs,fast),flow/slice/backend/pre_global_route.tcl,$(SLICE_ECO_SETUP_MARGIN),$(SLICE_ECO_HOLD_MARGIN))

.PHONY: eco-slice
eco-slice: $(SLICE)/eco.odb

# Finish from the ECO's database: final database, DEF, netlist, parasitics
# and the merged GDS
$(SLICE)/final.sum: $(SLICE)/eco.odb FORCE
	$(call stamp,$(SLICE)/eco.odb $(SLICE)/route.sdc $(SLICE_BACKEND_SETTINGS) flow/common/backend/pre_final_report.tcl \
	  flow/common/backend/corner_parasitics.tcl $(RCX_RULES) $(TECH_LEF),$(SLICE_BACKEND_THREADS))

$(SLICE_FINAL)/dbf_slice.odb $(SLICE_FINAL)/dbf_slice.def $(SLICE_FINAL)/dbf_slice.gds $(SLICE_FINAL)/dbf_slice.v &: $(SLICE)/final.sum
	mkdir -p $(SLICE_ROUTE_RESULTS) $(SLICE_FINAL)
	cp $(SLICE)/eco.odb $(SLICE_ROUTE_RESULTS)/5_route.odb
	cp $(SLICE)/route.sdc $(SLICE_ROUTE_RESULTS)/5_route.sdc
	$(call run_flow,$(SLICE_BACKEND_CONFIG),$(SLICE_ROUTE_FLOW),do-finish,$(SLICE_BACKEND_VARS))
	$(call run_flow,$(SLICE_BACKEND_CONFIG),$(SLICE_ROUTE_FLOW),do-gds,$(SLICE_BACKEND_VARS))
	for kind in odb def v gds spef sdc; do cp $(SLICE_ROUTE_RESULTS)/6_final.$$kind $(SLICE_FINAL)/dbf_slice.$$kind; done
	$(call slice_stage_timing,$(SLICE_FINAL)/dbf_slice.odb,extracted,slow,$(SLICE_FINAL)/timing_slow.txt)
	$(call slice_stage_timing,$(SLICE_FINAL)/dbf_slice.odb,extracted,typ,$(SLICE_FINAL)/timing_typ.txt)
	$(call slice_stage_timing,$(SLICE_FINAL)/dbf_slice.odb,extracted,fast,$(SLICE_FINAL)/timing_fast.txt)

$(SLICE_FINAL)/routed.png: $(SLICE_FINAL)/dbf_slice.def
	STAGE_DEF=$< OUT_PNG=$@ LEF_FILES="$(TECH_LEF) $(STD_LEF) $(call sram_lef,$(SLICE_SRAM))" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/picture.tcl > $(SLICE_FINAL)/picture.log 2>&1

# Worst setup and hold slack of the paths from the slice's inputs and to its
# outputs, at the slow and fast corners: what its views carry to the top
$(SLICE_FINAL)/boundary_%.txt: $(SLICE_FINAL)/dbf_slice.odb flow/common/backend/boundary_slack.tcl \
  flow/common/backend/corner_parasitics.tcl
	STAGE_DB=$(SLICE_FINAL)/dbf_slice.odb SDC_FILE=$(abspath $(SLICE_SDC)) LIB_FILES="$(call slice_corner_libs,$*)" \
	  CORNER=$* SPEF_DIR=$(SLICE_FINAL)/boundary_$*_spef PLATFORM_DIR=$(PLATFORM_DIR) OUT_FILE=$@ \
	  $(PNR_RUN) flow/common/backend/boundary_slack.tcl > $(SLICE_FINAL)/boundary_$*.log 2>&1
	rm -rf $(SLICE_FINAL)/boundary_$*_spef

# The same latency split on the final database's extracted wires
$(SLICE_FINAL)/gated_%.txt: $(SLICE_FINAL)/dbf_slice.odb flow/slice/backend/gated_latency.tcl \
  flow/common/backend/corner_parasitics.tcl
	$(call slice_gated_latency,$(SLICE_FINAL)/dbf_slice.odb,extracted,$*,$@,)

.PHONY: final-slice
final-slice: $(SLICE_FINAL)/dbf_slice.def $(SLICE_FINAL)/routed.png $(SLICE_FINAL)/boundary_slow.txt $(SLICE_FINAL)/boundary_fast.txt \
  $(SLICE_FINAL)/gated_slow.txt $(SLICE_FINAL)/gated_fast.txt

# Routed views for the top: the abstract and one timing view per corner, each
# corner in a session of its own. They go into the folder and under the names
# that the top reads, over the placed views, which are made first so that a
# later placed build cannot come after them.
$(SLICE)/views.sum: $(SLICE_FINAL)/dbf_slice.odb $(SLICE)/abstract/dbf_slice.sdc FORCE
	$(call stamp,$(SLICE_FINAL)/dbf_slice.odb $(SLICE)/abstract/dbf_slice.sdc flow/common/write_abstract.tcl \
	  flow/common/backend/write_routed_view.tcl flow/common/backend/corner_parasitics.tcl $(RCX_RULES) $(TECH_LEF) \
	  flow/common/check_pin_antennas.py,$(SLICE_BACKEND_THREADS))

# The abstract must state the gate and diffusion area behind each pin, by
# which the top's antenna repair judges its nets into the slice
slice_pin_antennas = $(PYTHON) flow/common/check_pin_antennas.py $(1) --def $(SLICE_FINAL)/dbf_slice.def \
  --cell-lef $(STD_LEF) $(call sram_lef,$(SLICE_SRAM))

$(SLICE_FINAL)/dbf_slice.lef: $(SLICE)/views.sum
	STAGE_DB=$(SLICE_FINAL)/dbf_slice.odb OUT_LEF=$@ $(PNR_RUN) flow/common/write_abstract.tcl > $(SLICE_FINAL)/lef.log 2>&1
	$(call slice_pin_antennas,$@) > $(SLICE_FINAL)/pin_antennas.txt || { cat $(SLICE_FINAL)/pin_antennas.txt; exit 1; }
	cat $(SLICE_FINAL)/pin_antennas.txt

$(SLICE_FINAL)/dbf_slice_%.lib: $(SLICE)/views.sum
	STAGE_DB=$(SLICE_FINAL)/dbf_slice.odb SDC_FILE=$(SLICE)/abstract/dbf_slice.sdc LIB_FILES="$(call slice_corner_libs,$*)" \
	  CORNER=$* SPEF_DIR=$(SLICE_FINAL)/view_$*_spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_NAME=dbf_slice_$* OUT_LIB=$@ $(PNR_RUN) flow/common/backend/write_routed_view.tcl > $(SLICE_FINAL)/view_$*.log 2>&1
	rm -rf $(SLICE_FINAL)/view_$*_spef

SLICE_ROUTED_VIEWS := $(SLICE_FINAL)/dbf_slice.lef $(foreach corner,slow typ fast,$(SLICE_FINAL)/dbf_slice_$(corner).lib)

# Each view must carry its own corner's delays
slice_view_check = $(PYTHON) flow/common/check_views.py --slow $(1) --typ $(2) --fast $(3)

$(SLICE)/abstract/routed.done: $(SLICE_ROUTED_VIEWS) $(SLICE)/abstract/dbf_slice.lef \
  $(foreach corner,slow typ fast,$(SLICE)/abstract/dbf_slice_$(corner).lib)
	$(call slice_view_check,$(SLICE_FINAL)/dbf_slice_slow.lib,$(SLICE_FINAL)/dbf_slice_typ.lib,$(SLICE_FINAL)/dbf_slice_fast.lib)
	cp $(SLICE_ROUTED_VIEWS) $(SLICE)/abstract/
	touch $@

# The pin antenna check must fail on the abstract with its figures taken out
.PHONY: pin-antennas-selftest
pin-antennas-selftest: $(SLICE_FINAL)/dbf_slice.lef
	grep -v "ANTENNAGATEAREA\|ANTENNADIFFAREA" $< > $(SLICE_FINAL)/pin_antennas_selftest.lef
	if $(call slice_pin_antennas,$(SLICE_FINAL)/pin_antennas_selftest.lef) > $(SLICE_FINAL)/pin_antennas_selftest.txt; then \
	  echo "pin antenna check passed an abstract without figures"; exit 1; fi
	grep "^FAIL" $(SLICE_FINAL)/pin_antennas_selftest.txt

# The view check must fail when the slow view stands for the fast one
.PHONY: views-check-selftest
views-check-selftest: $(SLICE_ROUTED_VIEWS)
	if $(call slice_view_check,$(SLICE_FINAL)/dbf_slice_slow.lib,$(SLICE_FINAL)/dbf_slice_typ.lib,$(SLICE_FINAL)/dbf_slice_slow.lib) \
	  > $(SLICE_FINAL)/views_selftest.txt; then echo "view check passed a slow fast view"; exit 1; fi
	grep -m1 "^FAIL" $(SLICE_FINAL)/views_selftest.txt

.PHONY: slice-routed-views
slice-routed-views: $(SLICE)/abstract/routed.done

# Full sign-off of the routed slice at each speed grade
.PHONY: signoff-slice signoff-slice-150
signoff-slice: $(SLICE_FINAL)/dbf_slice.def $(SLICE_FINAL)/dbf_slice.gds $(SLICE_SIGNOFF_INPUTS)
	signoff run signoff/$(SLICE_SIGNOFF).toml --out $(BUILD)/signoff/$(SLICE_SIGNOFF)

signoff-slice-150: $(SLICE_FINAL)/dbf_slice.def $(SLICE_FINAL)/dbf_slice.gds
	signoff run signoff/dbf_slice_150.toml --out $(BUILD)/signoff/dbf_slice_150
