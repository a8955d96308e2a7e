# Simulator command of the power runs

# The simulator keeps one thread of its own besides those it is given, so
# two here hold a run to three cores
POWER_SIM_THREADS ?= 2

# Writes SAIF for the instance SCOPE (dotted path) from FROM_PS to the end of
# the run. FROM_PS is in ticks of the bench's precision, which is 1 ps.
# $(call power_simulate,FILE_LIST,TOP,ACTIVITY,SCOPE,FROM_PS,PLUSARGS)
power_simulate = $(POPPY) sim --threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_THREADS) \
  -nospecify -f $(1) --top $(2) --seed 1 --activity $(3) --activity-scope $(4) --activity-from $(5) $(6)
