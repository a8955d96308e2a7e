# Cases of the eight-element derivative E8, and the runs of the bench and of
# the extra cases on its RTL

.PHONY: cases-e8
cases-e8:
	$(PYTHON) model/gen_cases.py --elements 8

# E8 sources for the simulator: rtl/ with the units of rtl/e8 in place of
# their six-element namesakes, and the identification patches of the
# released top. The bench takes eco/e8_bench.patch after its IDENT patch,
# which gives it eight elements, the cases of tests/cases/e8, IDENT
# 0xDBF0_8420 and E8's bound on a table access.
E8_VERIFY := $(BUILD)/e8/verify
E8_VERIFY_SRC := $(E8_VERIFY)/src
E8_UNITS := $(sort $(wildcard rtl/e8/*.sv))
E8_VERIFY_BASE := $(sort $(filter-out rtl/e8,$(wildcard rtl/* tb/*)))
E8_VERIFY_PATCHES := $(ECO_PATCHES) eco/e8_bench.patch
E8_VERIFY_DESIGN := designs/tutsan_dbf_eco.json
E8_VERIFY_FILES = $(patsubst $(ECO_SRC)/%,$(E8_VERIFY_SRC)/%,$(call design_files,$(E8_VERIFY_DESIGN)) \
  $(call bench_files,$(E8_VERIFY_DESIGN)))

# E8 names the same SRAMs and, through the IDENT patch, the same cells as the
# released six-element top, so the models come from that top's design check
E8_VERIFY_SIGNOFF_CONFIG ?= signoff/tutsan_dbf_eco.toml

$(E8_VERIFY)/sources.sum: FORCE
	$(call stamp,$(E8_VERIFY_BASE) $(E8_UNITS) $(E8_VERIFY_PATCHES),$(PATCH_FLAGS))

$(E8_VERIFY)/patch.log: $(E8_VERIFY)/sources.sum
	@test -n "$(E8_UNITS)" || { echo "rtl/e8 holds no units"; exit 1; }
	rm -rf $(E8_VERIFY_SRC) && mkdir -p $(E8_VERIFY_SRC)
	cp -r rtl tb $(E8_VERIFY_SRC)/
	rm -rf $(E8_VERIFY_SRC)/rtl/e8
	for unit in $(E8_UNITS); do \
	  test -f $(E8_VERIFY_SRC)/rtl/$$(basename $$unit) || { echo "$$unit replaces no unit of rtl/"; exit 1; }; \
	  cp $$unit $(E8_VERIFY_SRC)/rtl/; done
	$(call apply_patches,$(E8_VERIFY_SRC),$(E8_VERIFY_PATCHES),$@)
	grep -q "localparam int N_ELEM = 8;" $(E8_VERIFY_SRC)/rtl/dbf_pkg.sv
	grep -q "localparam int ELEMENTS = 8;" $(E8_VERIFY_SRC)/tb/tb_tutsan_dbf.sv

$(E8_VERIFY)/models.sv: $(BUILD)/eco/patch.log FORCE
	@mkdir -p $(@D)
	signoff run $(E8_VERIFY_SIGNOFF_CONFIG) --only design --out $(BUILD)/signoff/e8_verify_models > $(E8_VERIFY)/models.log 2>&1 \
	  || { tail -5 $(E8_VERIFY)/models.log; exit 1; }
	cp $(BUILD)/signoff/e8_verify_models/design/models.sv $@

$(E8_VERIFY)/rtl.f: $(E8_VERIFY)/patch.log $(E8_VERIFY)/models.sv
	@test -n "$(filter %/tb_tutsan_dbf.sv,$(E8_VERIFY_FILES))" || { echo "$(E8_VERIFY_DESIGN) lists no tb_tutsan_dbf.sv"; exit 1; }
	@for file in $(E8_VERIFY_FILES); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	{ echo '+define+FUNCTIONAL'; echo '+define+UNIT_DELAY='; \
	  printf '%s\n' $(abspath $(E8_VERIFY)/models.sv $(E8_VERIFY_FILES)); } > $@

.PHONY: e8-sources
e8-sources: $(E8_VERIFY)/patch.log

# Every test of the released top's bench, at E8's one grade
E8_BENCH := $(E8_VERIFY)/bench
E8_GRADE := 137
E8_BENCH_SEED ?= 1
E8_BENCH_TESTS = $(shell $(PYTHON) -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  $(E8_VERIFY_DESIGN) | sed 's/^+test=\([a-z_]*\).*/\1/')
e8_bench_options = $(shell $(PYTHON) -c 'import json,sys; print(next(p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if p.split()[0] == "+test=" + sys.argv[2]))' \
  $(E8_VERIFY_DESIGN) $(1))

.PHONY: bench-e8
bench-e8: $(E8_VERIFY)/rtl.f
	rm -rf $(E8_BENCH) && mkdir -p $(E8_BENCH)
	$(foreach test,$(E8_BENCH_TESTS),status=0; \
	  $(call simulate,$<,tb_tutsan_dbf,$(E8_BENCH_SEED),$(call sim_options,$(E8_BENCH)/cache) $(call e8_bench_options,$(test)) \
	    +seed=$(E8_BENCH_SEED) +period_ns=$(CLK_SMP_PERIOD_$(E8_GRADE))) > $(E8_BENCH)/$(test).log 2>&1 || status=$$?; \
	  echo $$status > $(E8_BENCH)/$(test).rc;)
	failed=0; for test in $(E8_BENCH_TESTS); do \
	  log=$(E8_BENCH)/$$test.log; \
	  if [ "$$(cat $(E8_BENCH)/$$test.rc)" = 0 ] && grep -q "^BENCH PASS" $$log; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$test: $$verdict (exit $$(cat $(E8_BENCH)/$$test.rc))"; \
	  grep -h "^APB transfers\|^crossing after\|^rejoins \|^FIGURE\|^BENCH" $$log | sed 's/^/  /' || true; \
	done; \
	echo "E8 BENCH: $$failed of $(words $(E8_BENCH_TESTS)) tests failed"; [ $$failed = 0 ]

# Short-element rejoins of E8's extra cases, which the E8 bench names from
# tests/cases/e8
E8_EXTRA := $(E8_VERIFY)/extra_cases
E8_EXTRA_CASE_DIR := ../e8_extra
E8_EXTRA_CASES := short_low short_high
E8_EXTRA_MUTANT_ELEMENTS := 0 1 2 3 4 5 6 7

$(E8_EXTRA)/rtl.f: $(E8_VERIFY)/rtl.f
	@for case in $(E8_EXTRA_CASES); do test -f tests/cases/e8_extra/$$case/stimulus.txt || \
	  { echo "missing tests/cases/e8_extra/$$case/stimulus.txt"; exit 1; }; done
	mkdir -p $(@D) && cp $< $@

.PHONY: extra-cases-e8 extra-cases-e8-selftest
extra-cases-e8: $(E8_EXTRA)/rtl.f
	$(call extra_runs,$<,$(E8_EXTRA),$(E8_EXTRA_CASE_DIR),$(E8_EXTRA_CASES),$(E8_GRADE))
	$(call extra_verdict,$(E8_EXTRA),$(E8_EXTRA_CASE_DIR),$(E8_EXTRA_CASES),$(E8_GRADE))

extra-cases-e8-selftest: extra-cases-e8
	$(call extra_selftest,$(E8_EXTRA),$(E8_VERIFY_SRC)/rtl,$(E8_EXTRA)/rtl.f,$(E8_EXTRA_CASE_DIR),$(E8_EXTRA_CASES),$(E8_GRADE),$(E8_EXTRA_MUTANT_ELEMENTS))
