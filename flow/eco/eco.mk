# Identification register: an ECO on release 1.1's routed top, and a trial
# of a later revision on a copy of its result

$(ECO)/%: private PNR_THREADS = 4
$(ECO)/%: private SYNTH_THREADS = 4
$(TRIAL)/%: private PNR_THREADS = 4
$(TRIAL)/%: private SYNTH_THREADS = 4

# IDENT as the RTL patches set it: code DBF0, 6 element paths, 4 beams,
# revision 1.2 (the trial: 1.3). Equivalence with the patched RTL holds the
# layout to these.
ECO_IDENT := DBF06412
TRIAL_IDENT := DBF06413

# The top's sources in a patched copy, with the revision wrapper ahead of
# the APB unit
# $(call patched_top_rtl,FOLDER)
patched_top_rtl = $(patsubst $(1)/rtl/dbf_apb_regs.sv,$(1)/rtl/dbf_ident_revision.sv $(1)/rtl/dbf_apb_regs.sv,\
  $(patsubst rtl/%,$(1)/rtl/%,$(TOP_RTL)))

# Synthesis of a patched top on its own, for equivalence only, with the
# release's settings and constraints
# $(call patched_synthesis,LEVEL_DIR,SOURCES_DONE,FOLDER)
define patched_synthesis_rules
$(1)/synth.sum: $(2) $(TOP)/synthesis.sdc FORCE
	$$(call stamp,$$(call patched_top_rtl,$(3)) $(TOP)/synthesis.sdc $(SLICE_LEF) $$(call slice_lib,slow) tools/synth.tcl tools/tools.mk,$$(call top_libs,slow) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(TOP_CLOCK_GATE_CELL))

$(1)/files.f: $(1)/synth.sum
	printf '%s\n' $$(abspath $$(call patched_top_rtl,$(3))) > $$@

$(1)/synth/tutsan_dbf.v: $(1)/synth.sum $(1)/files.f
	$$(call synthesize,tutsan_dbf,$$(abspath $(1)/files.f),$$(abspath $(TOP)/synthesis.sdc),$(1)/synth)
	grep -h "^cells\|^area\|slack" $(1)/synth/results.txt || true

$(1)/synth/tutsan_dbf.v: SYNTH_CLOCK_GATE_CELL = $(TOP_CLOCK_GATE_CELL)
$(1)/synth/tutsan_dbf.v: SYNTH_LIBS = $$(call top_libs,slow)
$(1)/synth/tutsan_dbf.v: SYNTH_LEFS = $(TOP_SYNTH_LEFS)
endef

$(eval $(call patched_synthesis_rules,$(ECO),$(BUILD)/eco/patch.log,$(ECO_SRC)))
$(eval $(call patched_synthesis_rules,$(TRIAL),$(BUILD)/eco_trial/patch.log,$(TRIAL_SRC)))

.PHONY: synth-eco synth-trial
synth-eco: $(ECO)/synth/tutsan_dbf.v
synth-trial: $(TRIAL)/synth/tutsan_dbf.v

# Final database, DEF, netlist, parasitics and merged GDS of a routed
# database, by the release's finishing steps, with its timing, clocks and
# boundary at both corners
# $(call finish_top,DATABASE,LEVEL_DIR,FINAL_DIR)
define finish_top
rm -rf $(2)/route_flow
mkdir -p $(2)/route_flow/results/$(PLATFORM)/tutsan_dbf/base $(3)
cp $(1) $(2)/route_flow/results/$(PLATFORM)/tutsan_dbf/base/5_route.odb
cp $(TOP)/route.sdc $(2)/route_flow/results/$(PLATFORM)/tutsan_dbf/base/5_route.sdc
$(call run_flow,$(TOP_BACKEND_CONFIG),$(2)/route_flow,do-finish,$(TOP_BACKEND_VARS))
$(call run_flow,$(TOP_BACKEND_CONFIG),$(2)/route_flow,do-gds,$(TOP_BACKEND_VARS))
for kind in odb def v gds spef sdc; do cp $(2)/route_flow/results/$(PLATFORM)/tutsan_dbf/base/6_final.$$kind $(3)/tutsan_dbf.$$kind; done
$(call top_stage_timing,$(3)/tutsan_dbf.odb,extracted,slow,$(3)/timing_slow.txt)
$(call top_stage_timing,$(3)/tutsan_dbf.odb,extracted,fast,$(3)/timing_fast.txt)
$(call top_clock_report,$(3)/tutsan_dbf.odb,extracted,slow,$(3)/clocks_slow.txt)
$(call top_clock_report,$(3)/tutsan_dbf.odb,extracted,fast,$(3)/clocks_fast.txt)
$(call top_boundary_check,$(3)/tutsan_dbf.odb,extracted,slow,$(TOP_BOUNDARY_LIMIT),$(3)/boundary_slow.txt)
$(call top_boundary_check,$(3)/tutsan_dbf.odb,extracted,fast,$(TOP_BOUNDARY_LIMIT),$(3)/boundary_fast.txt)
endef

