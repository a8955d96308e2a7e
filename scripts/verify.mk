# Own verification runs: four-state stop and restart with the gate monitor,
# reset from X, reset crossings, and the stops test on the extra cases

include $(TOOLS_DIR)/sim.mk

FOUR_STATE := $(BUILD)/four_state
FOUR_STATE_SEEDS ?= 1 2 3 4 5 6 7
VERIFY_BENCHES := tb_apb_master.sv tb_tutsan_dbf.sv tb_gate_monitor.sv tb_reset_known.sv

# RTL and benches of the released design. The design file lists the
# top-level testbench, and the runs' own benches are taken from its folder.
bench_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))
VERIFY_RTL ?= $(call design_files,$(RELEASE_DESIGN))
VERIFY_BENCH ?= $(patsubst %/,%,$(dir $(filter %/tb_tutsan_dbf.sv,$(call bench_files,$(RELEASE_DESIGN)))))

# Kit cell and SRAM models, as the sign-off design check writes them for the
# cells that the released RTL names. The released top's sign-off
# configuration is named like its run folder. The models are taken afresh on
# every run and never kept in the repository.
VERIFY_SIGNOFF_CONFIG ?= signoff/$(notdir $(RELEASE_TOP_RUN)).toml

$(FOUR_STATE)/models.sv: FORCE
	@mkdir -p $(@D)
	signoff run $(VERIFY_SIGNOFF_CONFIG) --only design --out $(BUILD)/signoff/models > $(FOUR_STATE)/models.log 2>&1 \
	  || { tail -5 $(FOUR_STATE)/models.log; exit 1; }
	cp $(BUILD)/signoff/models/design/models.sv $@

$(FOUR_STATE)/rtl.f: $(FOUR_STATE)/models.sv FORCE
	@test -f $(RELEASE_DESIGN) || { echo "missing design file $(RELEASE_DESIGN)"; exit 1; }
	@test -n "$(VERIFY_BENCH)" || { echo "$(RELEASE_DESIGN) lists no tb_tutsan_dbf.sv"; exit 1; }
	@for file in $(VERIFY_RTL) $(addprefix $(VERIFY_BENCH)/,$(VERIFY_BENCHES)); do \
	  test -f $$file || { echo "missing $$file"; exit 1; }; done
	{ echo '+define+FUNCTIONAL'; echo '+define+UNIT_DELAY='; \
	  printf '%s\n' $(abspath $(FOUR_STATE)/models.sv $(VERIFY_RTL)); } > $@

# Stop and restart
$(FOUR_STATE)/stops.f: $(FOUR_STATE)/rtl.f
	{ cat $<; printf '%s\n' $(abspath $(addprefix $(VERIFY_BENCH)/,tb_apb_master.sv tb_tutsan_dbf.sv tb_gate_monitor.sv)); } > $@

# Every seed runs at each grade's sample clock period, which the bench takes
# as +period_ns, and each grade gets its own verdict
.PHONY: four-state-stops
four-state-stops: $(FOUR_STATE)/stops.f
	rm -f $(FOUR_STATE)/stops*.log $(FOUR_STATE)/stops*.rc
	$(foreach grade,$(GRADES),for seed in $(FOUR_STATE_SEEDS); do \
	  status=0; \
	  $(call simulate,$<,tb_tutsan_dbf,$$seed,$(call sim_options,$(FOUR_STATE)/cache) +test=stops +seed=$$seed \
	    +gate_min_closings=20 +period_ns=$(CLK_SMP_PERIOD_$(grade))) > $(FOUR_STATE)/stops$(grade)_$$seed.log 2>&1 || status=$$?; \
	  echo $$status > $(FOUR_STATE)/stops$(grade)_$$seed.rc; \
	done;)
	status=0; \
	$(foreach grade,$(GRADES),$(PYTHON) scripts/four_state_stops.py --period $(CLK_SMP_PERIOD_$(grade)) \
	  $(foreach seed,$(FOUR_STATE_SEEDS),$(FOUR_STATE)/stops$(grade)_$(seed).log) || status=1;) \
	exit $$status

# Reset from X
# The reset bench runs clk_smp at 7.2727 ns and takes no period, so it runs
# once, at the 137.5 MHz grade's period.
$(FOUR_STATE)/reset.f: $(FOUR_STATE)/rtl.f
	{ cat $<; printf '%s\n' $(abspath $(VERIFY_BENCH)/tb_reset_known.sv); } > $@

