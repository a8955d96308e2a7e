# tutsan_dbf: the top level, with the four slices as hardened macros

TOP := $(BUILD)/tutsan_dbf
TOP_FLOW := $(TOP)/flow
TOP_RESULTS = $(TOP_FLOW)/results/$(PLATFORM)/tutsan_dbf/base
TOP_SDC := constraints/tutsan_dbf.func.sdc
TOP_SHIFT_SDC := constraints/tutsan_dbf.shift.sdc
DELAY_SRAM := RM_IHPSG13_2P_256x16_c2_bm_bist
TABLE_SRAM := RM_IHPSG13_1P_64x64_c2_bm_bist

# Threads of the top's own runs, pinned so that they repeat
$(TOP)/%: private PNR_THREADS = 4
$(TOP)/%: private SYNTH_THREADS = 4

# The slice is a black box here: synthesis and layout take its abstract and
# timing views, which slice-abstract writes
SLICE_VIEWS ?= $(SLICE)/abstract
SLICE_LEF := $(SLICE_VIEWS)/dbf_slice.lef
slice_lib = $(SLICE_VIEWS)/dbf_slice_$(1).lib

TOP_RTL ?= $(call variant_rtl,rtl/dbf_pkg.sv rtl/dbf_sync.sv rtl/dbf_rst_sync.sv rtl/dbf_clk_gate.sv \
  rtl/dbf_ram_delay.sv rtl/dbf_ram_table.sv rtl/dbf_input.sv rtl/dbf_delay_line.sv \
  rtl/dbf_sine_rom.sv rtl/dbf_track_gen.sv rtl/dbf_clk_ctrl.sv rtl/dbf_apb_regs.sv \
  rtl/dbf_async_fifo.sv rtl/dbf_link_out.sv rtl/dbf_out_merge.sv rtl/tutsan_dbf.sv)

top_libs = $(STD_LIB_$(1)) $(call sram_lib,$(DELAY_SRAM),$(SRAM_CORNER_$(1))) \
  $(call sram_lib,$(TABLE_SRAM),$(SRAM_CORNER_$(1))) $(call slice_lib,$(1))
