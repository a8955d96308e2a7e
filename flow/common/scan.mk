# Scan shift through every chain of the slice and the top, in simulation

include $(TOOLS_DIR)/scan.mk

SCAN_DIR ?= $(BUILD)/scan
SCAN_STAGE ?= place

scan-shift-%: private PNR_THREADS = 2

# The databases are read where the layout flow left them and are never
# prerequisites here, so that a scan run cannot start the flow again.
# $(call scan_netlist,DATABASE,NETLIST)
define scan_netlist
@test -f $(1) || { echo "missing $(1)"; exit 1; }
mkdir -p $(dir $(2))
STAGE_DB=$(1) OUT_NETLIST=$(2) REMOVED_PORTS= $(PNR_RUN) flow/common/write_netlist.tcl > $(basename $(2)).log 2>&1
endef

# $(call scan_shift,RUN_DIR,TOP,SCAN_RESET,NETLISTS)
scan_shift = $(PYTHON) scripts/scan_shift.py run --top $(2) --reset $(3) --netlists $(4) \
  --liberty $(STD_LIB_typ) --model-dir $(SRAM_DIR)/verilog --out $(1) \
  --simulator '$(call simulate_netlist,$(abspath $(1))/files.f,scan_shift_bench)'

.PHONY: scan-shift-slice scan-shift-top scan-shift-selftest
scan-shift-slice:
	$(call scan_netlist,$(SLICE)/$(SCAN_STAGE).odb,$(SCAN_DIR)/slice/dbf_slice.v)
	$(call scan_shift,$(SCAN_DIR)/slice,dbf_slice,rst_bm_n,$(SCAN_DIR)/slice/dbf_slice.v)

# The released top's final database, with the slice's own final netlist in
# each slot
scan-shift-top:
	$(call scan_netlist,$(SLICE_FINAL)/dbf_slice.odb,$(SCAN_DIR)/top/dbf_slice.v)
	$(call scan_netlist,$(RELEASE_TOP_FINAL)/tutsan_dbf.odb,$(SCAN_DIR)/top/tutsan_dbf.v)
	$(call scan_shift,$(SCAN_DIR)/top,tutsan_dbf,scan_rst_n,$(SCAN_DIR)/top/tutsan_dbf.v $(SCAN_DIR)/top/dbf_slice.v)

# A slice with one flop's scan input tied low must fail on that chain alone
scan-shift-selftest:
	$(call scan_netlist,$(SLICE)/$(SCAN_STAGE).odb,$(SCAN_DIR)/cut/source.v)
	$(PYTHON) scripts/scan_shift.py cut $(SCAN_DIR)/cut/source.v $(SCAN_DIR)/cut/dbf_slice.v
	if $(call scan_shift,$(SCAN_DIR)/cut,dbf_slice,rst_bm_n,$(SCAN_DIR)/cut/dbf_slice.v) > $(SCAN_DIR)/cut/result.txt; then \
	  cat $(SCAN_DIR)/cut/result.txt; echo "scan shift passed a cut chain"; exit 1; fi
	cat $(SCAN_DIR)/cut/result.txt
	grep -q "^1 passed, 1 failed$$" $(SCAN_DIR)/cut/result.txt
