# tutsan-dbf build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk

# Variants. The default is the six-element block of release 2.0. With
# VARIANT=e8 on the command line every target builds and checks the
# eight-element derivative E8 instead, under build/e8, from E8's design
# files, layout settings and sign-off configurations (make VARIANT=e8
# final-slice, make VARIANT=e8 floorplan-check). make signoff and make ci
# take in both, and make signoff-e8 and make ci-e8 run E8 alone.
VARIANT ?=
ifeq ($(VARIANT),)
BUILD := build
else ifeq ($(VARIANT),e8)
BUILD := build/e8
else
$(error VARIANT is empty for the six-element block or e8, not $(VARIANT))
endif

# Speed grades. The sample clock runs at 150 MHz (6.6667 ns) or at 137.5 MHz
# (7.2727 ns), and one database serves both. The layout is built for the
# faster grade: every constraint file that make or the layout flow reads
# takes CLK_SMP_PERIOD from the environment, every sign-off configuration
# names its grade, and the own checks that depend on the clock run at both.
# E8 has the 137.5 MHz grade alone and is laid out for it.
GRADES := $(if $(VARIANT),137,150 137)
CLK_SMP_PERIOD_150 := 6.6667
CLK_SMP_PERIOD_137 := 7.2727
export CLK_SMP_PERIOD := $(CLK_SMP_PERIOD_$(firstword $(GRADES)))
PLATFORM := ihp-sg13g2
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
SIGNOFF_HOME := /opt/signoff
PYTHON := python3

# Kit views
STD_LIB_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_LIB_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STD_LIB_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
# Extraction reads the kit's rules and the technology LEF's via resistance
# (flow/common/backend/corner_parasitics.tcl says which figure comes from
# where); every script that extracts takes both from the environment
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export RCX_RULES TECH_LEF
STD_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_lef = $(SRAM_DIR)/lef/$(1).lef
sram_lib = $(SRAM_DIR)/lib/$(1)_$(2).lib
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C

# Synthesis settings shared by both levels
SYNTH_TECH_LEF := $(TECH_LEF)
SYNTH_WIRE_RC := $(PLATFORM_DIR)/setRC.tcl
SYNTH_DONT_USE := sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1

# Cells that repair outside the layout flow must not use: the platform's list
LAYOUT_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
EQUIVALENCE_LIBS = $(STD_LIB_typ)

# Design files, layout settings and sign-off configurations of each level.
# E8 takes its own package, rotator and track generator from rtl/e8 and
# every other unit from rtl/.
ifeq ($(VARIANT),e8)
ELEMENTS := 8
ELEMENT_INDICES := 0 1 2 3 4 5 6 7
ROTATOR_ELEMENTS := 0-3 4-7
SLICE_DESIGN := designs/dbf_slice_e8.json
SLICE_CONFIG := flow/e8/slice/config.mk
TOP_CONFIG := flow/e8/top/config.mk
SLICE_SIGNOFF := dbf_slice_e8
TOP_SIGNOFF := tutsan_dbf_e8
ECO_SIGNOFF := tutsan_dbf_e8
VARIANT_RTL := rtl/e8/dbf_pkg.sv rtl/e8/dbf_rotator.sv rtl/e8/dbf_track_gen.sv
# E8's tree stage sets the boundary pairs early on purpose, by a buffer in
# front of each slice clock pin, for the trims after routing to delay
# (flow/e8/top/backend/post_cts.tcl), so its check at the tree only
# catches a tree that is off by more than that
TOP_TREE_BOUNDARY_LIMIT := 0.4
# E8's slice sign-off runs the top-level bench on E8's patched sources
SLICE_SIGNOFF_INPUTS := $(BUILD)/eco/patch.log
else
ELEMENTS := 6
ELEMENT_INDICES := 0 1 2 3 4 5
ROTATOR_ELEMENTS := 0-2 3-5
SLICE_DESIGN := designs/dbf_slice.json
SLICE_CONFIG := flow/slice/config.mk
TOP_CONFIG := flow/top/config.mk
SLICE_SIGNOFF := dbf_slice
TOP_SIGNOFF := tutsan_dbf
ECO_SIGNOFF := tutsan_dbf_eco
VARIANT_RTL :=
SLICE_SIGNOFF_INPUTS :=
endif

# A unit's file from rtl/, or the variant's own copy of it
variant_rtl = $(foreach file,$(1),$(or $(filter %/$(notdir $(file)),$(VARIANT_RTL)),$(file)))

# Content stamps: a stage reruns when the digest of its inputs and settings
# changes, whatever the files' dates say
# $(call stamp,INPUT_FILES,SETTINGS)
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) | sed 's| .*/| |'; echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# Layout flow
# $(call run_flow,CONFIG,WORK_HOME,TARGETS,VARIABLES)
run_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) FLOW_VARIANT=base \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) CTS_TOOL_ARGS='$(PNR_CTS_ARGS)' $(4) $(3)

# The routed ECO leaves the scan controls free, as the layout flow does, so
# that its repair sees the shift paths as well as the functional ones
ROUTED_ECO_SCAN := SCAN_PORTS_FREE=1

# ECO on a routed database: timing, load and antenna repair at the slow and
# fast corners, routing of the touched nets, fill and supply connections.
# It passes the database on unchanged when there is nothing to fix.
# DIODE_PINS, if given, lists block pins that get a diode beside them.
# $(call routed_eco,STAGE_DB,OUT_DB,WORK_DIR,SDC,SLOW_LIBS,FAST_LIBS,ROUTING_TCL,SETUP_MARGIN,HOLD_MARGIN[,DIODE_PINS])
define routed_eco
rm -rf $(3) && mkdir -p $(3)
$(if $(10),ECO_DIODE_PINS=$(abspath $(10))) \
$(ROUTED_ECO_SCAN) STAGE_DB=$(abspath $(1)) OUT_DB=$(abspath $(2)) ECO_DIR=$(abspath $(3)) SDC_FILE=$(abspath $(4)) \
  ECO_CORNERS="slow fast" LIB_FILES_slow="$(5)" LIB_FILES_fast="$(6)" ECO_ROUTING_TCL=$(abspath $(7)) \
  ECO_SETUP_MARGIN=$(8) ECO_HOLD_MARGIN=$(9) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_RUN) flow/common/backend/eco.tcl > $(3)/eco.log 2>&1 || { grep -i "error" $(3)/eco.log; exit 1; }