TOP_SRAM_LEFS := $(call sram_lef,$(DELAY_SRAM)) $(call sram_lef,$(TABLE_SRAM))
TOP_SYNTH_LEFS := $(STD_LEF) $(TOP_SRAM_LEFS) $(SLICE_LEF)
TOP_FLOW_SCRIPTS := $(TOP_CONFIG) $(wildcard flow/top/*.tcl flow/top/*.py flow/common/*.tcl flow/common/*.py)
ifneq ($(VARIANT),)
TOP_FLOW_SCRIPTS += $(wildcard flow/$(VARIANT)/top/*.tcl)
endif
TOP_FLOW_VARS := TOP_GEN=$(abspath $(TOP)/floorplan_gen) TOP_SDC=$(abspath $(TOP_SDC)) \
  TOP_NETLIST=$(abspath $(TOP)/synth/tutsan_dbf.v) SLICE_LEF=$(abspath $(SLICE_LEF)) \
  $(foreach corner,slow typ fast,SLICE_LIB_$(corner)=$(abspath $(call slice_lib,$(corner))))

# Synthesis, against the routed slice's views: routed.done copies them over
# the placed ones again whenever those are rebuilt. TOP_SLICE_VIEWS=placed
# takes the placed slice's views as they are, for a check before routing.
TOP_SLICE_VIEWS ?= routed
$(TOP)/synth.sum: $(if $(filter routed,$(TOP_SLICE_VIEWS)),$(SLICE)/abstract/routed.done) $(SLICE_LEF) $(call slice_lib,slow) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(SLICE_LEF) $(call slice_lib,slow) tools/synth.tcl tools/tools.mk,$(call top_libs,slow) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(TOP_CLOCK_GATE_CELL))

$(TOP)/files.f: $(TOP)/synth.sum
	printf '%s\n' $(abspath $(TOP_RTL)) > $@

# Synthesis times the reset inputs as plain inputs of their clocks. The
# bounded reset paths of the sign-off constraints reach the enables through
# the synchronizers and hide them from clock-gate inference. It also aims
# clk_smp at 6.2 ns: at 7.27 ns it builds the generator's 24-bit delay adder
# as a ripple chain that placement cannot recover.
$(TOP)/synthesis.sdc: $(TOP)/synth.sum
	sed -e '/^set_max_delay .*-from \[get_ports .*rst/d' -e '/^set_false_path -hold -from \[get_ports .*rst/d' \
	  -e 's/^set smp_period 7.2727$$/set smp_period 6.2/' -e '/::env(CLK_SMP_PERIOD)/d' $(TOP_SDC) > $@
	echo 'set_input_delay 0 -clock clk_smp [get_ports {rst_smp_n rst_lnk_n scan_rst_n}]' >> $@
	echo 'set_input_delay 0 -clock clk_apb [get_ports rst_apb_n]' >> $@

$(TOP)/synth/tutsan_dbf.v: $(TOP)/synth.sum $(TOP)/files.f $(TOP)/synthesis.sdc
	$(call synthesize,tutsan_dbf,$(abspath $(TOP)/files.f),$(abspath $(TOP)/synthesis.sdc),$(TOP)/synth)
	grep -h "^cells\|^area\|slack" $(TOP)/synth/results.txt || true

# Enabled registers get inferred clock gates, so that with every beam stopped
# only the input, the delay-memory writes, the frame counter and the
# generator toggle
TOP_CLOCK_GATE_CELL := sg13g2_slgcp_1
$(TOP)/synth/tutsan_dbf.v: SYNTH_CLOCK_GATE_CELL = $(TOP_CLOCK_GATE_CELL)
$(TOP)/synth/tutsan_dbf.v: SYNTH_LIBS = $(call top_libs,slow)
$(TOP)/synth/tutsan_dbf.v: SYNTH_LEFS = $(TOP_SYNTH_LEFS)

.PHONY: synth-top
synth-top: $(TOP)/synth/tutsan_dbf.v

# Floorplan: outline and macro slots from the slice's size and the top's
# cell area, then pins, scan flops, rows and the grid. The table SRAM goes
# into the north SRAM row; TOP_TABLE_SLOT=band puts it back in the band, as
# the eight-element floorplan had it, for comparison.
TOP_TABLE_SLOT ?= row

$(TOP)/floorplan.sum: $(TOP)/synth/tutsan_dbf.v $(foreach corner,slow typ fast,$(call slice_lib,$(corner))) FORCE
	$(call stamp,$(TOP)/synth/tutsan_dbf.v $(TOP_SDC) $(SLICE_LEF) $(foreach corner,slow typ fast,$(call slice_lib,$(corner))) $(TOP_FLOW_SCRIPTS),$(PNR_THREADS) $(TOP_TABLE_SLOT))

$(TOP)/floorplan.odb: $(TOP)/floorplan.sum
	rm -rf $(TOP_FLOW) $(TOP)/floorplan_gen
	$(PYTHON) flow/top/floorplan.py --netlist $(TOP)/synth/tutsan_dbf.v --slice-lef $(SLICE_LEF) \
	  --cell-lef $(STD_LEF) --sram-lef $(TOP_SRAM_LEFS) --config $(TOP_CONFIG) --table-slot $(TOP_TABLE_SLOT) \
	  --out $(TOP)/floorplan_gen
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/tutsan_dbf.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call run_flow,$(TOP_CONFIG),$(TOP_FLOW),do-1_synth do-floorplan,$(TOP_FLOW_VARS))
	cp $(TOP_RESULTS)/2_floorplan.odb $@

.PHONY: floorplan-top
floorplan-top: $(TOP)/floorplan.odb

# Placement: global placement, scan stitching, repair, detailed placement,
# then the functional mode's timing at the slow corner
$(TOP)/place.sum: $(TOP)/floorplan.odb FORCE
	$(call stamp,$(TOP)/floorplan.odb $(TOP_FLOW_SCRIPTS),$(PNR_THREADS))

$(TOP)/place.odb: $(TOP)/place.sum
	$(call run_flow,$(TOP_CONFIG),$(TOP_FLOW),do-place,$(TOP_FLOW_VARS))
	cp $(TOP_RESULTS)/3_place.odb $@
	STAGE_DB=$@ SDC_FILE=$(TOP_SDC) LIB_FILES="$(call top_libs,slow)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_RUN) flow/common/report_timing.tcl > $(TOP)/place_timing.txt 2>&1
	grep -A1 "^wns\|^tns" $(TOP)/place_timing.txt

$(TOP)/placed.def: $(TOP)/place.odb
	STAGE_DB=$< OUT_DEF=$@ $(PNR_RUN) flow/common/write_def.tcl > $(TOP)/write_def.log 2>&1

.PHONY: place-top
place-top: $(TOP)/place.odb $(TOP)/placed.def

# Constraints and taps of the placed top, before routing
.PHONY: early-top
early-top: $(TOP)/placed.def
	signoff run signoff/$(TOP_SIGNOFF).toml --early $(TOP)/placed.def --out $(BUILD)/signoff/early_tutsan_dbf

# Floorplan check of the placed top. The check counts the row SRAMs'
# keep-outs as taken, where the generator counts them as free, so it reads
# the spine somewhat fuller than the generator's figure.
.PHONY: floorplan-check-top
floorplan-check-top: $(TOP)/placed.def
	$(PYTHON) scripts/check_floorplan.py top --def $(TOP)/placed.def --config $(TOP_CONFIG) \
	  --lef $(TECH_LEF) $(STD_LEF) $(TOP_SRAM_LEFS) $(SLICE_LEF) --cells $(TOP)/synth/cells.txt \
	  --geometry $(TOP)/floorplan_gen/geometry.tcl --tolerance 2

# Layout picture
$(TOP)/placed.png: $(TOP)/placed.def
	STAGE_DEF=$< OUT_PNG=$@ LEF_FILES="$(TECH_LEF) $(STD_LEF) $(TOP_SRAM_LEFS) $(SLICE_LEF)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/picture.tcl > $(TOP)/picture.log 2>&1

.PHONY: picture-top
picture-top: $(TOP)/placed.png

# Clock trees, routing, GDS and sign-off of the top
-include flow/top/backend.mk