.PHONY: four-state-reset
four-state-reset: $(FOUR_STATE)/reset.f
	status=0; \
	$(call simulate,$<,tb_reset_known,1,$(call sim_options,$(FOUR_STATE)/cache)) > $(FOUR_STATE)/reset.log 2>&1 || status=$$?; \
	grep "known from\|never known\|released at\|^RESET" $(FOUR_STATE)/reset.log || true; \
	if [ $$status -ne 0 ] || ! grep -q "^RESET PASS" $(FOUR_STATE)/reset.log; then \
	  echo "reset run failed, see $(FOUR_STATE)/reset.log"; exit 1; fi

# Reset crossing
# Each run asserts rst_lnk_n and rst_smp_n alone at random phases against
# link traffic. It passes only with its verdict line and exit status 0, so
# a crash, a time-out or a missing verdict fails. The patched sources are
# made first, because the bench is taken from them.
RESET_CROSS := $(BUILD)/reset_cross
RESET_CROSS_SEEDS ?= 1 2 3 4 5
RESET_CROSS_OPTIONS ?=
RESET_CROSS_TIMEOUT ?= 300

$(RESET_CROSS)/cross.f: FORCE
	$(MAKE) eco-sources
	$(MAKE) $(FOUR_STATE)/rtl.f
	@mkdir -p $(@D)
	@test -f $(VERIFY_BENCH)/tb_reset_cross.sv || { echo "missing $(VERIFY_BENCH)/tb_reset_cross.sv"; exit 1; }
	{ cat $(FOUR_STATE)/rtl.f; printf '%s\n' $(abspath $(addprefix $(VERIFY_BENCH)/,tb_apb_master.sv tb_reset_cross.sv)); } > $@

.PHONY: reset-crossing
reset-crossing: $(RESET_CROSS)/cross.f
	rm -f $(RESET_CROSS)/run*.log $(RESET_CROSS)/run*.rc
	$(foreach grade,$(GRADES),for seed in $(RESET_CROSS_SEEDS); do \
	  status=0; \
	  timeout $(RESET_CROSS_TIMEOUT) $(call simulate,$<,tb_reset_cross,$$seed,$(call sim_options,$(RESET_CROSS)/cache) \
	    +seed=$$seed +period_ns=$(CLK_SMP_PERIOD_$(grade)) $(RESET_CROSS_OPTIONS)) \
	    > $(RESET_CROSS)/run$(grade)_$$seed.log 2>&1 || status=$$?; \
	  echo $$status > $(RESET_CROSS)/run$(grade)_$$seed.rc; \
	done;)
	@status=0; \
	$(foreach grade,$(GRADES),for seed in $(RESET_CROSS_SEEDS); do \
	  log=$(RESET_CROSS)/run$(grade)_$$seed.log; \
	  verdict=$$(grep -m1 '^RESET CROSSING' $$log || echo 'no verdict'); \
	  echo "clk_smp $(CLK_SMP_PERIOD_$(grade)) ns, seed $$seed: exit $$(cat $${log%.log}.rc), $$verdict"; \
	  grep -q '^reset crossing, seed '$$seed', clk_smp $(CLK_SMP_PERIOD_$(grade)) ns' $$log || \
	    { echo "  $$log does not show seed $$seed at $(CLK_SMP_PERIOD_$(grade)) ns"; status=1; }; \
	  [ "$$(cat $${log%.log}.rc)" = 0 ] && echo "$$verdict" | grep -q '^RESET CROSSING PASS' || status=1; \
	done;) \
	if [ $$status -eq 0 ]; then echo "RESET CROSSING PASS in every run"; \
	else echo "RESET CROSSING FAIL, logs in $(RESET_CROSS)"; fi; \
	exit $$status

# The bench must fail on a top whose link reset synchronizer is also cleared
# by rst_smp_n, the fault that the FIFO's handshake mends
RESET_CROSS_BAD := $(RESET_CROSS)/selftest

