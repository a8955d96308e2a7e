# Patched sources of the identification register and of its trial

ECO_SRC := $(BUILD)/eco/src
TRIAL_SRC := $(BUILD)/eco_trial/src

# Files alone: a variant's own units stand in a folder of rtl/, which only
# that variant reads. Its bench patch goes on after the release's.
ECO_BASE := $(sort $(filter-out $(patsubst %/,%,$(wildcard rtl/*/)),$(wildcard rtl/* tb/*)) \
  $(if $(VARIANT),$(wildcard rtl/$(VARIANT)/*)))
ECO_PATCHES := eco/ident_rtl.patch eco/ident_bench.patch
ifneq ($(VARIANT),)
ECO_PATCHES += eco/$(VARIANT)_bench.patch
endif
TRIAL_PATCHES := eco/trial_rtl.patch eco/trial_bench.patch

# Fuzz is off and an offset fails too, so a patch that no longer matches the
# locked sources line for line stops the build instead of landing nearby
PATCH_FLAGS := -p1 --forward --fuzz=0 --no-backup-if-mismatch

# $(call apply_patches,FOLDER,PATCHES,LOG)
define apply_patches
: > $(3)
for patch_file in $(2); do \
  echo "$$patch_file" >> $(3); \
  patch -d $(1) $(PATCH_FLAGS) -i $(CURDIR)/$$patch_file >> $(3) 2>&1 || { cat $(3); exit 1; }; \
done
if grep -qi "offset\|fuzz" $(3); then cat $(3); echo "a patch applied with an offset or fuzz"; exit 1; fi
endef

# Release patches on copies of rtl/ and tb/
$(BUILD)/eco/sources.sum: FORCE
	$(call stamp,$(ECO_BASE) $(ECO_PATCHES),$(PATCH_FLAGS))

$(BUILD)/eco/patch.log: $(BUILD)/eco/sources.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	$(call apply_patches,$(ECO_SRC),$(ECO_PATCHES),$@)

# Trial revision on top of the release patches
$(BUILD)/eco_trial/sources.sum: FORCE
	$(call stamp,$(ECO_BASE) $(ECO_PATCHES) $(TRIAL_PATCHES),$(PATCH_FLAGS))

$(BUILD)/eco_trial/patch.log: $(BUILD)/eco_trial/sources.sum
	rm -rf $(TRIAL_SRC) && mkdir -p $(TRIAL_SRC)
	cp -r rtl tb $(TRIAL_SRC)/
	$(call apply_patches,$(TRIAL_SRC),$(ECO_PATCHES) $(TRIAL_PATCHES),$@)

.PHONY: eco-sources trial-sources eco-bench trial-bench
eco-sources: $(BUILD)/eco/patch.log

trial-sources: $(BUILD)/eco_trial/patch.log

# Bench, coverage and mutants on the patched RTL
eco-bench: eco-sources
	signoff run signoff/$(ECO_SIGNOFF).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_$(ECO_SIGNOFF)

trial-bench: trial-sources
	signoff run signoff/tutsan_dbf_trial.toml --only lock,design,bench --out $(BUILD)/signoff/ci_tutsan_dbf_trial
