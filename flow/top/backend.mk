# tutsan_dbf back end: clock trees, routing, GDS and sign-off

TOP_ROUTE_FLOW := $(TOP)/route_flow
TOP_ROUTE_RESULTS = $(TOP_ROUTE_FLOW)/results/$(PLATFORM)/tutsan_dbf/base
TOP_ROUTE_REPORTS = $(TOP_ROUTE_FLOW)/reports/$(PLATFORM)/tutsan_dbf/base
TOP_ROUTE_LOGS = $(TOP_ROUTE_FLOW)/logs/$(PLATFORM)/tutsan_dbf/base
TOP_FINAL := $(TOP)/final
TOP_BACKEND_CONFIG := $(dir $(TOP_CONFIG))backend/config.mk
# A variant's own back-end scripts count in every stage's stamp
TOP_BACKEND_SETTINGS := $(TOP_CONFIG) $(TOP_BACKEND_CONFIG) $(if $(VARIANT),$(wildcard flow/$(VARIANT)/top/backend/*.tcl))
TOP_SLICE_VIEWS := $(SLICE_LEF) $(foreach corner,slow typ fast,$(call slice_lib,$(corner)))

# The routed slice's GDS is merged when it exists. It is no prerequisite,
# because its rule would rebuild the slice.
SLICE_GDS_FILE := $(SLICE)/final/dbf_slice.gds
TOP_BACKEND_VARS := $(TOP_FLOW_VARS) DESIGN_DIR=$(abspath flow/top) \
  SLICE_GDS=$(abspath $(wildcard $(SLICE_GDS_FILE)))

# Timing of a saved stage at one corner with the committed constraints
# $(call top_stage_timing,STAGE_DB,PARASITICS,CORNER,REPORT)
define top_stage_timing
STAGE_DB=$(1) PARASITICS=$(2) CORNER=$(3) SPEF_DIR=$(basename $(4))_spef SDC_FILE=$(abspath $(TOP_SDC)) \
  LIB_FILES="$(call top_libs,$(3))" PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_RUN) flow/top/backend/stage_timing.tcl > $(4) 2>&1
rm -rf $(basename $(4))_spef
sed -n '/^summary/,$$p' $(4) | sed 's/^/$(3): /'
endef

# Insertion delay and skew of each clock at one corner; fails over a limit
# $(call top_clock_report,STAGE_DB,PARASITICS,CORNER,REPORT)
define top_clock_report
STAGE_DB=$(1) PARASITICS=$(2) CORNER=$(3) SPEF_DIR=$(basename $(4))_spef SDC_FILE=$(abspath $(TOP_SDC)) \
  LIB_FILES="$(call top_libs,$(3))" SLICE_LIB=$(call slice_lib,$(3)) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_RUN) flow/top/backend/clock_report.tcl > $(4) 2>&1 || { grep "^FAIL\|ERROR" $(4); exit 1; }
rm -rf $(basename $(4))_spef
grep "insertion\|skew" $(4) | sed 's/^/$(3): /'
endef

# Latency inside the routed slice of the registers behind each of its pins,
# one corner a session, from the slice's final database and its own SDC
SLICE_CLOCK_SLEW := 0.15
slice_boundary = $(TOP)/slice_boundary/$(1).txt

$(TOP)/slice_boundary/%.txt: $(SLICE)/abstract/routed.done flow/top/slice_boundary.tcl flow/top/backend/corner_rc.tcl
	mkdir -p $(@D)
	STAGE_DB=$(SLICE_FINAL)/dbf_slice.odb SDC_FILE=$(SLICE)/abstract/dbf_slice.sdc CORNER=$* \
	  LIB_FILES="$(STD_LIB_$*) $(call sram_lib,$(SLICE_SRAM),$(SRAM_CORNER_$*))" CLOCK_SLEW=$(SLICE_CLOCK_SLEW) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SPEF_DIR=$(@D)/spef_$* OUT_FILE=$@ \
	  $(PNR_RUN) flow/top/slice_boundary.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }
	rm -rf $(@D)/spef_$*
	tail -1 $(@D)/$*.log

# Each corner's slice view for the tree builder, its clock tree paths set to
# the latency of the slice registers behind the pins, so that the builder
# balances the top's registers against those and not the slice's latest leaf
$(TOP)/tree_views/dbf_slice_%.lib: $(SLICE_VIEWS)/dbf_slice_%.lib $(TOP)/slice_boundary/%.txt flow/top/tree_view.py
	mkdir -p $(@D)
	$(PYTHON) flow/top/tree_view.py --view $< --boundary $(TOP)/slice_boundary/$*.txt --out $@

TOP_TREE_VIEWS := $(foreach corner,slow typ fast,$(TOP)/tree_views/dbf_slice_$(corner).lib)
TOP_TREE_VARS := $(foreach corner,slow typ fast,SLICE_LIB_$(corner)=$(abspath $(TOP)/tree_views/dbf_slice_$(corner).lib))

# Top boundary registers against the slice registers on their paths at one
# corner. At the tree the check only catches a tree far off its aim
# (0.25 ns): the builder lands the pairs within about 0.2 ns build to build,
# and the trims after routing centre them. The final database, extracted as
# sign-off scales each corner, is held to the rule's 0.15 ns. The margin is
# judged by the flat timing, which reads the slice's own wires and reports
# the pairs some 20 to 40 ps wider than this check.
# $(call top_boundary_check,STAGE_DB,PARASITICS,CORNER,LIMIT,REPORT)
TOP_BOUNDARY_LIMIT ?= 0.15
TOP_TREE_BOUNDARY_LIMIT ?= 0.25
define top_boundary_check
STAGE_DB=$(1) PARASITICS=$(2) CORNER=$(3) SPEF_DIR=$(basename $(5))_spef SDC_FILE=$(abspath $(TOP_SDC)) \
  LIB_FILES="$(call top_libs,$(3))" SLICE_LIB=$(call slice_lib,$(3)) SLICE_BOUNDARY=$(call slice_boundary,$(3)) \
  SLICE_CLOCK_SLEW=$(SLICE_CLOCK_SLEW) BOUNDARY_LIMIT=$(4) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_RUN) flow/top/boundary_latency.tcl > $(5) 2>&1 || { grep "ERROR\|^u_slice\|^boundary" $(5); exit 1; }
rm -rf $(basename $(5))_spef
grep "^u_slice\|^boundary" $(5) | sed 's/^/$(3): /'
endef

# Clock trees, then timing repair against the trees' mean arrival
$(TOP)/cts.sum: $(TOP)/place.odb $(foreach corner,slow fast,$(call slice_boundary,$(corner))) $(TOP_TREE_VIEWS) FORCE
	$(call stamp,$(TOP)/place.odb $(TOP_SDC) $(TOP_SLICE_VIEWS) $(TOP_TREE_VIEWS) $(TOP_BACKEND_SETTINGS) \
	  $(foreach corner,slow fast,$(call slice_boundary,$(corner))) flow/top/backend/post_cts.tcl flow/common/backend/early_macro_clock.tcl flow/top/backend/macro_clock_reach.tcl flow/top/backend/slice_clock_delay.tcl \
	  flow/top/backend/clock_report.tcl flow/top/boundary_latency.tcl flow/top/slice_latency.tcl,$(PNR_THREADS) $(PNR_CTS_ARGS))

$(TOP)/cts.odb: $(TOP)/cts.sum
	rm -rf $(TOP_ROUTE_FLOW)
	mkdir -p $(TOP_ROUTE_RESULTS)
	cp $(TOP)/place.odb $(TOP_ROUTE_RESULTS)/3_place.odb
	cp $(TOP_SDC) $(TOP_ROUTE_RESULTS)/3_place.sdc
	$(call run_flow,$(TOP_BACKEND_CONFIG),$(TOP_ROUTE_FLOW),do-cts,$(TOP_BACKEND_VARS) $(TOP_TREE_VARS))
	cp $(TOP_ROUTE_RESULTS)/4_cts.odb $@
	cp $(TOP_ROUTE_RESULTS)/4_cts.sdc $(TOP)/cts.sdc
	$(call top_stage_timing,$@,placement,slow,$(TOP)/cts_timing_slow.txt)
	$(call top_stage_timing,$@,placement,fast,$(TOP)/cts_timing_fast.txt)
	$(call top_boundary_check,$@,placement,slow,$(TOP_TREE_BOUNDARY_LIMIT),$(TOP)/cts_boundary_slow.txt)
	$(call top_boundary_check,$@,placement,fast,$(TOP_TREE_BOUNDARY_LIMIT),$(TOP)/cts_boundary_fast.txt)
	$(call top_clock_report,$@,placement,slow,$(TOP)/cts_clocks_slow.txt)
	$(call top_clock_report,$@,placement,fast,$(TOP)/cts_clocks_fast.txt)

.PHONY: cts-top
cts-top: $(TOP)/cts.odb

# Global route, with diodes at the slice pins and repair on its wires. The
# router stops on overflow, so a finished stage has none.
$(TOP)/grt.sum: $(TOP)/cts.odb FORCE
	$(call stamp,$(TOP)/cts.odb $(TOP)/cts.sdc $(TOP_BACKEND_SETTINGS) flow/top/backend/pre_global_route.tcl \
	  flow/top/backend/routing_layers.tcl flow/top/backend/post_global_route.tcl,$(PNR_THREADS))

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

# Clock balance of the routed top: the leaf nets of the boundary registers
# are trimmed against the slice registers on their paths, on extracted wires
# at both corners, and the touched nets routed again, four rounds of one
# session each
$(TOP)/balance.sum: $(TOP)/route.odb FORCE
	$(call stamp,$(TOP)/route.odb $(TOP_SDC) $(TOP_SLICE_VIEWS) $(foreach corner,slow fast,$(call slice_boundary,$(corner))) \
	  flow/top/backend/balance.tcl flow/top/backend/balance_leaves.tcl flow/top/backend/routing_layers.tcl \
	  flow/top/slice_latency.tcl flow/top/backend/corner_rc.tcl flow/common/backend/corner_parasitics.tcl $(RCX_RULES) $(TECH_LEF),$(PNR_THREADS) $(SLICE_CLOCK_SLEW))

$(TOP)/balance.odb: export FLOORPLAN_GEN = $(abspath $(TOP)/floorplan_gen)
$(TOP)/balance.odb: $(TOP)/balance.sum
	rm -rf $(TOP)/balance && mkdir -p $(TOP)/balance
	db=$(abspath $(TOP)/route.odb); for pass in 1 2 3 4; do \
	  STAGE_DB=$$db OUT_DB=$(abspath $(TOP)/balance)/pass$$pass.odb BALANCE_PASS=$$pass BALANCE_DIR=$(abspath $(TOP)/balance) \
	  SDC_FILE=$(abspath $(TOP_SDC)) LIB_FILES_slow="$(call top_libs,slow)" LIB_FILES_fast="$(call top_libs,fast)" \
	  $(foreach corner,slow fast,SLICE_BOUNDARY_$(corner)=$(abspath $(call slice_boundary,$(corner))) \
	  SLICE_LIB_$(corner)=$(abspath $(call slice_lib,$(corner)))) SLICE_CLOCK_SLEW=$(SLICE_CLOCK_SLEW) \
	  ROUTING_TCL=$(abspath flow/top/backend/routing_layers.tcl) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/top/backend/balance.tcl > $(TOP)/balance/pass$$pass.log 2>&1 || { grep "ERROR\|Error" $(TOP)/balance/pass$$pass.log; exit 1; }; \
	  grep "FLW-097[34]" $(TOP)/balance/pass$$pass.log; \
	  db=$(abspath $(TOP)/balance)/pass$$pass.odb; \
	done; cp $$db $@

.PHONY: balance-top
balance-top: $(TOP)/balance.odb

# ECO on the routed top: the last setup, hold, load and antenna repairs at
# both corners, with the same layer reserves as global routing, and only the
# touched nets routed again. It passes the database on when nothing fails.
TOP_ECO_SETUP_MARGIN := 0.05
TOP_ECO_HOLD_MARGIN := 0.05

# The router's antenna check gives a slice pin's inner metal less weight
# than sign-off, so an OpenROAD check on the DEF lists the slice pins that
# fail sign-off's model, before the ECO (which puts a diode beside each) and
# after it (which must list none)
# $(call block_pin_antennas,STAGE_DB,OUT_BASE)
define block_pin_antennas
STAGE_DB=$(abspath $(1)) OUT_DEF=$(abspath $(2).def) $(PNR_RUN) flow/common/write_def.tcl > $(2).def.log 2>&1
STAGE_DEF=$(2).def LEF_FILES="$(TECH_LEF) $(STD_LEF) $(TOP_SRAM_LEFS) $(SLICE_LEF)" OUT_FILE=$(2).txt \
  openroad -exit -no_init -threads $(PNR_THREADS) flow/top/backend/block_pin_antennas.tcl > $(2).log 2>&1 \
  || { tail -5 $(2).log; exit 1; }
rm -f $(2).def
grep "^block pin antennas" $(2).log
endef

$(TOP)/eco.sum: $(TOP)/balance.odb FORCE
	$(call stamp,$(TOP)/balance.odb $(TOP_SDC) $(TOP_SLICE_VIEWS) flow/top/backend/routing_layers.tcl \
	  flow/top/backend/block_pin_antennas.tcl \
	  flow/common/backend/eco.tcl flow/common/backend/corner_parasitics.tcl $(RCX_RULES) $(TECH_LEF),$(PNR_THREADS) \
	  $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(LAYOUT_DONT_USE) $(ROUTED_ECO_SCAN))

$(TOP)/eco.odb: export FLOORPLAN_GEN = $(abspath $(TOP)/floorplan_gen)
$(TOP)/eco.odb: private export ECO_DIODE_CELL = sg13g2_antennanp
# the slices' keep-out of the placement settings (MACRO_PLACE_HALO)
$(TOP)/eco.odb: private export ECO_DIODE_KEEP_OUT = 10
$(TOP)/eco.odb: $(TOP)/eco.sum
	rm -rf $(TOP)/eco_antennas && mkdir -p $(TOP)/eco_antennas
	$(call block_pin_antennas,$(TOP)/balance.odb,$(TOP)/eco_antennas/before)
	$(call routed_eco,$(TOP)/balance.odb,$(TOP)/eco_round1.odb,$(TOP)/eco,$(TOP_SDC),$(call top_libs,slow),$(call top_libs,fast),\
	  flow/top/backend/routing_layers.tcl,$(TOP_ECO_SETUP_MARGIN),$(TOP_ECO_HOLD_MARGIN),$(TOP)/eco_antennas/before.txt)
	# The first round's routing can leave another slice-pin net over the
	# ratio; a second round gives those their diodes and passes the database
	# on unchanged if there are none
	$(call block_pin_antennas,$(TOP)/eco_round1.odb,$(TOP)/eco_antennas/round1)
	$(call routed_eco,$(TOP)/eco_round1.odb,$@,$(TOP)/eco_round2,$(TOP_SDC),$(call top_libs,slow),$(call top_libs,fast),\
	  flow/top/backend/routing_layers.tcl,$(TOP_ECO_SETUP_MARGIN),$(TOP_ECO_HOLD_MARGIN),$(TOP)/eco_antennas/round1.txt)
	$(call block_pin_antennas,$@,$(TOP)/eco_antennas/after)
	test ! -s $(TOP)/eco_antennas/after.txt || { echo "slice pins still over the antenna ratio:"; cat $(TOP)/eco_antennas/after.txt; exit 1; }

.PHONY: eco-top
eco-top: $(TOP)/eco.odb

# Final database, DEF, netlist, parasitics and the GDS with the SRAMs and
# the routed slice merged, from the ECO's database
$(TOP)/final.sum: $(TOP)/eco.odb FORCE
	$(call stamp,$(TOP)/eco.odb $(TOP)/route.sdc $(TOP_BACKEND_SETTINGS) $(wildcard $(SLICE_GDS_FILE)) \
	  flow/common/backend/pre_final_report.tcl flow/common/backend/corner_parasitics.tcl $(RCX_RULES) $(TECH_LEF),$(PNR_THREADS))

$(TOP_FINAL)/tutsan_dbf.odb $(TOP_FINAL)/tutsan_dbf.def $(TOP_FINAL)/tutsan_dbf.gds $(TOP_FINAL)/tutsan_dbf.v &: $(TOP)/final.sum
	$(if $(wildcard $(SLICE_GDS_FILE)),,@echo "no routed slice GDS: the slices stay empty in the merged GDS")
	mkdir -p $(TOP_ROUTE_RESULTS) $(TOP_FINAL)
	cp $(TOP)/eco.odb $(TOP_ROUTE_RESULTS)/5_route.odb
	cp $(TOP)/route.sdc $(TOP_ROUTE_RESULTS)/5_route.sdc
	$(call run_flow,$(TOP_BACKEND_CONFIG),$(TOP_ROUTE_FLOW),do-finish,$(TOP_BACKEND_VARS))
	$(call run_flow,$(TOP_BACKEND_CONFIG),$(TOP_ROUTE_FLOW),do-gds,$(TOP_BACKEND_VARS))
	for kind in odb def v gds spef sdc; do cp $(TOP_ROUTE_RESULTS)/6_final.$$kind $(TOP_FINAL)/tutsan_dbf.$$kind; done
	$(call top_stage_timing,$(TOP_FINAL)/tutsan_dbf.odb,extracted,slow,$(TOP_FINAL)/timing_slow.txt)
	$(call top_stage_timing,$(TOP_FINAL)/tutsan_dbf.odb,extracted,typ,$(TOP_FINAL)/timing_typ.txt)
	$(call top_stage_timing,$(TOP_FINAL)/tutsan_dbf.odb,extracted,fast,$(TOP_FINAL)/timing_fast.txt)
	$(call top_clock_report,$(TOP_FINAL)/tutsan_dbf.odb,extracted,slow,$(TOP_FINAL)/clocks_slow.txt)
	$(call top_clock_report,$(TOP_FINAL)/tutsan_dbf.odb,extracted,fast,$(TOP_FINAL)/clocks_fast.txt)
	$(call top_boundary_check,$(TOP_FINAL)/tutsan_dbf.odb,extracted,slow,$(TOP_BOUNDARY_LIMIT),$(TOP_FINAL)/boundary_slow.txt)
	$(call top_boundary_check,$(TOP_FINAL)/tutsan_dbf.odb,extracted,fast,$(TOP_BOUNDARY_LIMIT),$(TOP_FINAL)/boundary_fast.txt)

$(TOP_FINAL)/routed.png: $(TOP_FINAL)/tutsan_dbf.def
	STAGE_DEF=$< OUT_PNG=$@ LEF_FILES="$(TECH_LEF) $(STD_LEF) $(TOP_SRAM_LEFS) $(SLICE_LEF)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/picture.tcl > $(TOP_FINAL)/picture.log 2>&1

.PHONY: final-top
final-top: $(TOP_FINAL)/tutsan_dbf.def $(TOP_FINAL)/routed.png

# Full sign-off of the routed top at each speed grade. The level check
# needs the slice's own full run of the same grade under build/signoff.
.PHONY: signoff-top signoff-top-150
signoff-top: $(TOP_FINAL)/tutsan_dbf.def $(TOP_FINAL)/tutsan_dbf.gds
	signoff run signoff/tutsan_dbf.toml --out $(BUILD)/signoff/tutsan_dbf

signoff-top-150: $(TOP_FINAL)/tutsan_dbf.def $(TOP_FINAL)/tutsan_dbf.gds
	signoff run signoff/tutsan_dbf_150.toml --out $(BUILD)/signoff/tutsan_dbf_150

# The clock report must fail on the placed database, whose clocks have no
# tree and reach the registers of clk_smp up to 18 ns late
.PHONY: clock-report-selftest-top
clock-report-selftest-top: private PNR_THREADS = 4
clock-report-selftest-top: $(TOP)/place.odb
	if STAGE_DB=$< PARASITICS=placement CORNER=slow SDC_FILE=$(abspath $(TOP_SDC)) LIB_FILES="$(call top_libs,slow)" \
	  SLICE_LIB=$(call slice_lib,slow) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/top/backend/clock_report.tcl > $(TOP)/clock_selftest.txt 2>&1; then \
	  echo "clock report passed an untreed clock"; exit 1; fi
	grep "^FAIL" $(TOP)/clock_selftest.txt

# Antennas by the kit's deck made stricter at run time: a net with a diode
# of more than 0.16 um2 passes, and every other net is held to the ratio
# without one. The kit's own deck counts a driver that only a higher metal
# joins, and passes most of the nets into a hardened block. The slice's GDS
# and the released top's are read, each with its own report.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA := $(BUILD)/antenna
ANTENNA_THREADS := 4

$(ANTENNA)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	test "$$(grep -c 'area(d) > 0.16 ? 0 : area' $@.new)" = 1 && grep -q '{ "d" => diode, var =>' $@.new && \
	  grep -q "put('has_diode', 0)" $@.new || { echo "the kit's antenna deck no longer takes the strict edits"; exit 1; }
	mv $@.new $@

# $(call antenna_run,GDS,TOP_CELL,REPORT)
define antenna_run
klayout -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(3)) \
  -rd threads=$(ANTENNA_THREADS) > $(basename $(3)).log 2>&1 || { tail -5 $(basename $(3)).log; exit 1; }
$(PYTHON) flow/top/antenna_report.py $(3) --ratio-allowed 220 > $(basename $(3)).txt || { cat $(basename $(3)).txt; exit 1; }
cat $(basename $(3)).txt
endef

.PHONY: antenna-strict
antenna-strict: $(ANTENNA)/strict.drc
	$(call antenna_run,$(SLICE_FINAL)/dbf_slice.gds,dbf_slice,$(ANTENNA)/dbf_slice.lyrdb)
	$(call antenna_run,$(RELEASE_TOP_FINAL)/tutsan_dbf.gds,tutsan_dbf,$(ANTENNA)/tutsan_dbf.lyrdb)

# The strict deck and its report on a planted layout: three gates under
# plates of ratio 500, one without a diode, one with a diode of 0.09 um2 and
# one with a diode of 1 um2. The first two must fail and the third pass.
ANTENNA_SELFTEST := $(ANTENNA)/selftest

.PHONY: antenna-strict-selftest
antenna-strict-selftest: $(ANTENNA)/strict.drc
	rm -rf $(ANTENNA_SELFTEST) && mkdir -p $(ANTENNA_SELFTEST)
	$(PYTHON_EXE) flow/top/antenna_selftest.py $(ANTENNA_SELFTEST)/planted.gds
	klayout -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $(ANTENNA_SELFTEST))/planted.gds -rd topcell=antenna_selftest \
	  -rd report=$(abspath $(ANTENNA_SELFTEST))/planted.lyrdb -rd threads=2 > $(ANTENNA_SELFTEST)/planted.log 2>&1 \
	  || { tail -5 $(ANTENNA_SELFTEST)/planted.log; exit 1; }
	if $(PYTHON) flow/top/antenna_report.py $(ANTENNA_SELFTEST)/planted.lyrdb --ratio-allowed 220 \
	  > $(ANTENNA_SELFTEST)/planted.txt; then echo "the strict deck passed the planted gates"; exit 1; fi
	grep -q '^Ant.b_Metal1 .*FAIL (ratio 500.0) polygon: (0.25,0;' $(ANTENNA_SELFTEST)/planted.txt \
	  || { echo "the strict deck passed the gate without a diode"; exit 1; }
	grep -q '^Ant.b_Metal1 .*FAIL (ratio 500.0) polygon: (100.25,0;' $(ANTENNA_SELFTEST)/planted.txt \
	  || { echo "the strict deck passed the gate with a diode of 0.09 um2"; exit 1; }
	! grep -q '(200.25,' $(ANTENNA_SELFTEST)/planted.txt \
	  || { echo "the strict deck failed the gate with a diode of 1 um2"; exit 1; }
	tail -1 $(ANTENNA_SELFTEST)/planted.txt