.PHONY: reset-crossing-selftest
reset-crossing-selftest: $(RESET_CROSS)/cross.f
	rm -rf $(RESET_CROSS_BAD) && mkdir -p $(RESET_CROSS_BAD)
	sed '/u_rst_lnk (/,/);/s/[.]rst_n(rst_lnk_n)/.rst_n(rst_lnk_n \& rst_smp_n)/' $(abspath $(BUILD))/eco/src/rtl/tutsan_dbf.sv \
	  > $(RESET_CROSS_BAD)/tutsan_dbf.sv
	@grep -q 'rst_n(rst_lnk_n & rst_smp_n)' $(RESET_CROSS_BAD)/tutsan_dbf.sv || { echo "the planted fault did not apply"; exit 1; }
	sed 's#^$(abspath $(BUILD))/eco/src/rtl/tutsan_dbf.sv$$#$(abspath $(RESET_CROSS_BAD))/tutsan_dbf.sv#' $< > $(RESET_CROSS_BAD)/cross.f
	@grep -q '^$(abspath $(RESET_CROSS_BAD))/tutsan_dbf.sv$$' $(RESET_CROSS_BAD)/cross.f || { echo "the file list names no top to replace"; exit 1; }
	status=0; timeout $(RESET_CROSS_TIMEOUT) $(call simulate,$(RESET_CROSS_BAD)/cross.f,tb_reset_cross,1,$(call sim_options,$(RESET_CROSS_BAD)/cache) \
	  +seed=1 +period_ns=$(CLK_SMP_PERIOD_137)) > $(RESET_CROSS_BAD)/run.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '^RESET CROSSING FAIL: (a) [1-9]' $(RESET_CROSS_BAD)/run.log; then \
	  echo "the reset crossing bench passed a link side cleared by rst_smp_n"; grep '^RESET CROSSING' $(RESET_CROSS_BAD)/run.log; exit 1; fi
	grep '^RESET CROSSING' $(RESET_CROSS_BAD)/run.log

# ----------------------------------------------------------------------------
# Short-element rejoins on the extra cases, on the RTL of rtl/. The bench
# reads a case from a path below tests/cases, so it is named from there, and
# the runs are verbose because the verdict follows each short trial's element
# in the bench's own listing.

EXTRA := $(BUILD)/extra_cases
EXTRA_DESIGN := design.json
EXTRA_SIGNOFF_CONFIG := signoff/tutsan_dbf.toml
EXTRA_CASE_DIR := extra
EXTRA_CASES := short_low short_high
EXTRA_SEEDS ?= 1
EXTRA_FILES = $(call design_files,$(EXTRA_DESIGN)) $(call bench_files,$(EXTRA_DESIGN))

# $(call extra_logs,FOLDER,CASES,GRADES)
extra_logs = $(foreach grade,$(3),$(foreach case,$(2),$(foreach seed,$(EXTRA_SEEDS),$(1)/$(case)_$(grade)_$(seed).log)))
# $(call extra_periods,GRADES)
extra_periods = $(foreach grade,$(1),--period $(CLK_SMP_PERIOD_$(grade)))

$(EXTRA)/models.sv: FORCE
	@mkdir -p $(@D)
	signoff run $(EXTRA_SIGNOFF_CONFIG) --only design --out $(BUILD)/signoff/extra_models > $(EXTRA)/models.log 2>&1 \
	  || { tail -5 $(EXTRA)/models.log; exit 1; }
	cp $(BUILD)/signoff/extra_models/design/models.sv $@

$(EXTRA)/rtl.f: $(EXTRA)/models.sv FORCE
	@test -n "$(filter %/tb_tutsan_dbf.sv,$(EXTRA_FILES))" || { echo "$(EXTRA_DESIGN) lists no tb_tutsan_dbf.sv"; exit 1; }
	@for file in $(EXTRA_FILES) $(foreach case,$(EXTRA_CASES),tests/cases/$(EXTRA_CASE_DIR)/$(case)/stimulus.txt); do \
	  test -f $$file || { echo "missing $$file"; exit 1; }; done
	{ echo '+define+FUNCTIONAL'; echo '+define+UNIT_DELAY='; \
	  printf '%s\n' $(abspath $(EXTRA)/models.sv $(EXTRA_FILES)); } > $@

