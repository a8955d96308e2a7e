# tutsan_dbf back end: clock trees, routing, GDS and sign-off

TOP_ROUTE_FLOW := $(TOP)/route_flow
TOP_ROUTE_RESULTS = $(TOP_ROUTE_FLOW)/results/$(PLATFORM)/tutsan_dbf/base
TOP_ROUTE_REPORTS = $(TOP_ROUTE_FLOW)/reports/$(PLATFORM)/tutsan_dbf/base
TOP_ROUTE_LOGS = $(TOP_ROUTE_FLOW)/logs/$(PLATFORM)/tutsan_dbf/base
TOP_FINAL := $(TOP)/final
TOP_BACKEND_CONFIG := flow/top/backend/config.mk
TOP_BACKEND_SETTINGS := $(TOP_CONFIG) $(TOP_BACKEND_CONFIG)
TOP_SLICE_VIEWS := $(SLICE_LEF) $(foreach corner,slow typ fast,$(call slice_lib,$(corner)))
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# The routed slice's GDS is merged when it exists. It is no prerequisite,
# because its rule would rebuild the slice.
SLICE_GDS_FILE := $(SLICE)/final/dbf_slice.gds
TOP_BACKEND_VARS := $(TOP_FLOW_VARS) DESIGN_DIR=$(abspath flow/top) \
  SLICE_GDS=$(abspath $(wildcard $(SLICE_GDS_FILE)))

# Timing of a saved stage at one corner with the committed constraints
# $(call top_stage_timing,STAGE_DB,PARASITICS,CORNER,REPORT)
define top_stage_timing
STAGE_DB=$(1) PARASITICS=$(2) SDC_FILE=$(abspath $(TOP_SDC)) LIB_FILES="$(call top_libs,$(3))" \
  PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(RCX_RULES) \
  $(PNR_RUN) flow/top/backend/stage_timing.tcl > $(4) 2>&1
sed -n '/^summary/,$$p' $(4) | sed 's/^/$(3): /'
endef

# Insertion delay and skew of each clock at one corner; fails over a limit
# $(call top_clock_report,STAGE_DB,PARASITICS,CORNER,REPORT)
define top_clock_report
STAGE_DB=$(1) PARASITICS=$(2) SDC_FILE=$(abspath $(TOP_SDC)) LIB_FILES="$(call top_libs,$(3))" \
  SLICE_LIB=$(call slice_lib,$(3)) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(RCX_RULES) \
  $(PNR_RUN) flow/top/backend/clock_report.tcl > $(4) 2>&1 || { grep "^FAIL\|ERROR" $(4); exit 1; }
grep "insertion\|skew" $(4) | sed 's/^/$(3): /'
endef

# Boundary registers against the slices' leaves at one corner; fails over
# 0.15 ns
# $(call top_boundary_check,STAGE_DB,CORNER,REPORT)
define top_boundary_check
STAGE_DB=$(1) SDC_FILE=$(abspath $(TOP_SDC)) LIB_FILES="$(call top_libs,$(2))" SLICE_LIB=$(call slice_lib,$(2)) \
  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) flow/top/boundary_latency.tcl > $(3) 2>&1 || { grep "ERROR\|^u_slice" $(3); exit 1; }
grep "^u_slice\|difference" $(3) | sed 's/^/$(2): /'
endef

# Clock trees, then timing repair against the trees' mean arrival. The
# boundary registers must land within 0.15 ns of the slices' leaves.
$(TOP)/cts.sum: $(TOP)/place.odb FORCE
	$(call stamp,$(TOP)/place.odb $(TOP_SDC) $(TOP_SLICE_VIEWS) $(TOP_BACKEND_SETTINGS) \
	  flow/top/backend/post_cts.tcl flow/top/backend/clock_report.tcl flow/top/boundary_latency.tcl flow/top/slice_latency.tcl,$(PNR_THREADS))

