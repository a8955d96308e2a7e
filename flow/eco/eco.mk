# Identification register: an ECO on the routed top, a trial of a later
# revision on a copy of its result, and release 1.2's top for the drop-in
# check

$(ECO)/%: private PNR_THREADS = 4
$(ECO)/%: private SYNTH_THREADS = 4
$(TRIAL)/%: private PNR_THREADS = 4
$(TRIAL)/%: private SYNTH_THREADS = 4

# IDENT as the RTL patches set it: code DBF0, the element paths (6, or 8
# in E8), 4 beams, revision 2.0 (the trial: 2.1). Equivalence with the
# patched RTL holds the layout to these.
ECO_IDENT := DBF0$(ELEMENTS)420
TRIAL_IDENT := DBF06421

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

# ECO on the top's final database, timed in both modes at the speed grade
# that make exports
ECO_SCRIPTS := flow/eco/ident_eco.tcl flow/eco/revision_wiring.tcl flow/top/backend/routing_layers.tcl \
  flow/common/backend/corner_parasitics.tcl

$(ECO)/eco.sum: $(TOP_FINAL)/tutsan_dbf.odb FORCE
	$(call stamp,$(TOP_FINAL)/tutsan_dbf.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_SLICE_VIEWS) $(ECO_SCRIPTS) $(RCX_RULES) $(TECH_LEF),$(PNR_THREADS) $(ECO_IDENT) $(CLK_SMP_PERIOD))

# $(call ident_eco,STAGE_DB,OUT_DB,WORK_DIR,SHIFT_SDC)
define ident_eco
FLOORPLAN_GEN=$(abspath $(TOP)/floorplan_gen) STAGE_DB=$(abspath $(1)) OUT_DB=$(abspath $(2)) \
  ECO_DIR=$(abspath $(3)) SDC_FILE=$(abspath $(TOP_SDC)) SHIFT_SDC_FILE=$(abspath $(4)) IDENT_VALUE=$(ECO_IDENT) \
  LIB_FILES_slow="$(call top_libs,slow)" LIB_FILES_fast="$(call top_libs,fast)" \
  ECO_ROUTING_TCL=$(abspath flow/top/backend/routing_layers.tcl) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_RUN) flow/eco/ident_eco.tcl > $(3)/eco.log 2>&1
endef

$(ECO)/eco.odb: $(ECO)/eco.sum
	rm -rf $(ECO)/eco && mkdir -p $(ECO)/eco
	start=$$(date +%s); \
	$(call ident_eco,$(TOP_FINAL)/tutsan_dbf.odb,$@,$(ECO)/eco,$(TOP_SHIFT_SDC)) || \
	  { grep -i "^eco:\|error" $(ECO)/eco/eco.log; exit 1; }; \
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
	signoff run signoff/$(ECO_SIGNOFF).toml --out $(BUILD)/signoff/$(ECO_SIGNOFF)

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

# The stage must stop on a shift mode whose hold fails while the functional
# mode passes: a copy of the shift constraints with 1 ns of hold uncertainty
ECO_SELFTEST := $(BUILD)/eco_selftest

.PHONY: eco-timing-selftest
eco-timing-selftest: private PNR_THREADS = 4
eco-timing-selftest:
	rm -rf $(ECO_SELFTEST) && mkdir -p $(ECO_SELFTEST)/eco
	sed 's/^set_clock_uncertainty -hold 0.05 \[all_clocks\]$$/set_clock_uncertainty -hold 1.0 [all_clocks]/' \
	  $(TOP_SHIFT_SDC) > $(ECO_SELFTEST)/shift.sdc
	grep -q '^set_clock_uncertainty -hold 1.0 ' $(ECO_SELFTEST)/shift.sdc
	if $(call ident_eco,$(TOP_FINAL)/tutsan_dbf.odb,$(ECO_SELFTEST)/eco.odb,$(ECO_SELFTEST)/eco,$(ECO_SELFTEST)/shift.sdc); then \
	  echo "the ECO stage passed a shift mode that fails hold"; exit 1; fi
	rm -rf $(ECO_SELFTEST)/eco/spef
	grep "^eco: func after\|^eco: shift after" $(ECO_SELFTEST)/eco/eco.log
	grep -o "the ECO left shift hold.*" $(ECO_SELFTEST)/eco/eco.log | head -1
	! grep -q "the ECO left.*func" $(ECO_SELFTEST)/eco/eco.log

# Each revision bit's path through its mux is timed, at the slow and fast
# corners and at both speed grades, on the released top. The check must fail
# on the top without the ECO, which has no revision muxes
# $(call revision_paths,DATABASE,CORNER,REPORT)
revision_paths = STAGE_DB=$(1) CORNER=$(2) SPEF_DIR=$(basename $(3))_spef SDC_FILE=$(abspath $(TOP_SDC)) \
  LIB_FILES="$(call top_libs,$(2))" PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_RUN) flow/eco/revision_paths.tcl > $(3) 2>&1