# $(call extra_runs,FILE_LIST,FOLDER,CASE_DIR,CASES,GRADES)
define extra_runs
rm -f $(2)/*.log $(2)/*.rc
$(foreach grade,$(5),for case in $(4); do for seed in $(EXTRA_SEEDS); do \
  status=0; \
  $(call simulate,$(1),tb_tutsan_dbf,$$seed,$(call sim_options,$(2)/cache) +test=stops +case=$(3)/$$case \
    +seed=$$seed +period_ns=$(CLK_SMP_PERIOD_$(grade)) +verbose) > $(2)/$${case}_$(grade)_$$seed.log 2>&1 || status=$$?; \
  echo $$status > $(2)/$${case}_$(grade)_$$seed.rc; \
done; done;)
endef

# $(call extra_verdict,FOLDER,CASE_DIR,CASES,GRADES[,OPTIONS])
extra_verdict = $(PYTHON) scripts/extra_cases.py --case-dir $(2) $(call extra_periods,$(4)) $(5) \
  $(call extra_logs,$(1),$(3),$(4))

.PHONY: extra-cases
extra-cases: $(EXTRA)/rtl.f
	$(call extra_runs,$<,$(EXTRA),$(EXTRA_CASE_DIR),$(EXTRA_CASES),$(GRADES))
	$(call extra_verdict,$(EXTRA),$(EXTRA_CASE_DIR),$(EXTRA_CASES),$(GRADES))

# Each mutant inverts history_filled for one element in a copy of the RTL
# folder, so that the element counts as filled from the restart on. Every
# mutant must fail a short trial, and the verdict must fail a passing log
# with its last short trial taken out.
EXTRA_MUTANT_ELEMENTS := 0 1 2 3 4 5
EXTRA_MUTANT_FROM := \(assign history_filled\[element\] = \)\(strobe_count\[element\] == JOIN_COUNT\);
extra_mutant_to = \1(\2) ^ (element == $(1));

# $(call extra_mutant,ELEMENT,FOLDER,RTL_FOLDER,FILE_LIST,CASE_DIR,CASES,GRADES)
define extra_mutant
rm -rf $(2)/mutant_$(1) && mkdir -p $(2)/mutant_$(1) && cp -r $(3) $(2)/mutant_$(1)/rtl
sed -i 's/$(EXTRA_MUTANT_FROM)/$(call extra_mutant_to,$(1))/' $(2)/mutant_$(1)/rtl/dbf_slice_ctrl.sv
test "$$(diff -r $(3) $(2)/mutant_$(1)/rtl | grep -c '^>')" = 1 || { echo "mutant $(1): the edit did not change one line"; exit 1; }
sed 's|^$(abspath $(3))/|$(abspath $(2)/mutant_$(1))/rtl/|' $(4) > $(2)/mutant_$(1)/rtl.f
grep -q '^$(abspath $(2)/mutant_$(1))/rtl/dbf_slice_ctrl.sv$$' $(2)/mutant_$(1)/rtl.f
$(call extra_runs,$(2)/mutant_$(1)/rtl.f,$(2)/mutant_$(1),$(5),$(6),$(7))
status=0; $(call extra_verdict,$(2)/mutant_$(1),$(5),$(6),$(7),--mutant $(1)) > $(2)/mutant_$(1)/verdict.txt || status=$$?; \
cat $(2)/mutant_$(1)/verdict.txt; tail -1 $(2)/mutant_$(1)/verdict.txt >> $(2)/selftest.txt; \
[ $$status -le 1 ]

endef

# $(call extra_selftest,FOLDER,RTL_FOLDER,FILE_LIST,CASE_DIR,CASES,GRADES,ELEMENTS)
define extra_selftest
rm -f $(1)/selftest.txt
rm -rf $(1)/short_trial_removed && mkdir -p $(1)/short_trial_removed
for log in $(call extra_logs,$(1),$(5),$(6)); do \
  tac $$log | sed '0,/before the sync of sample/{//d}' | tac > $(1)/short_trial_removed/$$(basename $$log); \
  cp $${log%.log}.rc $(1)/short_trial_removed/; done
if $(call extra_verdict,$(1)/short_trial_removed,$(4),$(5),$(6)) > $(1)/short_trial_removed/verdict.txt; then \
  echo "the verdict passed runs with a short trial taken out"; exit 1; fi
grep -m2 "FAIL" $(1)/short_trial_removed/verdict.txt
$(foreach element,$(7),$(call extra_mutant,$(element),$(1),$(2),$(3),$(4),$(5),$(6)))
cat $(1)/selftest.txt
! grep -qv "CAUGHT" $(1)/selftest.txt
test "$$(grep -c CAUGHT $(1)/selftest.txt)" = $(words $(7))
endef

.PHONY: extra-cases-selftest
extra-cases-selftest: extra-cases
	$(call extra_selftest,$(EXTRA),rtl,$(EXTRA)/rtl.f,$(EXTRA_CASE_DIR),$(EXTRA_CASES),$(GRADES),$(EXTRA_MUTANT_ELEMENTS))