$(TOP)/cts.odb: $(TOP)/cts.sum
	rm -rf $(TOP_ROUTE_FLOW)
	mkdir -p $(TOP_ROUTE_RESULTS)
	cp $(TOP)/place.odb $(TOP_ROUTE_RESULTS)/3_place.odb
	cp $(TOP_SDC) $(TOP_ROUTE_RESULTS)/3_place.sdc
	$(call run_flow,$(TOP_BACKEND_CONFIG),$(TOP_ROUTE_FLOW),do-cts,$(TOP_BACKEND_VARS))
	cp $(TOP_ROUTE_RESULTS)/4_cts.odb $@
	cp $(TOP_ROUTE_RESULTS)/4_cts.sdc $(TOP)/cts.sdc
	$(call top_stage_timing,$@,placement,slow,$(TOP)/cts_timing_slow.txt)
	$(call top_stage_timing,$@,placement,fast,$(TOP)/cts_timing_fast.txt)
	$(call top_boundary_check,$@,slow,$(TOP)/cts_boundary_slow.txt)
	$(call top_boundary_check,$@,fast,$(TOP)/cts_boundary_fast.txt)
	$(call top_clock_report,$@,placement,slow,$(TOP)/cts_clocks_slow.txt)
	$(call top_clock_report,$@,placement,fast,$(TOP)/cts_clocks_fast.txt)

.PHONY: cts-top
cts-top: $(TOP)/cts.odb

# Global route, with diodes at the slice pins and repair on its wires. The
# router stops on overflow, so a finished stage has none.
$(TOP)/grt.sum: $(TOP)/cts.odb FORCE
	$(call stamp,$(TOP)/cts.odb $(TOP)/cts.sdc $(TOP_BACKEND_SETTINGS) flow/top/backend/pre_global_route.tcl \
	  flow/top/backend/post_global_route.tcl,$(PNR_THREADS))

$(TOP)/grt.odb: $(TOP)/grt.sum
	mkdir -p $(TOP_ROUTE_RESULTS)
	cp $(TOP)/cts.odb $(TOP_ROUTE_RESULTS)/4_cts.odb
	cp $(TOP)/cts.sdc $(TOP_ROUTE_RESULTS)/4_cts.sdc
	$(call run_flow,$(TOP_BACKEND_CONFIG),$(TOP_ROUTE_FLOW),do-5_1_grt,$(TOP_BACKEND_VARS))
	cp $(TOP_ROUTE_RESULTS)/5_1_grt.odb $@
	cp $(TOP_ROUTE_RESULTS)/5_1_grt.sdc $(TOP)/grt.sdc
	cp $(TOP_ROUTE_RESULTS)/route.guide $(TOP)/grt.guide
	grep -i "overflow" $(TOP_ROUTE_LOGS)/5_1_grt.log | tail -3
	$(call top_stage_timing,$@,global_routing,slow,$(TOP)/grt_timing_slow.txt)
	$(call top_stage_timing,$@,global_routing,fast,$(TOP)/grt_timing_fast.txt)

.PHONY: grt-top
grt-top: $(TOP)/grt.odb

# Detailed route, then fill cells
$(TOP)/route.sum: $(TOP)/grt.odb FORCE
	$(call stamp,$(TOP)/grt.odb $(TOP)/grt.sdc $(TOP_BACKEND_SETTINGS),$(PNR_THREADS))

$(TOP)/route.odb: $(TOP)/route.sum
	mkdir -p $(TOP_ROUTE_RESULTS)
	cp $(TOP)/grt.odb $(TOP_ROUTE_RESULTS)/5_1_grt.odb
	cp $(TOP)/grt.sdc $(TOP_ROUTE_RESULTS)/5_1_grt.sdc
	cp $(TOP)/grt.guide $(TOP_ROUTE_RESULTS)/route.guide
	$(call run_flow,$(TOP_BACKEND_CONFIG),$(TOP_ROUTE_FLOW),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TOP_BACKEND_VARS))
	cp $(TOP_ROUTE_RESULTS)/5_route.odb $@
	cp $(TOP_ROUTE_RESULTS)/5_route.sdc $(TOP)/route.sdc
	cp $(TOP_ROUTE_REPORTS)/5_route_drc.rpt $(TOP)/route_drc.rpt
	echo "router violations: $$(grep -c '^violation type' $(TOP)/route_drc.rpt || true)"

