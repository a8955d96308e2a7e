# Flat timing of the whole block from the released top's and the slice's
# routed netlists

FLAT_DIR ?= $(BUILD)/flat
FLAT_TOP_RUN ?= $(RELEASE_TOP_RUN)
FLAT_SLICE_RUN ?= $(BUILD)/signoff/$(SLICE_SIGNOFF)
FLAT_INPUTS := $(FLAT_DIR)/inputs
FLAT_SLICES := u_slice0 u_slice1 u_slice2 u_slice3
FLAT_CORNERS := slow typ fast
FLAT_SDC_func := $(abspath $(TOP_SDC))
FLAT_SDC_shift := $(abspath $(TOP_SHIFT_SDC))

# Sign-off extracts each level once a corner: max RC at slow, nominal at
# typical, min RC at fast
FLAT_EXTRACTION_slow := slow_1p08V_125C
FLAT_EXTRACTION_typ := typ_1p20V_25C
FLAT_EXTRACTION_fast := fast_1p32V_m40C

flat-timing flat-timing-selftest: private PNR_THREADS = 4

flat_libs = $(STD_LIB_$(1)) \
  $(foreach sram,$(DELAY_SRAM) $(TABLE_SRAM) $(SLICE_SRAM),$(call sram_lib,$(sram),$(SRAM_CORNER_$(1))))

# Instance and file pairs, the slice's own parasitics in each copy
# $(call flat_copies,COPIES,CORNER)
flat_copies = $(foreach copy,$(1),$(copy) $(FLAT_INPUTS)/dbf_slice_$(2).spef)

# A grade sets the sample clock's period in the session and names the run
# (func150_slow). Without one the session keeps the period that make
# exports and the run is named by mode and corner alone.
# $(call flat_timing,MODE,CORNER,SDC,SLICE_SPEFS,LOG[,GRADE])
flat_timing = MODE=$(1) CORNER=$(2) SDC_FILE=$(3) LIB_FILES="$(call flat_libs,$(2))" \
  $(if $(6),GRADE=$(6) CLK_SMP_PERIOD=$(CLK_SMP_PERIOD_$(6))) \
  NETLISTS="$(FLAT_INPUTS)/dbf_slice.v $(FLAT_INPUTS)/tutsan_dbf.v" \
  TOP_SPEF=$(FLAT_INPUTS)/tutsan_dbf_$(2).spef SLICE_SPEFS="$(4)" \
  $(PNR_RUN) scripts/flat_timing.tcl > $(5) 2>&1

flat_summary = grep -E '^$(1) ( |ERROR|flat timing|clk_smp (skew|period))' $(2) || tail -5 $(2)

# $(call flat_run,MODE,CORNER,NAME[,GRADE])
flat_run = $(call flat_timing,$(1),$(2),$(FLAT_SDC_$(1)),$(call flat_copies,$(FLAT_SLICES),$(2)),$(FLAT_DIR)/$(3).log,$(4)) \
  || failed="$$failed $(3)"; $(call flat_summary,$(3),$(FLAT_DIR)/$(3).log);

# Sign-off empties its folders at every run, so the netlists and parasitics
# are copied first
.PHONY: flat-inputs
flat-inputs:
	rm -rf $(FLAT_INPUTS) && mkdir -p $(FLAT_INPUTS)
	cp $(FLAT_TOP_RUN)/layout/final.v $(FLAT_INPUTS)/tutsan_dbf.v
	cp $(FLAT_SLICE_RUN)/layout/final.v $(FLAT_INPUTS)/dbf_slice.v
	$(foreach corner,$(FLAT_CORNERS),\
	  cp $(FLAT_TOP_RUN)/parasitics/$(FLAT_EXTRACTION_$(corner)).spef $(FLAT_INPUTS)/tutsan_dbf_$(corner).spef && \
	  cp $(FLAT_SLICE_RUN)/parasitics/$(FLAT_EXTRACTION_$(corner)).spef $(FLAT_INPUTS)/dbf_slice_$(corner).spef &&) true

# The functional mode runs at every corner at both grades, and the shift mode
# once a corner, because its 40 ns clocks are the same at either grade. Each
# run is a session of its own, and any one failing fails the target.
FLAT_RUNS := $(foreach grade,$(GRADES),$(addprefix func$(grade)_,$(FLAT_CORNERS))) $(addprefix shift_,$(FLAT_CORNERS))

.PHONY: flat-timing
flat-timing: flat-inputs
	rm -f $(FLAT_DIR)/func*.log $(FLAT_DIR)/shift*.log
	@failed=; \
	$(foreach grade,$(GRADES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,func,$(corner),func$(grade)_$(corner),$(grade)))) \
	echo "shift mode: every clock at 40 ns whatever the grade, so one run a corner serves both grades"; \
	$(foreach corner,$(FLAT_CORNERS),$(call flat_run,shift,$(corner),shift_$(corner))) \
	if [ -n "$$failed" ]; then echo "FLAT TIMING FAIL:$$failed"; exit 1; fi; \
	echo "FLAT TIMING PASS: $(words $(FLAT_RUNS)) runs, $(FLAT_RUNS)"

