# Simulator options of the own verification runs

SIM_THREADS ?= 2

# $(call sim_options,CACHE_DIR)
sim_options = --threads $(SIM_THREADS) --cache $(1)