.PHONY: route-top
route-top: $(TOP)/route.odb

# Final database, DEF, netlist, parasitics and the GDS with the SRAMs and
# the routed slice merged
$(TOP)/final.sum: $(TOP)/route.odb FORCE
	$(call stamp,$(TOP)/route.odb $(TOP)/route.sdc $(TOP_BACKEND_SETTINGS) $(wildcard $(SLICE_GDS_FILE)),$(PNR_THREADS))

$(TOP_FINAL)/tutsan_dbf.odb $(TOP_FINAL)/tutsan_dbf.def $(TOP_FINAL)/tutsan_dbf.gds $(TOP_FINAL)/tutsan_dbf.v &: $(TOP)/final.sum
	$(if $(wildcard $(SLICE_GDS_FILE)),,@echo "no routed slice GDS: the slices stay empty in the merged GDS")
	mkdir -p $(TOP_ROUTE_RESULTS) $(TOP_FINAL)
	cp $(TOP)/route.odb $(TOP_ROUTE_RESULTS)/5_route.odb
	cp $(TOP)/route.sdc $(TOP_ROUTE_RESULTS)/5_route.sdc
	$(call run_flow,$(TOP_BACKEND_CONFIG),$(TOP_ROUTE_FLOW),do-finish,$(TOP_BACKEND_VARS))
	$(call run_flow,$(TOP_BACKEND_CONFIG),$(TOP_ROUTE_FLOW),do-gds,$(TOP_BACKEND_VARS))
	for kind in odb def v gds spef sdc; do cp $(TOP_ROUTE_RESULTS)/6_final.$$kind $(TOP_FINAL)/tutsan_dbf.$$kind; done
	$(call top_stage_timing,$(TOP_FINAL)/tutsan_dbf.odb,extracted,slow,$(TOP_FINAL)/timing_slow.txt)
	$(call top_stage_timing,$(TOP_FINAL)/tutsan_dbf.odb,extracted,typ,$(TOP_FINAL)/timing_typ.txt)
	$(call top_stage_timing,$(TOP_FINAL)/tutsan_dbf.odb,extracted,fast,$(TOP_FINAL)/timing_fast.txt)
	$(call top_clock_report,$(TOP_FINAL)/tutsan_dbf.odb,extracted,slow,$(TOP_FINAL)/clocks_slow.txt)
	$(call top_clock_report,$(TOP_FINAL)/tutsan_dbf.odb,extracted,fast,$(TOP_FINAL)/clocks_fast.txt)

$(TOP_FINAL)/routed.png: $(TOP_FINAL)/tutsan_dbf.def
	STAGE_DEF=$< OUT_PNG=$@ LEF_FILES="$(TECH_LEF) $(STD_LEF) $(TOP_SRAM_LEFS) $(SLICE_LEF)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/picture.tcl > $(TOP_FINAL)/picture.log 2>&1

.PHONY: final-top
final-top: $(TOP_FINAL)/tutsan_dbf.def $(TOP_FINAL)/routed.png

# Full sign-off of the routed top. The level check needs the slice's own
# full run under build/signoff.
.PHONY: signoff-top
signoff-top: $(TOP_FINAL)/tutsan_dbf.def $(TOP_FINAL)/tutsan_dbf.gds
	signoff run signoff/tutsan_dbf.toml --out $(BUILD)/signoff/tutsan_dbf

# The clock report must fail on the placed database, whose clocks have no
# tree and reach the registers of clk_smp up to 18 ns late
.PHONY: clock-report-selftest-top
clock-report-selftest-top: private PNR_THREADS = 4
clock-report-selftest-top: $(TOP)/place.odb
	if STAGE_DB=$< PARASITICS=placement SDC_FILE=$(abspath $(TOP_SDC)) LIB_FILES="$(call top_libs,slow)" \
	  SLICE_LIB=$(call slice_lib,slow) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/top/backend/clock_report.tcl > $(TOP)/clock_selftest.txt 2>&1; then \
	  echo "clock report passed an untreed clock"; exit 1; fi
	grep "^FAIL" $(TOP)/clock_selftest.txt
