# Simulator command for gate-level netlists

# The simulator keeps one thread of its own besides those it is given, so
# one here holds a run to two cores
SCAN_SIM_THREADS ?= 1

# $(call simulate_netlist,FILE_LIST,TOP)
simulate_netlist = $(POPPY) sim --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS) \
  -f $(1) --top $(2) --seed 1