# The check must fail with one slice copy's parasitics left out, with 50 of
# its nets missing from them, with a period that the layout cannot meet,
# with a grade whose period the constraints do not take, with the shift
# constraints missing, and with every clock figure over its limit
FLAT_FIRST_COPIES := $(filter-out u_slice3,$(FLAT_SLICES))

# 3 ns of source latency on the three clocks, clk_bm3's own replaced by
# 0.2 ns, and 0.6 ns of wire to one register of clk_lnk and of clk_apb
FLAT_LATE_CLOCKS := \
  'set_clock_latency -source 3.0 [get_clocks {clk_smp clk_lnk clk_apb}]' \
  'set_clock_latency -source 0.2 [get_clocks clk_bm3]' \
  'foreach late_clock {clk_lnk clk_apb} {' \
  '  set late_pin [lindex [all_registers -clock $$late_clock -clock_pins] 0]' \
  '  set late_driver [get_pins -of_objects [get_nets -of_objects $$late_pin] -filter "direction == output"]' \
  '  set_assigned_delay -net -from $$late_driver -to $$late_pin 0.6' \
  '}'
FLAT_CLOCK_FIGURES := 'clk_smp insertion delay' 'clk_smp skew across slices' 'clk_lnk insertion delay' \
  'clk_lnk skew' 'clk_apb insertion delay' 'clk_apb skew'

.PHONY: flat-timing-selftest
flat-timing-selftest: flat-inputs
	if $(call flat_timing,func,slow,$(FLAT_SDC_func),$(call flat_copies,$(FLAT_FIRST_COPIES),slow),$(FLAT_DIR)/selftest_spef.log); then \
	  echo "flat timing passed without parasitics for u_slice3"; exit 1; fi
	grep '^func_slow ERROR no SPEF given for u_slice3' $(FLAT_DIR)/selftest_spef.log
	awk '/^\*D_NET/ { count++; if (count > 1000 && count <= 1050) skip = 1 } !skip { print } /^\*END/ { skip = 0 }' \
	  $(FLAT_INPUTS)/dbf_slice_slow.spef > $(FLAT_INPUTS)/dbf_slice_holes.spef
	if $(call flat_timing,func,slow,$(FLAT_SDC_func),$(call flat_copies,$(FLAT_FIRST_COPIES),slow) \
	  u_slice3 $(FLAT_INPUTS)/dbf_slice_holes.spef,$(FLAT_DIR)/selftest_holes.log); then \
	  echo "flat timing passed with 50 nets of u_slice3 unannotated"; exit 1; fi
	grep '^func_slow ERROR parasitics missing on 50 nets' $(FLAT_DIR)/selftest_holes.log
	sed -e 's/^set smp_period 7.2727$$/set smp_period 5.0/' -e '/::env(CLK_SMP_PERIOD)/d' $(TOP_SDC) > $(FLAT_DIR)/tight.sdc
	grep -q '^set smp_period 5.0$$' $(FLAT_DIR)/tight.sdc
	if $(call flat_timing,func,slow,$(abspath $(FLAT_DIR)/tight.sdc),$(call flat_copies,$(FLAT_SLICES),slow),$(FLAT_DIR)/selftest_period.log); then \
	  echo "flat timing passed a 5 ns period"; exit 1; fi
	$(call flat_summary,func_slow,$(FLAT_DIR)/selftest_period.log)
	grep -q '^func_slow flat timing FAIL: setup slack, whole block' $(FLAT_DIR)/selftest_period.log
	if $(call flat_timing,func,slow,$(abspath $(FLAT_DIR)/tight.sdc),$(call flat_copies,$(FLAT_SLICES),slow),$(FLAT_DIR)/selftest_grade.log,137); then \
	  echo "flat timing passed a grade whose period the constraints ignore"; exit 1; fi
	grep '^func137_slow ERROR clk_smp period 5.0000 ns in the constraints' $(FLAT_DIR)/selftest_grade.log
	if $(call flat_timing,shift,typ,$(abspath $(FLAT_DIR)/no_such.sdc),$(call flat_copies,$(FLAT_SLICES),typ),$(FLAT_DIR)/selftest_sdc.log); then \
	  echo "flat timing passed without its constraints"; exit 1; fi
	grep '^shift_typ ERROR missing .*no_such.sdc' $(FLAT_DIR)/selftest_sdc.log
	{ cat $(TOP_SDC); printf '%s\n' $(FLAT_LATE_CLOCKS); } > $(FLAT_DIR)/late_clocks.sdc
	if $(call flat_timing,func,slow,$(abspath $(FLAT_DIR)/late_clocks.sdc),$(call flat_copies,$(FLAT_SLICES),slow),$(FLAT_DIR)/selftest_clocks.log); then \
	  echo "flat timing passed clocks over their limits"; exit 1; fi
	$(call flat_summary,func_slow,$(FLAT_DIR)/selftest_clocks.log)
	for figure in $(FLAT_CLOCK_FIGURES); do \
	  grep -q "^func_slow  *$$figure  .* FAIL$$" $(FLAT_DIR)/selftest_clocks.log || { echo "no failure of $$figure"; exit 1; }; done
