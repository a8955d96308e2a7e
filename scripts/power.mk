# Idle power against four-beam power, on the gate-level netlists of the
# released top and the slice

include $(TOOLS_DIR)/power.mk

POWER_DIR ?= $(BUILD)/power
POWER_CASE := tests/cases/$(if $(VARIANT),$(VARIANT)/)workload
POWER_LIMIT_PCT := 15
POWER_SCOPE := tb_idle_power.dut

# The window is eight sync periods of the case (8 x 144 cycles of 7.2727 ns).
# It starts after the set-up, which takes about 270 us of simulated time.
POWER_WINDOW_FROM_NS := 280000
POWER_WINDOW_NS := 8378.1504

# Speed grades. The bench runs clk_smp at the 137.5 MHz grade's period and
# takes no other. Its activity has no delays and is counted per cycle, so
# the 150 MHz figures take the same activity with every time scaled to
# 6.6667 ns a cycle, and that grade's constraints. The scaling speeds up
# clk_lnk and clk_apb as well, which errs high. The four-beam ceilings are
# the same energy per cycle at both grades.
POWER_BENCH_GRADE := 137
POWER_BENCH_PERIOD := $(CLK_SMP_PERIOD_$(POWER_BENCH_GRADE))
POWER_CEILING_MW_137 := 96.77
POWER_CEILING_MW_150 := 105.6

# E8 has no four-beam ceiling, only the idle limit, and 17 SRAMs
ifeq ($(VARIANT),e8)
POWER_CEILING_MW_137 := none
POWER_MACROS := 17
endif

# CTRL of each scenario: every beam with tracking, or tracking alone
POWER_CTRL_four_beam := 1f
POWER_CTRL_idle := 10
POWER_CTRL_one_beam := 11

power-%: private PNR_THREADS = 3

power_libs = $(STD_LIB_typ) $(foreach sram,$(SLICE_SRAM) $(DELAY_SRAM) $(TABLE_SRAM),$(call sram_lib,$(sram),$(SRAM_CORNER_typ)))

# Layout
# A level is taken routed where its final database exists. The slice can
# also be taken placed, with parasitics estimated from the placement, but
# the released top only routed. The database is copied first and is never a
# prerequisite, so that no power run starts the flow.
# $(call power_level,FINAL_DIR,NAME,LIBS[,PLACED_DB])
define power_level
mkdir -p $(POWER_DIR)/layout
if [ -f $(1)/$(2).odb ]; then \
  cp $(1)/$(2).odb $(1)/$(2).spef $(POWER_DIR)/layout/ && echo "$(2): routed $(1), extracted parasitics"; \
elif [ -n "$(4)" ] && [ -f "$(4)" ]; then \
  cp $(4) $(POWER_DIR)/layout/$(2).odb && echo "$(2): placed $(4), estimated parasitics" && \
  STAGE_DB=$(POWER_DIR)/layout/$(2).odb OUT_SPEF=$(POWER_DIR)/layout/$(2).spef LIB_FILES="$(3)" \
    PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) scripts/placed_parasitics.tcl > $(POWER_DIR)/layout/$(2)_spef.log 2>&1; \
else \
  echo "$(2): no database in $(1)"; exit 1; \
fi
STAGE_DB=$(POWER_DIR)/layout/$(2).odb OUT_NETLIST=$(POWER_DIR)/layout/$(2).v REMOVED_PORTS= \
  $(PNR_RUN) flow/common/write_netlist.tcl > $(POWER_DIR)/layout/$(2)_netlist.log 2>&1
endef

# The package and the benches of the released design
POWER_BENCH = $(filter %/dbf_pkg.sv,$(VERIFY_RTL)) $(addprefix $(VERIFY_BENCH)/,tb_apb_master.sv tb_idle_power.sv)

.PHONY: power-layout
power-layout:
	@for file in $(POWER_BENCH); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	$(call power_level,$(SLICE_FINAL),dbf_slice,$(power_libs),$(SLICE)/place.odb)
	$(call power_level,$(RELEASE_TOP_FINAL),tutsan_dbf,$(power_libs))
	$(PYTHON) scripts/idle_power.py prepare --netlists $(POWER_DIR)/layout/dbf_slice.v $(POWER_DIR)/layout/tutsan_dbf.v \
	  --bench $(POWER_BENCH) --liberty $(STD_LIB_typ) \
	  --model-dir $(SRAM_DIR)/verilog --case $(POWER_CASE) --out $(POWER_DIR)

# Activity of one scenario over the window, and its power at each grade
# $(call power_run,SCENARIO,GRADES)
define power_run
rm -rf $(POWER_DIR)/$(1) && mkdir -p $(POWER_DIR)/$(1)
status=0; \
$(call power_simulate,$(POWER_DIR)/files.f,tb_idle_power,$(POWER_DIR)/$(1)/activity.saif,$(POWER_SCOPE),$(POWER_WINDOW_FROM_NS)000,\
  +elm=$(abspath $(POWER_CASE))/elm.hex +coef=$(abspath tests/cases/coef.hex) +setup=$(POWER_DIR)/setup.hex \
  +samples=$$(awk '$$1 == "samples" {print $$2}' $(POWER_CASE)/stimulus.txt) \
  +period=$$(awk '$$1 == "period" {print $$2}' $(POWER_CASE)/stimulus.txt) \
  +ctrl=$(POWER_CTRL_$(1)) +window_from_ns=$(POWER_WINDOW_FROM_NS) +window_ns=$(POWER_WINDOW_NS)) \
  > $(POWER_DIR)/$(1)/simulation.log 2>&1 || status=$$?; \