.PHONY: revision-paths revision-paths-selftest
revision-paths: private PNR_THREADS = 4
revision-paths:
	mkdir -p $(BUILD)/revision_paths
	$(foreach grade,$(GRADES),$(foreach corner,slow fast,\
	  CLK_SMP_PERIOD=$(CLK_SMP_PERIOD_$(grade)) \
	    $(call revision_paths,$(RELEASE_TOP_FINAL)/tutsan_dbf.odb,$(corner),$(BUILD)/revision_paths/$(grade)_$(corner).txt) \
	    || { grep "^revision\|^REVISION\|Error" $(BUILD)/revision_paths/$(grade)_$(corner).txt; exit 1; }; \
	  rm -rf $(BUILD)/revision_paths/$(grade)_$(corner)_spef; \
	  grep "^REVISION" $(BUILD)/revision_paths/$(grade)_$(corner).txt;))

revision-paths-selftest: private PNR_THREADS = 4
revision-paths-selftest:
	mkdir -p $(BUILD)/revision_paths
	if $(call revision_paths,$(TOP_FINAL)/tutsan_dbf.odb,slow,$(BUILD)/revision_paths/selftest.txt); then \
	  echo "the revision path check passed a top without the muxes"; exit 1; fi
	rm -rf $(BUILD)/revision_paths/selftest_spef
	grep "^REVISION PATHS FAIL" $(BUILD)/revision_paths/selftest.txt

# Release 1.2's final top, the start of the drop-in check. Its commit is
# cloned and built in a folder of its own, in the order of its own make all,
# because its top reads the routed slice's views and merges the slice's GDS
# only when they exist before make starts. Nothing of this build's make
# reaches the inner one: no flags, no variables and no speed grade. A copy
# with the release's checksum is kept, and a rebuild that differs fails.
RELEASE_1_2 := $(BUILD)/release_1_2
RELEASE_1_2_COMMIT := 03b3908
RELEASE_1_2_SUMS := runs/release_1_2_top.sha256

# $(call release_1_2_matches,FILE)
release_1_2_matches = test -f $(1) && test "$$(sha256sum < $(1) | cut -d' ' -f1)" = "$$(grep -v '^\#' $(RELEASE_1_2_SUMS) | cut -d' ' -f1)"

release_1_2_make = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u CLK_SMP_PERIOD -u RCX_RULES -u TECH_LEF \
  make --no-print-directory -C $(RELEASE_1_2)/src

.PHONY: release-1-2-top release-1-2-top-selftest
release-1-2-top:
	test "$$(grep -vc '^#' $(RELEASE_1_2_SUMS))" = 1 || { echo "$(RELEASE_1_2_SUMS) must list one file"; exit 1; }
	if $(call release_1_2_matches,$(RELEASE_1_2)/tutsan_dbf.def); then \
	  echo "$(RELEASE_1_2)/tutsan_dbf.def: release 1.2's, kept"; exit 0; fi; \
	mkdir -p $(RELEASE_1_2); \
	test -d $(RELEASE_1_2)/src/.git || git clone --quiet --no-checkout $(CURDIR) $(RELEASE_1_2)/src; \
	git -C $(RELEASE_1_2)/src checkout --quiet --force --detach $(RELEASE_1_2_COMMIT); \
	test -z "$$(git -C $(RELEASE_1_2)/src status --porcelain)" || { echo "$(RELEASE_1_2)/src has changes"; exit 1; }; \
	{ $(release_1_2_make) final-slice slice-routed-views && $(release_1_2_make) final-top && \
	  $(release_1_2_make) final-eco; } > $(RELEASE_1_2)/build.log 2>&1 || { tail -20 $(RELEASE_1_2)/build.log; exit 1; }; \
	cp $(RELEASE_1_2)/src/build/tutsan_dbf_eco/final/tutsan_dbf.def $(RELEASE_1_2)/tutsan_dbf.def.new; \
	$(call release_1_2_matches,$(RELEASE_1_2)/tutsan_dbf.def.new) || \
	  { echo "the rebuilt top differs from release 1.2's: $$(sha256sum < $(RELEASE_1_2)/tutsan_dbf.def.new)"; exit 1; }; \
	mv $(RELEASE_1_2)/tutsan_dbf.def.new $(RELEASE_1_2)/tutsan_dbf.def; \
	echo "$(RELEASE_1_2)/tutsan_dbf.def: rebuilt from $(RELEASE_1_2_COMMIT), equal to release 1.2's"

# The checksum must refuse a copy with one line added
release-1-2-top-selftest:
	test -f $(RELEASE_1_2)/tutsan_dbf.def || { echo "no $(RELEASE_1_2)/tutsan_dbf.def: make release-1-2-top first"; exit 1; }
	mkdir -p $(BUILD)/release_1_2_selftest
	{ cat $(RELEASE_1_2)/tutsan_dbf.def; echo "# planted"; } > $(BUILD)/release_1_2_selftest/tutsan_dbf.def
	if $(call release_1_2_matches,$(BUILD)/release_1_2_selftest/tutsan_dbf.def); then \
	  echo "the release 1.2 checksum passed a changed DEF"; exit 1; fi
	echo "a DEF with one line added is refused"

.PHONY: signoff-dropin
signoff-dropin: $(ECO_FINAL)/tutsan_dbf.def $(ECO_FINAL)/tutsan_dbf.gds $(ECO)/synth/tutsan_dbf.v release-1-2-top
	signoff run signoff/tutsan_dbf_dropin.toml --out $(BUILD)/signoff/tutsan_dbf_dropin