# ECO on release 1.1's final top
ECO_SCRIPTS := flow/eco/ident_eco.tcl flow/eco/revision_wiring.tcl flow/top/backend/routing_layers.tcl \
  flow/common/backend/corner_parasitics.tcl

$(ECO)/eco.sum: $(TOP_FINAL)/tutsan_dbf.odb FORCE
	$(call stamp,$(TOP_FINAL)/tutsan_dbf.odb $(TOP_SDC) $(TOP_SLICE_VIEWS) $(ECO_SCRIPTS) $(RCX_RULES) $(TECH_LEF),$(PNR_THREADS) $(ECO_IDENT))

$(ECO)/eco.odb: $(ECO)/eco.sum
	rm -rf $(ECO)/eco && mkdir -p $(ECO)/eco
	start=$$(date +%s); \
	FLOORPLAN_GEN=$(abspath $(TOP)/floorplan_gen) STAGE_DB=$(abspath $(TOP_FINAL)/tutsan_dbf.odb) OUT_DB=$(abspath $@) \
	  ECO_DIR=$(abspath $(ECO)/eco) SDC_FILE=$(abspath $(TOP_SDC)) IDENT_VALUE=$(ECO_IDENT) \
	  LIB_FILES_slow="$(call top_libs,slow)" LIB_FILES_fast="$(call top_libs,fast)" \
	  ECO_ROUTING_TCL=$(abspath flow/top/backend/routing_layers.tcl) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/eco/ident_eco.tcl > $(ECO)/eco/eco.log 2>&1 || { grep -i "error" $(ECO)/eco/eco.log; exit 1; }; \
	echo "ECO stage $$(( $$(date +%s) - start )) s" > $(ECO)/eco/time.txt
	grep "^eco:" $(ECO)/eco/eco.log

.PHONY: eco-top
eco-top: $(ECO)/eco.odb

$(ECO)/final.sum: $(ECO)/eco.odb FORCE
	$(call stamp,$(ECO)/eco.odb $(TOP)/route.sdc $(TOP_BACKEND_SETTINGS) $(wildcard $(SLICE_GDS_FILE)) \
	  flow/common/backend/pre_final_report.tcl flow/common/backend/corner_parasitics.tcl $(RCX_RULES) $(TECH_LEF),$(PNR_THREADS))

$(ECO_FINAL)/tutsan_dbf.odb $(ECO_FINAL)/tutsan_dbf.def $(ECO_FINAL)/tutsan_dbf.gds $(ECO_FINAL)/tutsan_dbf.v &: $(ECO)/final.sum
	date +%s > $(ECO)/eco/final_start.txt
	$(call finish_top,$(ECO)/eco.odb,$(ECO),$(ECO_FINAL))
	echo "final views $$(( $$(date +%s) - $$(cat $(ECO)/eco/final_start.txt) )) s" >> $(ECO)/eco/time.txt
	cp $(ECO)/eco/eco_cells.txt $(ECO)/eco_cells.txt
	cat $(ECO)/eco/time.txt

.PHONY: final-eco
final-eco: $(ECO_FINAL)/tutsan_dbf.def

.PHONY: signoff-eco
signoff-eco: $(ECO_FINAL)/tutsan_dbf.def $(ECO_FINAL)/tutsan_dbf.gds $(ECO)/synth/tutsan_dbf.v
	signoff run signoff/tutsan_dbf_eco.toml --out $(BUILD)/signoff/tutsan_dbf_eco

