# Tool commands for the Makefile

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
POPPY := poppy
EQCHECK := eqcheck

# Thread counts, pinned so that runs repeat
SYNTH_THREADS ?= 6
PNR_THREADS ?= 6
EQUIVALENCE_THREADS ?= 6

# Place and route: the layout flow runs this binary for every OpenROAD step
# and for the project's own OpenROAD scripts
PNR_EXE := $(LAYPNR)
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS)

# Clock tree options that only the router's own tree builder takes: a skew
# bound. Each level's layout settings put $(CTS_TOOL_ARGS) into CTS_ARGS and
# give the bound as CTS_SKEW_BOUND; the flow's make expands it, so the
# reference is passed through unexpanded.
PNR_CTS_ARGS := -max_skew $$(CTS_SKEW_BOUND)

# Synthesis
# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR)
# Also reads SYNTH_LIBS, SYNTH_TECH_LEF, SYNTH_LEFS, SYNTH_WIRE_RC,
# SYNTH_DONT_USE, SYNTH_CLOCK_GATE_CELL, SYNTH_CLOCK_GATE_EXCEPT, SYNTH_DONT_TOUCH, SYNTH_KEEP_UNITS
# and SYNTH_EFFORT from make.
define synthesize
rm -rf $(4) && mkdir -p $(4)
SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
SYNTH_SDC_DIR='$(SIGNOFF_HOME)' SYNTH_THREADS='$(SYNTH_THREADS)' \
SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_TECH_LEF='$(SYNTH_TECH_LEF)' SYNTH_LEFS='$(SYNTH_LEFS)' \
SYNTH_WIRE_RC='$(SYNTH_WIRE_RC)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
SYNTH_CLOCK_GATE_CELL='$(SYNTH_CLOCK_GATE_CELL)' SYNTH_CLOCK_GATE_EXCEPT='$(SYNTH_CLOCK_GATE_EXCEPT)' \
SYNTH_DONT_TOUCH='$(SYNTH_DONT_TOUCH)' \
SYNTH_KEEP_UNITS='$(SYNTH_KEEP_UNITS)' \
SYNTH_EFFORT='$(or $(SYNTH_EFFORT),medium)' \
$(GATESYN) --run-record $(4)/run.json $(TOOLS_DIR)/synth.tcl > $(4)/synth.log 2>&1 \
  || { tail -30 $(4)/synth.log; exit 1; }
endef

# Equivalence of a netlist with the RTL
# $(call prove_equal,WORK_DIR,TOP,FILE_LIST,NETLIST,STAGES_DIR,CLOCKS,CONSTANTS,REMOVED_PORTS)
# CONSTANTS are name=value words; REMOVED_PORTS are outputs that the
# netlist copy no longer has.
define prove_equal
EQUIVALENCE_THREADS='$(EQUIVALENCE_THREADS)' EQUIVALENCE_LIBS='$(EQUIVALENCE_LIBS)' \
$(TOOLS_DIR)/equivalence.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)' '$(7)' '$(8)'
endef

# Simulation
# $(call simulate,FILE_LIST,TOP,SEED,EXTRA)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) $(4)

.PHONY: tool-versions
tool-versions:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do $$tool --version 2>&1 | head -1; done

# A missing tool fails the build before any stage starts
.PHONY: tool-check
tool-check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools present"