echo $$status > $(POWER_DIR)/$(1)/simulation.rc
grep "^beam\|settled\|POWER BENCH" $(POWER_DIR)/$(1)/simulation.log | sed 's/^/$(1): /' || true
$(foreach grade,$(2),$(call power_analysis,$(1),$(grade)))
endef

# The recorded activity at the bench's period, a scaled copy at another
# $(call power_activity,SCENARIO,GRADE)
power_activity = $(POWER_DIR)/$(1)/activity$(if $(filter $(POWER_BENCH_GRADE),$(2)),,_$(2)).saif

# A failed step leaves its file missing or incomplete, which the verdict
# refuses, so the steps themselves do not stop the run
# $(call power_analysis,SCENARIO,GRADE)
define power_analysis
rm -f $(POWER_DIR)/$(1)/power_$(2).txt $(POWER_DIR)/$(1)/activity_$(2).saif
$(if $(filter $(POWER_BENCH_GRADE),$(2)),,\
  $(PYTHON) scripts/idle_power.py scale --activity $(POWER_DIR)/$(1)/activity.saif --out $(call power_activity,$(1),$(2)) \
  --from-period $(POWER_BENCH_PERIOD) --to-period $(CLK_SMP_PERIOD_$(2)) || true)
CLK_SMP_PERIOD=$(CLK_SMP_PERIOD_$(2)) LIB_FILES="$(power_libs)" \
  NETLISTS="$(POWER_DIR)/layout/dbf_slice.v $(POWER_DIR)/layout/tutsan_dbf.v" \
  SDC_FILE=$(TOP_SDC) TOP_SPEF=$(POWER_DIR)/layout/tutsan_dbf.spef SLICE_SPEF=$(POWER_DIR)/layout/dbf_slice.spef \
  ACTIVITY=$(call power_activity,$(1),$(2)) ACTIVITY_SCOPE=$(subst .,/,$(POWER_SCOPE)) \
  $(PNR_RUN) scripts/idle_power.tcl > $(POWER_DIR)/$(1)/power_$(2).txt 2>&1 || true

endef

# Ceilings at the given grades
# $(call power_grades,GRADES)
power_grades = $(foreach grade,$(1),--grade $(grade) $(CLK_SMP_PERIOD_$(grade)) $(POWER_CEILING_MW_$(grade)))

# $(call power_report,SCENARIO,GRADE_OPTIONS)
power_report = $(PYTHON) scripts/idle_power.py report --four-beam $(POWER_DIR)/four_beam --idle $(POWER_DIR)/$(1) \
  --window-ns $(POWER_WINDOW_NS) --bench-period $(POWER_BENCH_PERIOD) --limit $(POWER_LIMIT_PCT) \
  $(if $(POWER_MACROS),--macros $(POWER_MACROS)) $(2)

.PHONY: power-idle power-idle-report power-idle-selftest power-one-beam
power-idle: power-layout
	$(call power_run,four_beam,$(GRADES))
	$(call power_run,idle,$(GRADES))
	$(call power_report,idle,$(call power_grades,$(GRADES)))

# Power and verdict again from the activity already recorded
power-idle-report:
	$(foreach scenario,four_beam idle,$(foreach grade,$(GRADES),$(call power_analysis,$(scenario),$(grade))))
	$(call power_report,idle,$(call power_grades,$(GRADES)))

# The verdict must fail on a missing activity file, and on four-beam power
# over a ceiling of 50 mW at the bench's grade
power-idle-selftest:
	rm -rf $(POWER_DIR)/no_activity && mkdir -p $(POWER_DIR)/no_activity
	cp $(POWER_DIR)/idle/simulation.* $(POWER_DIR)/idle/power_*.txt $(POWER_DIR)/no_activity/
	if $(call power_report,no_activity,$(call power_grades,$(GRADES))) > $(POWER_DIR)/no_activity/result.txt; then \
	  cat $(POWER_DIR)/no_activity/result.txt; echo "the verdict passed without activity"; exit 1; fi
	cat $(POWER_DIR)/no_activity/result.txt
	grep -q "missing .*/no_activity/activity.saif" $(POWER_DIR)/no_activity/result.txt
	mkdir -p $(POWER_DIR)/ceiling
	if $(call power_report,idle,--grade $(POWER_BENCH_GRADE) $(POWER_BENCH_PERIOD) 50 \
	  $(call power_grades,$(filter-out $(POWER_BENCH_GRADE),$(GRADES)))) > $(POWER_DIR)/ceiling/result.txt; then \
	  cat $(POWER_DIR)/ceiling/result.txt; echo "the verdict passed four-beam power over its ceiling"; exit 1; fi
	cat $(POWER_DIR)/ceiling/result.txt
	grep -q "^four_beam, standard cells, .* (ceiling 50 mW) FAIL$$" $(POWER_DIR)/ceiling/result.txt

# The idle scenario with beam 0 left on must fail the limit, against the
# same four-beam run, at the bench's grade
power-one-beam:
	$(call power_run,one_beam,$(POWER_BENCH_GRADE))
	if $(call power_report,one_beam,$(call power_grades,$(POWER_BENCH_GRADE))) > $(POWER_DIR)/one_beam/result.txt; then \
	  cat $(POWER_DIR)/one_beam/result.txt; echo "the verdict passed with a beam left on"; exit 1; fi
	cat $(POWER_DIR)/one_beam/result.txt
	grep -q "^one_beam / four_beam, standard cells" $(POWER_DIR)/one_beam/result.txt