# Trial: the next minor revision on a copy of the ECO's final database, by
# moving the Metal2 gaps of the bits that change. Nothing is placed or
# routed.
$(TRIAL)/bump.sum: $(ECO_FINAL)/tutsan_dbf.odb FORCE
	$(call stamp,$(ECO_FINAL)/tutsan_dbf.odb flow/eco/revision_bump.tcl flow/eco/revision_wiring.tcl,$(ECO_IDENT) $(TRIAL_IDENT))

$(TRIAL)/bump.odb: $(TRIAL)/bump.sum
	rm -rf $(TRIAL)/bump && mkdir -p $(TRIAL)/bump
	STAGE_DB=$(abspath $(ECO_FINAL)/tutsan_dbf.odb) OUT_DB=$(abspath $@) \
	  REVISION_FROM=$(ECO_IDENT) REVISION_TO=$(TRIAL_IDENT) \
	  $(PNR_RUN) flow/eco/revision_bump.tcl > $(TRIAL)/bump/bump.log 2>&1 || { grep -i "error" $(TRIAL)/bump/bump.log; exit 1; }
	grep "^bump:\|^eco:" $(TRIAL)/bump/bump.log

$(TRIAL)/final.sum: $(TRIAL)/bump.odb FORCE
	$(call stamp,$(TRIAL)/bump.odb $(TOP)/route.sdc $(TOP_BACKEND_SETTINGS) $(wildcard $(SLICE_GDS_FILE)),$(PNR_THREADS))

$(TRIAL_FINAL)/tutsan_dbf.odb $(TRIAL_FINAL)/tutsan_dbf.def $(TRIAL_FINAL)/tutsan_dbf.gds $(TRIAL_FINAL)/tutsan_dbf.v &: $(TRIAL)/final.sum
	$(call finish_top,$(TRIAL)/bump.odb,$(TRIAL),$(TRIAL_FINAL))

.PHONY: final-trial signoff-trial
final-trial: $(TRIAL_FINAL)/tutsan_dbf.def

signoff-trial: $(TRIAL_FINAL)/tutsan_dbf.def $(TRIAL_FINAL)/tutsan_dbf.gds $(TRIAL)/synth/tutsan_dbf.v
	signoff run signoff/tutsan_dbf_trial.toml --out $(BUILD)/signoff/tutsan_dbf_trial

# Each revision bit's path through its mux is timed, at the slow and fast
# corners on the released top; the check must fail on release 1.1's top,
# which has no revision muxes
# $(call revision_paths,DATABASE,CORNER,REPORT)
revision_paths = STAGE_DB=$(1) CORNER=$(2) SPEF_DIR=$(basename $(3))_spef SDC_FILE=$(abspath $(TOP_SDC)) \
  LIB_FILES="$(call top_libs,$(2))" PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_RUN) flow/eco/revision_paths.tcl > $(3) 2>&1

.PHONY: revision-paths revision-paths-selftest
revision-paths: private PNR_THREADS = 4
revision-paths:
	mkdir -p $(BUILD)/revision_paths
	$(foreach corner,slow fast,\
	  $(call revision_paths,$(RELEASE_TOP_FINAL)/tutsan_dbf.odb,$(corner),$(BUILD)/revision_paths/$(corner).txt) \
	    || { grep "^revision\|^REVISION\|Error" $(BUILD)/revision_paths/$(corner).txt; exit 1; }; \
	  rm -rf $(BUILD)/revision_paths/$(corner)_spef; \
	  grep "^revision\|^REVISION" $(BUILD)/revision_paths/$(corner).txt;)

revision-paths-selftest: private PNR_THREADS = 4
revision-paths-selftest:
	mkdir -p $(BUILD)/revision_paths
	if $(call revision_paths,$(TOP_FINAL)/tutsan_dbf.odb,slow,$(BUILD)/revision_paths/selftest.txt); then \
	  echo "the revision path check passed a top without the muxes"; exit 1; fi
	grep "^REVISION PATHS FAIL" $(BUILD)/revision_paths/selftest.txt
