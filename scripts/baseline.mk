# Layout-added cells by stage, kind and load, and standard-cell power by
# slice, unit and kind of cell (runs/baseline_1_0.rst). The targets read a
# build (BUILD) and write only into BASELINE.

BASELINE ?= $(BUILD)/baseline
BASELINE_STAGES_dbf_slice := floorplan=$(SLICE_RESULTS)/2_floorplan global_place=$(SLICE_RESULTS)/3_3_place_gp \
  resize=$(SLICE_RESULTS)/3_4_place_resized place=$(SLICE)/place cts=$(SLICE)/cts grt=$(SLICE)/grt \
  route=$(SLICE)/route eco=$(SLICE)/eco
BASELINE_STAGES_tutsan_dbf := floorplan=$(TOP_RESULTS)/2_floorplan global_place=$(TOP_RESULTS)/3_3_place_gp \
  resize=$(TOP_RESULTS)/3_4_place_resized place=$(TOP)/place cts=$(TOP)/cts grt=$(TOP)/grt \
  route=$(TOP)/route balance=$(TOP)/balance eco=$(TOP)/eco

# Standard-cell power of the idle-power run of the build, which the split
# must reproduce (release 1.0's by default)
BASELINE_POWER_four_beam ?= 120.957
BASELINE_POWER_idle ?= 13.052

baseline-%: private PNR_THREADS = 4

# $(call added_cells,LEVEL_DIR,NAME)
define added_cells
mkdir -p $(BASELINE)/$(2)
stages=; \
for entry in $(BASELINE_STAGES_$(2)); do \
  label=$${entry%%=*}; \
  STAGE_DB=$${entry#*=}.odb OUT_FILE=$(BASELINE)/$(2)/$$label.txt \
    $(PNR_RUN) scripts/cell_origin.tcl > $(BASELINE)/$(2)/$$label.log 2>&1 || { tail -3 $(BASELINE)/$(2)/$$label.log; exit 1; }; \
  stages="$$stages --stage $$label=$(BASELINE)/$(2)/$$label.txt"; \
done; \
STAGE_DB=$(1)/final/$(2).odb CONNECTIONS=1 OUT_FILE=$(BASELINE)/$(2)/final.txt \
  $(PNR_RUN) scripts/cell_origin.tcl > $(BASELINE)/$(2)/final.log 2>&1 || { tail -3 $(BASELINE)/$(2)/final.log; exit 1; }; \
$(PYTHON) scripts/added_cells.py --synth $(1)/synth/$(2).v --def $(1)/final/$(2).def \
  --final $(BASELINE)/$(2)/final.txt $$stages > $(BASELINE)/$(2)/added_cells.txt
endef

# $(call power_split,SCENARIO)
define power_split
mkdir -p $(BASELINE)/power
CLK_SMP_PERIOD=$(CLK_SMP_PERIOD_137) LIB_FILES="$(power_libs)" NETLISTS="$(POWER_DIR)/layout/dbf_slice.v $(POWER_DIR)/layout/tutsan_dbf.v" \
  SDC_FILE=$(TOP_SDC) TOP_SPEF=$(POWER_DIR)/layout/tutsan_dbf.spef SLICE_SPEF=$(POWER_DIR)/layout/dbf_slice.spef \
  ACTIVITY=$(POWER_DIR)/$(1)/activity.saif ACTIVITY_SCOPE=$(subst .,/,$(POWER_SCOPE)) SPLIT_SLICE=u_slice0 \
  EXPECTED_MW=$(BASELINE_POWER_$(1)) \
  $(PNR_RUN) scripts/power_split.tcl > $(BASELINE)/power/$(1).txt 2>&1 || { tail -3 $(BASELINE)/power/$(1).txt; exit 1; }
grep "^standard cells\|^POWER SPLIT" $(BASELINE)/power/$(1).txt | sed 's/^/$(1): /'
endef

.PHONY: baseline baseline-cells baseline-power
baseline: baseline-cells baseline-power

baseline-cells:
	$(call added_cells,$(SLICE),dbf_slice)
	$(call added_cells,$(TOP),tutsan_dbf)
	for level in dbf_slice tutsan_dbf; do echo "$$level"; sed -n '/^added cells by class/,/^total/p' $(BASELINE)/$$level/added_cells.txt; done

baseline-power:
	$(call power_split,four_beam)
	$(call power_split,idle)