touch $(2)
grep "^eco:" $(3)/eco.log
endef

# ----------------------------------------------------------------------------
# Beam slice

SLICE := $(BUILD)/dbf_slice
SLICE_FLOW := $(SLICE)/flow
SLICE_RESULTS = $(SLICE_FLOW)/results/$(PLATFORM)/dbf_slice/base
SLICE_SDC := constraints/dbf_slice.func.sdc
SLICE_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist

# Sources as the sign-off design file lists them
design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL ?= $(call design_files,$(SLICE_DESIGN))

SLICE_SYNTH_LIBS := $(STD_LIB_slow) $(call sram_lib,$(SLICE_SRAM),$(SRAM_CORNER_slow))
SLICE_SYNTH_LEFS := $(STD_LEF) $(call sram_lef,$(SLICE_SRAM))
SLICE_FLOW_SCRIPTS := $(SLICE_CONFIG) $(wildcard flow/slice/*.tcl flow/slice/*.py flow/common/*.tcl flow/common/*.py)
ifneq ($(VARIANT),)
SLICE_FLOW_SCRIPTS += $(wildcard flow/$(VARIANT)/slice/*.tcl)
endif
SLICE_FLOW_VARS := SLICE_GEN=$(abspath $(SLICE)/floorplan_gen) SLICE_SDC=$(abspath $(SLICE_SDC))

# Synthesis
# Registers that load on an enable get clock gates with a test enable. The
# registers behind the slice's output pins keep an ungated clock, so that
# every register at the slice boundary sits on the one balanced tree.
SLICE_CLOCK_GATE_CELL := sg13g2_slgcp_1
SLICE_CLOCK_GATE_EXCEPT := u_beam_sum.bm_data* u_beam_sum.bm_valid* u_ctrl.cfg_rdata* u_ctrl.cfg_done* u_ctrl.cfg_ready*

$(SLICE)/synth.sum: FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk,$(SLICE_SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SLICE_CLOCK_GATE_CELL) $(SLICE_CLOCK_GATE_EXCEPT))

$(SLICE)/files.f: $(SLICE)/synth.sum
	printf '%s\n' $(abspath $(SLICE_RTL)) > $@

# Synthesis constraints: the reset gets a clocked input delay in place of
# its bound and hold exception, and scan_mode one too, so that the reset
# that the synchronizer puts out counts as timed and the enables of the
# registers behind it can become clock gates. The layout and sign-off read
# the committed constraints.
$(SLICE)/synthesis.sdc: $(SLICE)/synth.sum
	grep -v 'get_ports rst_bm_n' $(SLICE_SDC) > $@
	echo 'set_input_delay 0 -clock clk_bm [get_ports {rst_bm_n scan_mode}]' >> $@

$(SLICE)/synth/dbf_slice.v: $(SLICE)/synth.sum $(SLICE)/files.f $(SLICE)/synthesis.sdc
	$(call synthesize,dbf_slice,$(abspath $(SLICE)/files.f),$(abspath $(SLICE)/synthesis.sdc),$(SLICE)/synth)
	grep -h "^cells\|^area\|slack" $(SLICE)/synth/results.txt || true

$(SLICE)/synth/dbf_slice.v: SYNTH_LIBS = $(SLICE_SYNTH_LIBS)
$(SLICE)/synth/dbf_slice.v: SYNTH_CLOCK_GATE_CELL = $(SLICE_CLOCK_GATE_CELL)
$(SLICE)/synth/dbf_slice.v: SYNTH_CLOCK_GATE_EXCEPT = $(SLICE_CLOCK_GATE_EXCEPT)
$(SLICE)/synth/dbf_slice.v: SYNTH_LEFS = $(SLICE_SYNTH_LEFS)

.PHONY: synth-slice
synth-slice: $(SLICE)/synth/dbf_slice.v

# Floorplan: sizes, macros and pins from the synthesized area, then scan
# flops, tap rows and the grid
$(SLICE)/floorplan.sum: $(SLICE)/synth/dbf_slice.v FORCE
	$(call stamp,$(SLICE)/synth/dbf_slice.v $(SLICE)/synth/cells.txt $(SLICE_SDC) $(SLICE_FLOW_SCRIPTS),$(PNR_THREADS))

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.sum
	rm -rf $(SLICE_FLOW) $(SLICE)/floorplan_gen
	$(PYTHON) flow/slice/floorplan.py --cells $(SLICE)/synth/cells.txt \
	  --netlist $(SLICE)/synth/dbf_slice.v --config $(SLICE_CONFIG) --out $(SLICE)/floorplan_gen
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE)/synth/dbf_slice.v $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call run_flow,$(SLICE_CONFIG),$(SLICE_FLOW),do-1_synth do-floorplan,$(SLICE_FLOW_VARS))
	cp $(SLICE_RESULTS)/2_floorplan.sdc $(SLICE)/floorplan.sdc
	cp $(SLICE_RESULTS)/2_floorplan.odb $@

.PHONY: floorplan-slice
floorplan-slice: $(SLICE)/floorplan.odb

# Placement: global placement, scan stitching, repair, detailed placement
$(SLICE)/place.sum: $(SLICE)/floorplan.odb FORCE
	$(call stamp,$(SLICE)/floorplan.odb $(SLICE)/floorplan.sdc $(SLICE_FLOW_SCRIPTS),$(PNR_THREADS))

$(SLICE)/place.odb: $(SLICE)/place.sum
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE)/floorplan.odb $(SLICE_RESULTS)/2_floorplan.odb
	cp $(SLICE)/floorplan.sdc $(SLICE_RESULTS)/2_floorplan.sdc
	$(call run_flow,$(SLICE_CONFIG),$(SLICE_FLOW),do-place,$(SLICE_FLOW_VARS))
	cp $(SLICE_RESULTS)/3_place.odb $@
	STAGE_DB=$@ SDC_FILE=$(SLICE_SDC) LIB_FILES="$(SLICE_SYNTH_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/common/report_timing.tcl > $(SLICE)/place_timing.txt 2>&1
	sed -n '/^summary/,$$p' $(SLICE)/place_timing.txt

# Products of the placed database: DEF, views, netlist and picture
$(SLICE)/products.sum: $(SLICE)/place.odb FORCE
	$(call stamp,$(SLICE)/place.odb $(SLICE_SDC) $(wildcard flow/common/*.tcl),$(PNR_THREADS))

$(SLICE)/placed.def: $(SLICE)/products.sum
	STAGE_DB=$(SLICE)/place.odb OUT_DEF=$@ $(PNR_RUN) flow/common/write_def.tcl > $(SLICE)/write_def.log 2>&1

.PHONY: place-slice
place-slice: $(SLICE)/place.odb $(SLICE)/placed.def
	STAGE_DB=$(SLICE)/place.odb SDC_FILE=$(SLICE_SDC) LIB_FILES="$(SLICE_SYNTH_LIBS)" \
	  $(PNR_RUN) flow/common/check_placed.tcl > $(SLICE)/check_placed.log 2>&1 || \
	  { grep "^FAIL" $(SLICE)/check_placed.log; exit 1; }
	tail -1 $(SLICE)/check_placed.log

# The placed checks must fail on a constraint that matches nothing
.PHONY: placed-check-selftest
placed-check-selftest: $(SLICE)/place.odb
	{ cat $(SLICE_SDC); echo 'set_false_path -to [get_pins no_such_cell/D]'; } > $(SLICE)/planted.sdc
	if STAGE_DB=$(SLICE)/place.odb SDC_FILE=$(SLICE)/planted.sdc LIB_FILES="$(SLICE_SYNTH_LIBS)" \
	  $(PNR_RUN) flow/common/check_placed.tcl > $(SLICE)/check_planted.log 2>&1; then \
	  echo "placed checks passed a planted fault"; exit 1; fi
	grep "^FAIL" $(SLICE)/check_planted.log

# Views for the top: abstract LEF and one timing view per corner, each in a
# session of its own, from an SDC without the driving cells
$(SLICE)/abstract/dbf_slice.sdc: $(SLICE)/products.sum
	mkdir -p $(@D)
	grep -v "^set_driving_cell" $(SLICE_SDC) > $@

$(SLICE)/abstract/dbf_slice.lef: $(SLICE)/products.sum
	mkdir -p $(@D)
	STAGE_DB=$(SLICE)/place.odb OUT_LEF=$@ $(PNR_RUN) flow/common/write_abstract.tcl > $(SLICE)/abstract/lef.log 2>&1

$(SLICE)/abstract/dbf_slice_%.lib: $(SLICE)/products.sum $(SLICE)/abstract/dbf_slice.sdc
	STAGE_DB=$(SLICE)/place.odb SDC_FILE=$(SLICE)/abstract/dbf_slice.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIB_FILES="$(STD_LIB_$*) $(call sram_lib,$(SLICE_SRAM),$(SRAM_CORNER_$*))" \
	  VIEW_NAME=dbf_slice_$* OUT_LIB=$@ $(PNR_RUN) flow/common/write_timing_view.tcl > $(SLICE)/abstract/$*.log 2>&1

.PHONY: slice-abstract
slice-abstract: $(SLICE)/abstract/dbf_slice.lef \
  $(foreach corner,slow typ fast,$(SLICE)/abstract/dbf_slice_$(corner).lib)

# Equivalence of the placed netlist with the RTL, scan held off
$(SLICE)/place.v: $(SLICE)/products.sum
	STAGE_DB=$(SLICE)/place.odb OUT_NETLIST=$@ REMOVED_PORTS="scan_out*" \
	  $(PNR_RUN) flow/common/write_netlist.tcl > $(SLICE)/write_netlist.log 2>&1

.PHONY: equivalence-slice
equivalence-slice: EQUIVALENCE_LIBS += $(call sram_lib,$(SLICE_SRAM),$(SRAM_CORNER_typ))
equivalence-slice: $(SLICE)/place.v
	$(call prove_equal,$(SLICE)/equivalence,dbf_slice,$(abspath $(SLICE)/files.f),$(SLICE)/place.v,$(SLICE)/synth/stages,clk_bm,scan_en=0 scan_mode=0,scan_out)

# Layout picture
$(SLICE)/placed.png: $(SLICE)/products.sum $(SLICE)/placed.def
	STAGE_DEF=$(SLICE)/placed.def OUT_PNG=$@ LEF_FILES="$(TECH_LEF) $(STD_LEF) $(call sram_lef,$(SLICE_SRAM))" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/picture.tcl > $(SLICE)/picture.log 2>&1

.PHONY: picture-slice
picture-slice: $(SLICE)/placed.png

# Checks
.PHONY: floorplan-check floorplan-check-selftest early-slice
floorplan-check: $(SLICE)/placed.def
	$(PYTHON) scripts/check_floorplan.py slice --def $(SLICE)/placed.def --config $(SLICE_CONFIG) \
	  --lef $(TECH_LEF) $(STD_LEF) $(call sram_lef,$(SLICE_SRAM)) --cells $(SLICE)/synth/cells.txt \
	  --utilization 53 --orientations N

floorplan-check-selftest:
	$(PYTHON) scripts/check_floorplan.py selftest

early-slice: $(SLICE)/placed.def
	signoff run signoff/$(SLICE_SIGNOFF).toml --early $(SLICE)/placed.def --out $(BUILD)/signoff/early_dbf_slice

# Clock tree, routing, GDS and routed views of the slice
-include flow/slice/backend.mk

# ----------------------------------------------------------------------------
# Top level

-include flow/top/top.mk

# ----------------------------------------------------------------------------
# Identification register, added by ECO on the routed top. The patched
# sources are built under build/eco, and the ECO's top is the released top.

ECO := $(BUILD)/tutsan_dbf_eco
ECO_FINAL := $(ECO)/final
TRIAL := $(BUILD)/tutsan_dbf_trial
TRIAL_FINAL := $(TRIAL)/final
include scripts/eco_sources.mk
-include flow/eco/eco.mk

# The released top at the 150 MHz grade: the same database, and the 150 MHz
# slice run for the level check
.PHONY: signoff-eco-150
signoff-eco-150: $(ECO_FINAL)/tutsan_dbf.def $(ECO_FINAL)/tutsan_dbf.gds $(ECO)/synth/tutsan_dbf.v
	signoff run signoff/tutsan_dbf_eco_150.toml --out $(BUILD)/signoff/tutsan_dbf_eco_150

# Released top, whose final files, full sign-off run and design file the
# project's own checks and the hand-off read. In release 1.2 it is the ECO's
# top. Release 1.1's is checked with RELEASE_TOP_FINAL=build/tutsan_dbf/final
# RELEASE_TOP_RUN=build/signoff/tutsan_dbf RELEASE_DESIGN=design.json.
RELEASE_TOP_FINAL ?= $(ECO_FINAL)
RELEASE_TOP_RUN ?= $(BUILD)/signoff/$(ECO_SIGNOFF)
RELEASE_DESIGN ?= designs/$(ECO_SIGNOFF).json

# Scan shift through every chain, and the four-state runs
include flow/common/scan.mk
include scripts/verify.mk
include scripts/cases_e8.mk

# Idle power against four-beam power, and flat timing across the levels
include scripts/power.mk
include scripts/flat.mk
include scripts/baseline.mk
include flow/common/pictures.mk

# ----------------------------------------------------------------------------
# Hand-off views of the slice and the released top: GDS, abstract LEF,
# netlist, and for each corner a timing view and parasitics, with the
# constraints of both modes and a manifest of them all

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast

# Constraints of the functional mode at each speed grade, and of the shift
# mode, which is the same at both
HANDOFF_SDC_KINDS := $(addprefix func_,$(GRADES)) shift
handoff_sdc_mode = $(word 1,$(subst _, ,$(1)))
handoff_sdc_grade = $(if $(word 2,$(subst _, ,$(1))),CLK_SMP_PERIOD=$(CLK_SMP_PERIOD_$(word 2,$(subst _, ,$(1)))))

# Views written from the final databases. They are kept apart from the
# hand-off folder, which every run empties.
HANDOFF_VIEWS := $(BUILD)/handoff_views
HANDOFF_SLICE := $(HANDOFF_VIEWS)/dbf_slice
HANDOFF_TOP := $(HANDOFF_VIEWS)/tutsan_dbf

# Each session of the hand-off, and the views it makes, on four threads
handoff handoff-sdc-selftest: PNR_THREADS = 4

HANDOFF_SCRIPTS := flow/common/write_abstract.tcl flow/common/check_pin_antennas.py \
  flow/common/backend/write_routed_view.tcl flow/common/backend/write_handoff_sdc.tcl \
  flow/common/backend/corner_parasitics.tcl $(RCX_RULES) $(TECH_LEF)

# The final files are read where the layout flow left them and are never
# prerequisites, so that a hand-off run cannot start the flow. A content
# stamp of them makes the views again when they change.
$(HANDOFF_SLICE)/inputs.sum: FORCE
	$(call stamp,$(SLICE_FINAL)/dbf_slice.odb $(SLICE_SDC) constraints/dbf_slice.shift.sdc $(HANDOFF_SCRIPTS),$(SLICE_FINAL))

$(HANDOFF_TOP)/inputs.sum: FORCE
	$(call stamp,$(addprefix $(RELEASE_TOP_FINAL)/tutsan_dbf.,odb def) $(TOP_SDC) $(TOP_SHIFT_SDC) \
	  $(STD_LEF) $(TOP_SRAM_LEFS) $(SLICE_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(call top_libs,$(corner))) \
	  $(HANDOFF_SCRIPTS),$(RELEASE_TOP_FINAL))

$(HANDOFF_TOP)/tutsan_dbf.view.sdc: $(HANDOFF_TOP)/inputs.sum
	grep -v "^set_driving_cell" $(TOP_SDC) > $@

$(HANDOFF_TOP)/tutsan_dbf.lef: $(HANDOFF_TOP)/inputs.sum
	STAGE_DB=$(RELEASE_TOP_FINAL)/tutsan_dbf.odb OUT_LEF=$@ $(PNR_RUN) flow/common/write_abstract.tcl > $(HANDOFF_TOP)/lef.log 2>&1
	$(PYTHON) flow/common/check_pin_antennas.py $@ --def $(RELEASE_TOP_FINAL)/tutsan_dbf.def \
	  --cell-lef $(STD_LEF) $(TOP_SRAM_LEFS) $(SLICE_LEF) > $(HANDOFF_TOP)/pin_antennas.txt || { cat $(HANDOFF_TOP)/pin_antennas.txt; exit 1; }
	cat $(HANDOFF_TOP)/pin_antennas.txt

$(HANDOFF_TOP)/tutsan_dbf_%.lib: $(HANDOFF_TOP)/inputs.sum $(HANDOFF_TOP)/tutsan_dbf.view.sdc
	STAGE_DB=$(RELEASE_TOP_FINAL)/tutsan_dbf.odb SDC_FILE=$(HANDOFF_TOP)/tutsan_dbf.view.sdc LIB_FILES="$(call top_libs,$*)" \
	  CORNER=$* SPEF_DIR=$(HANDOFF_TOP)/view_$*_spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_NAME=tutsan_dbf_$* OUT_LIB=$@ \
	  $(PNR_RUN) flow/common/backend/write_routed_view.tcl > $(HANDOFF_TOP)/view_$*.log 2>&1
	rm -rf $(HANDOFF_TOP)/view_$*_spef

# Parasitics of a final database at every corner, named LEVEL_CORNER.spef
# $(call handoff_spefs,DATABASE,LEVEL,FOLDER)
define handoff_spefs
STAGE_DB=$(1) OUT_DIR=$(3)/spef CORNERS="$(HANDOFF_CORNERS)" \
  $(PNR_RUN) flow/common/backend/write_spefs.tcl > $(HANDOFF)/logs/$(2)_spef.log 2>&1
for corner in $(HANDOFF_CORNERS); do mv $(3)/spef/$$corner.spef $(3)/$(2)_$$corner.spef; done
rm -rf $(3)/spef
endef

# Constraints of each mode as read on the final database, with every
# corner's extracted wires, and written back as plain SDC. The committed
# files source the sign-off helper, which an integrator does not have.
# $(call handoff_sdc,DATABASE,SDC,LIBS_MACRO,OUT[,ENVIRONMENT])
define handoff_sdc
mkdir -p $(@D)
$(5) STAGE_DB=$(1) SDC_FILE=$(abspath $(2)) OUT_SDC=$(4) CORNERS="$(HANDOFF_CORNERS)" \
  $(foreach corner,$(HANDOFF_CORNERS),LIB_FILES_$(corner)="$(call $(3),$(corner))") \
  SPEF_DIR=$(basename $(4))_spef PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_RUN) flow/common/backend/write_handoff_sdc.tcl > $(basename $(4)).log 2>&1 || { tail -5 $(basename $(4)).log; exit 1; }
rm -rf $(basename $(4))_spef
endef

# $(call handoff_sdc_rules,KIND)
define handoff_sdc_rules
$(HANDOFF_SLICE)/dbf_slice.$(1).sdc: $(HANDOFF_SLICE)/inputs.sum constraints/dbf_slice.$(call handoff_sdc_mode,$(1)).sdc
	$$(call handoff_sdc,$(SLICE_FINAL)/dbf_slice.odb,constraints/dbf_slice.$(call handoff_sdc_mode,$(1)).sdc,slice_corner_libs,$$@,$(call handoff_sdc_grade,$(1)))

$(HANDOFF_TOP)/tutsan_dbf.$(1).sdc: $(HANDOFF_TOP)/inputs.sum constraints/tutsan_dbf.$(call handoff_sdc_mode,$(1)).sdc
	$$(call handoff_sdc,$(RELEASE_TOP_FINAL)/tutsan_dbf.odb,constraints/tutsan_dbf.$(call handoff_sdc_mode,$(1)).sdc,top_libs,$$@,$(call handoff_sdc_grade,$(1)))
endef

$(foreach kind,$(HANDOFF_SDC_KINDS),$(eval $(call handoff_sdc_rules,$(kind))))

HANDOFF_SDCS := $(foreach kind,$(HANDOFF_SDC_KINDS),$(HANDOFF_SLICE)/dbf_slice.$(kind).sdc $(HANDOFF_TOP)/tutsan_dbf.$(kind).sdc)

# Read-back of a hand-off SDC at one corner, in a fresh session with the
# kit's libraries and the level's netlist alone. The slices are empty boxes
# in the top's netlist there. A warning after the SDC is opened fails it
# too, because a name that matches nothing is only a warning.
handoff_kit_libs_dbf_slice = $(STD_LIB_$(1)) $(call sram_lib,$(SLICE_SRAM),$(SRAM_CORNER_$(1)))
handoff_kit_libs_tutsan_dbf = $(STD_LIB_$(1)) $(call sram_lib,$(DELAY_SRAM),$(SRAM_CORNER_$(1))) \
  $(call sram_lib,$(TABLE_SRAM),$(SRAM_CORNER_$(1)))

# $(call read_handoff_sdc,SDC,NETLIST,LEVEL,CORNER,LOG)
read_handoff_sdc = SDC_FILE=$(1) NETLIST=$(2) TOP_MODULE=$(3) CORNER=$(4) \
  $(foreach corner,$(HANDOFF_CORNERS),LIB_FILES_$(corner)="$(call handoff_kit_libs_$(3),$(corner))") \
  $(PNR_RUN) flow/common/backend/check_handoff_sdc.tcl > $(5) 2>&1 && grep -q "^sdc: read$$" $(5) && \
  ! sed -n '/^sdc: reading/,$$p' $(5) | grep -q "WARNING\|ERROR\|Error"

# $(call check_handoff_sdcs,LEVEL,FOLDER)
define check_handoff_sdcs
for mode in $(HANDOFF_SDC_KINDS); do for corner in $(HANDOFF_CORNERS); do \
  log=$(HANDOFF)/logs/$(1).$$mode.read_$$corner.log; \
  $(call read_handoff_sdc,$(2)/$(1).$$mode.sdc,$(2)/$(1).v,$(1),$$corner,$$log) || \
  { echo "FAIL $(1).$$mode.sdc at $$corner"; sed -n '/^sdc: reading/,$$p' $$log | grep -m5 "WARNING\|ERROR\|Error"; exit 1; }; \
done; done
echo "$(1): $(HANDOFF_SDC_KINDS) SDC read back cleanly at $(HANDOFF_CORNERS)"
endef

# The slice's own routed views come from its layout flow, which writes them
# for the top as well
.PHONY: handoff
handoff: $(HANDOFF_TOP)/tutsan_dbf.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/tutsan_dbf_$(corner).lib) \
  $(HANDOFF_SDCS)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/dbf_slice $(HANDOFF)/tutsan_dbf $(HANDOFF)/logs
	cp $(SLICE_FINAL)/dbf_slice.gds $(SLICE_FINAL)/dbf_slice.lef $(SLICE_FINAL)/dbf_slice.v \
	  $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_FINAL)/dbf_slice_$(corner).lib) \
	  $(foreach kind,$(HANDOFF_SDC_KINDS),$(HANDOFF_SLICE)/dbf_slice.$(kind).sdc) $(HANDOFF)/dbf_slice/
	cp $(RELEASE_TOP_FINAL)/tutsan_dbf.gds $(HANDOFF_TOP)/tutsan_dbf.lef $(RELEASE_TOP_FINAL)/tutsan_dbf.v \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/tutsan_dbf_$(corner).lib) \
	  $(foreach kind,$(HANDOFF_SDC_KINDS),$(HANDOFF_TOP)/tutsan_dbf.$(kind).sdc) $(HANDOFF)/tutsan_dbf/
	$(call check_handoff_sdcs,dbf_slice,$(HANDOFF)/dbf_slice)
	$(call check_handoff_sdcs,tutsan_dbf,$(HANDOFF)/tutsan_dbf)
	$(call handoff_spefs,$(SLICE_FINAL)/dbf_slice.odb,dbf_slice,$(HANDOFF)/dbf_slice)
	$(call handoff_spefs,$(RELEASE_TOP_FINAL)/tutsan_dbf.odb,tutsan_dbf,$(HANDOFF)/tutsan_dbf)
	$(PYTHON) flow/common/handoff_manifest.py $(HANDOFF) --level dbf_slice=$(SLICE_FINAL) \
	  --level tutsan_dbf=$(RELEASE_TOP_FINAL) --commit "$$(git describe --always --dirty)" \
	  --modes "$(HANDOFF_SDC_KINDS)"

# The read-back must pass the written SDC as it is, and fail on the
# committed SDC, which sources the sign-off helper, and on a written one with
# a pin that the netlist lacks
HANDOFF_SELFTEST := $(BUILD)/handoff_selftest

.PHONY: handoff-sdc-selftest
handoff-sdc-selftest: $(HANDOFF_SLICE)/dbf_slice.$(firstword $(HANDOFF_SDC_KINDS)).sdc
	rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	$(call read_handoff_sdc,$<,$(SLICE_FINAL)/dbf_slice.v,dbf_slice,typ,$(HANDOFF_SELFTEST)/written.log) || \
	  { echo "read-back failed on the written SDC"; tail -5 $(HANDOFF_SELFTEST)/written.log; exit 1; }
	cp $(SLICE_SDC) $(HANDOFF_SELFTEST)/committed.sdc
	{ cat $<; echo 'set_false_path -to [get_pins no_such_cell/D]'; } > $(HANDOFF_SELFTEST)/planted.sdc
	for case in committed planted; do \
	  if $(call read_handoff_sdc,$(HANDOFF_SELFTEST)/$$case.sdc,$(SLICE_FINAL)/dbf_slice.v,dbf_slice,typ,$(HANDOFF_SELFTEST)/$$case.log); then \
	    echo "read-back passed the $$case SDC"; exit 1; fi; \
	  echo "$$case: $$(sed -n '/^sdc: reading/,$$p' $(HANDOFF_SELFTEST)/$$case.log | grep -m1 "WARNING\|ERROR\|Error")"; \
	done

# ----------------------------------------------------------------------------
# Release 2.0 unchanged: the six-element synthesized netlists and final DEFs
# of both levels and of the ECO's top must equal those of the clean build of
# 7825d2e byte for byte. The files are read where the build left them and
# are never prerequisites, so that the check cannot start the flow. The
# self-test must fail on a netlist with one line added.
RELEASE_2_0_SUMS := runs/release_2_0.sha256

.PHONY: release-2-0-unchanged release-2-0-unchanged-selftest
release-2-0-unchanged:
	@test -z "$(VARIANT)" || { echo "release 2.0 is the six-element block"; exit 1; }
	cd $(BUILD) && grep -v '^#' $(CURDIR)/$(RELEASE_2_0_SUMS) | sha256sum --check --strict
	@echo "release 2.0 unchanged: $$(grep -vc '^#' $(RELEASE_2_0_SUMS)) files equal"

release-2-0-unchanged-selftest:
	rm -rf $(BUILD)/release_2_0_selftest && mkdir -p $(BUILD)/release_2_0_selftest/dbf_slice/synth
	{ cat $(SLICE)/synth/dbf_slice.v; echo '// planted'; } > $(BUILD)/release_2_0_selftest/dbf_slice/synth/dbf_slice.v
	if cd $(BUILD)/release_2_0_selftest && grep 'dbf_slice/synth/dbf_slice.v' $(CURDIR)/$(RELEASE_2_0_SUMS) | \
	  sha256sum --check --strict; then echo "the check passed a changed netlist"; exit 1; fi

# ----------------------------------------------------------------------------
# Cell counts: each level synthesized again with its units kept apart, for
# counting only, and each level's final layout by cell class. COUNT_SLICE_DEF
# and COUNT_TOP_DEF can name the layouts of another build.

COUNTS := $(BUILD)/counts
COUNT_SLICE_DEF ?= $(SLICE_FINAL)/dbf_slice.def
COUNT_TOP_DEF ?= $(TOP_FINAL)/tutsan_dbf.def

SLICE_UNITS := dbf_interp dbf_rotator dbf_coef_fetch dbf_beam_sum dbf_slice_ctrl
SLICE_UNIT_GROUPS := --unit 'interpolators=g_element*.u_interp' --unit 'rotators=u_rotator*' \
  --unit 'fetch=u_fetch*' --unit 'beam sum=u_beam_sum' --unit 'slice control=u_ctrl' \
  --rest 'input registers'
TOP_UNITS := dbf_input dbf_delay_line dbf_track_gen dbf_clk_ctrl dbf_apb_regs dbf_out_merge \
  dbf_async_fifo dbf_link_out
TOP_UNIT_GROUPS := --unit 'input=u_input' --unit 'delay lines=g_delay*.u_delay' --unit 'generator=u_track' \
  --unit 'clock control=u_clk_ctrl' --unit 'APB registers=u_regs' --unit 'merge=u_merge' \
  --unit 'FIFO=u_fifo' --unit 'link out=u_link' --rest 'reset synchronizers, buffers'

$(COUNTS)/dbf_slice/dbf_slice.v: $(SLICE)/files.f $(SLICE_SDC)
	$(call synthesize,dbf_slice,$(abspath $(SLICE)/files.f),$(abspath $(SLICE_SDC)),$(@D))

$(COUNTS)/dbf_slice/dbf_slice.v: SYNTH_LIBS = $(SLICE_SYNTH_LIBS)
$(COUNTS)/dbf_slice/dbf_slice.v: SYNTH_LEFS = $(SLICE_SYNTH_LEFS)
$(COUNTS)/dbf_slice/dbf_slice.v: SYNTH_KEEP_UNITS = $(SLICE_UNITS)

# The constraints find each beam clock's stop gate by a walk back from the
# slice's clock pin, which only works in a flat netlist. The counting run
# names the gates' outputs inside the kept clock control instead.
$(COUNTS)/tutsan_dbf.sdc: $(TOP)/synthesis.sdc
	mkdir -p $(@D)
	sed 's/\[stop_gate_output u_slice\$$beam\]/[get_pins "u_clk_ctrl\/g_gate\\[$$beam\\].u_gate.u_gate\/GCLK"]/' $< > $@
	grep -q 'get_pins "u_clk_ctrl/g_gate' $@ || { echo "no stop gate walk in $<"; exit 1; }

$(COUNTS)/tutsan_dbf/tutsan_dbf.v: $(TOP)/files.f $(COUNTS)/tutsan_dbf.sdc
	$(call synthesize,tutsan_dbf,$(abspath $(TOP)/files.f),$(abspath $(COUNTS)/tutsan_dbf.sdc),$(@D))

$(COUNTS)/tutsan_dbf/tutsan_dbf.v: SYNTH_CLOCK_GATE_CELL = $(TOP_CLOCK_GATE_CELL)
$(COUNTS)/tutsan_dbf/tutsan_dbf.v: SYNTH_LIBS = $(call top_libs,slow)
$(COUNTS)/tutsan_dbf/tutsan_dbf.v: SYNTH_LEFS = $(TOP_SYNTH_LEFS)
$(COUNTS)/tutsan_dbf/tutsan_dbf.v: SYNTH_KEEP_UNITS = $(TOP_UNITS)

.PHONY: cell-counts
cell-counts: $(COUNTS)/dbf_slice/dbf_slice.v $(COUNTS)/tutsan_dbf/tutsan_dbf.v $(COUNT_SLICE_DEF) $(COUNT_TOP_DEF)
	$(PYTHON) flow/common/backend/cell_counts.py units $(COUNTS)/dbf_slice/dbf_slice.v --top dbf_slice \
	  $(SLICE_UNIT_GROUPS) > $(COUNTS)/dbf_slice/units.txt
	$(PYTHON) flow/common/backend/cell_counts.py units $(COUNTS)/tutsan_dbf/tutsan_dbf.v --top tutsan_dbf \
	  $(TOP_UNIT_GROUPS) > $(COUNTS)/tutsan_dbf/units.txt
	$(PYTHON) flow/common/backend/cell_counts.py classes $(COUNT_SLICE_DEF) > $(COUNTS)/dbf_slice/classes.txt
	$(PYTHON) flow/common/backend/cell_counts.py classes $(COUNT_TOP_DEF) > $(COUNTS)/tutsan_dbf/classes.txt
	for level in dbf_slice tutsan_dbf; do for table in units classes; do \
	  echo "$$level, $$table"; cat $(COUNTS)/$$level/$$table.txt; done; done

# Clock buffers and inverters of drive 4 and more in the slice and the
# released top, and the check must fail on a slice whose first tree inverter
# is a drive-2 one. The DEFs are read where the layout flow left them and are
# never prerequisites, so that the check cannot start the flow.
.PHONY: clock-cells-check clock-cells-selftest
clock-cells-check:
	$(PYTHON) flow/common/check_clock_cells.py $(SLICE_FINAL)/dbf_slice.def | tail -1
	$(PYTHON) flow/common/check_clock_cells.py $(RELEASE_TOP_FINAL)/tutsan_dbf.def | tail -1

clock-cells-selftest:
	mkdir -p $(BUILD)/clock_cells_selftest
	sed '0,/\(- clkbuf_[^ ]*\) sg13g2_inv_4 /s//\1 sg13g2_inv_2 /' $(SLICE_FINAL)/dbf_slice.def > $(BUILD)/clock_cells_selftest/weak.def
	if $(PYTHON) flow/common/check_clock_cells.py $(BUILD)/clock_cells_selftest/weak.def > $(BUILD)/clock_cells_selftest/result.txt; then \
	  echo "the clock cell check passed a drive-2 tree inverter"; exit 1; fi
	grep "^FAIL\|^CLOCK CELLS" $(BUILD)/clock_cells_selftest/result.txt

# The whole build: the slice to its routed views first, so that the top is
# synthesized and laid out against them, then release 1.1's top, the ECO on
# it, and the hand-off views and pictures of the released top
.PHONY: all
all:
	$(MAKE) final-slice slice-routed-views
	$(MAKE) final-top
	$(MAKE) final-eco
	$(MAKE) handoff
	$(MAKE) pictures

# Sign-off of the slice and the released top from a clean build, and the
# project's own checks: at both speed grades for the six-element block, at
# 137.5 MHz for E8. The pre-ECO top is the ECO's start and is not signed off
# again here (make signoff-top signoff-top-150). The top's level check reads
# the slice run of its grade, so the slices go first.
# E8 runs its own extra cases, from the six-element make whose sources give
# their cell models, and counts its cells by unit and class.
OWN_CHECKS := revision-paths revision-paths-selftest eco-timing-selftest floorplan-check \
  floorplan-check-top views-check-selftest pin-antennas-selftest clock-cells-check clock-cells-selftest \
  scan-shift-slice scan-shift-top
ifeq ($(VARIANT),)
OWN_CHECKS += release-2-0-unchanged release-2-0-unchanged-selftest
SIGNOFF_SLICES := signoff-slice signoff-slice-150
SIGNOFF_TOPS := signoff-eco signoff-eco-150
OWN_RUNS := four-state-stops four-state-reset reset-crossing reset-crossing-selftest extra-cases extra-cases-selftest power-idle flat-timing antenna-strict antenna-strict-selftest
else
SIGNOFF_SLICES := signoff-slice
SIGNOFF_TOPS := signoff-eco
OWN_RUNS := four-state-stops four-state-reset reset-crossing reset-crossing-selftest e8-extra-cases power-idle flat-timing antenna-strict antenna-strict-selftest cell-counts
endif

.PHONY: e8-extra-cases
e8-extra-cases:
	$(MAKE) VARIANT= eco-sources extra-cases-e8 extra-cases-e8-selftest

# Targets in makes of their own, all at once, without a shared job server,
# so that each runs its stages one at a time as it would alone
# $(call side_by_side,TARGETS)
side_by_side = status=0; pids=; \
  for target in $(1); do $(MAKE) $$target & pids="$$pids $$!"; done; \
  for pid in $$pids; do wait $$pid || status=1; done; exit $$status

.PHONY: signoff-build
signoff-build: all
	$(MAKE) -j2 $(SIGNOFF_SLICES)
	$(MAKE) -j2 $(SIGNOFF_TOPS)
	$(MAKE) $(OWN_CHECKS)
	$(MAKE) $(OWN_RUNS)

# make signoff builds and signs off the six-element block and E8 side by
# side, E8 with its own log; make signoff-e8 does E8 alone
.PHONY: signoff signoff-e8 signoff-e8-log
ifeq ($(VARIANT),)
signoff:
	+$(call side_by_side,signoff-build signoff-e8-log)
else
signoff: signoff-build
endif

signoff-e8:
	$(MAKE) VARIANT=e8 signoff-build

signoff-e8-log:
	mkdir -p $(BUILD)/e8
	@echo "E8: make signoff-e8 > $(BUILD)/e8/signoff.log"
	$(MAKE) signoff-e8 > $(BUILD)/e8/signoff.log 2>&1 || { tail -40 $(BUILD)/e8/signoff.log; exit 1; }
	grep "^SIGNOFF\|PASS\|FAIL" $(BUILD)/e8/signoff.log | tail -40

# ----------------------------------------------------------------------------
# Continuous integration: model tests, the bench on the RTL, the slice through
# placement with its checks and equivalence, and both levels' early sign-off.
# The RTL checks and the layout run side by side, and E8 beside them.

.PHONY: cases ci ci-build ci-rtl ci-layout ci-e8 ci-e8-log
cases:
	$(PYTHON) model/design_filter.py
	$(PYTHON) model/gen_cases.py

ifeq ($(VARIANT),)
ci:
	+$(call side_by_side,ci-rtl ci-layout ci-e8-log)

ci-build:
	+$(call side_by_side,ci-rtl ci-layout)

ci-rtl:
	$(PYTHON) -m pytest -q model/test_model.py
	signoff run signoff/tutsan_dbf.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_tutsan_dbf
	$(MAKE) extra-cases extra-cases-selftest
	$(MAKE) eco-sources
	$(MAKE) extra-cases-e8 extra-cases-e8-selftest
	signoff run signoff/tutsan_dbf_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci_tutsan_dbf_eco
	signoff run signoff/tutsan_dbf_150.toml --only lock,design,bench --out $(BUILD)/signoff/ci_tutsan_dbf_150
	signoff run signoff/tutsan_dbf_eco_150.toml --only lock,design,bench --out $(BUILD)/signoff/ci_tutsan_dbf_eco_150

ci-layout:
	$(MAKE) place-slice placed-check-selftest equivalence-slice floorplan-check floorplan-check-selftest early-slice
	$(MAKE) scan-shift-slice scan-shift-selftest
	$(MAKE) place-top floorplan-check-top early-top
else
ci: ci-build

# E8: its patched sources, both levels' configurations and the bench, and
# beside them the slice through placement, then the top placed against the
# placed slice's views, each level with its floorplan check and early
# sign-off
ci-build:
	+$(call side_by_side,ci-rtl ci-layout)

ci-rtl:
	$(MAKE) eco-sources
	signoff run signoff/$(ECO_SIGNOFF).toml --only lock,design,bench --out $(BUILD)/signoff/ci_$(ECO_SIGNOFF)
	signoff run signoff/$(SLICE_SIGNOFF).toml --only lock,design --out $(BUILD)/signoff/ci_$(SLICE_SIGNOFF)

ci-layout:
	$(MAKE) place-slice floorplan-check early-slice
	$(MAKE) TOP_SLICE_VIEWS=placed place-top floorplan-check-top early-top
endif

ci-e8:
	$(MAKE) VARIANT=e8 ci-build

ci-e8-log:
	mkdir -p $(BUILD)/e8
	status=0; $(MAKE) ci-e8 > $(BUILD)/e8/ci.log 2>&1 || status=$$?; \
	  sed 's/^/e8: /' $(BUILD)/e8/ci.log; exit $$status
