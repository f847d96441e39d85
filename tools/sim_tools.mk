# How the project simulations call the simulator. sim.mk names only the variables below.

SIM_TOOL ?= poppy
SIM_THREADS ?= 1

# compile and run at once, in four states: top module, seed
SIM_RUN = $(SIM_TOOL) sim --top $(1) --seed $(2) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --timescale 1ns/1ps -nospecify $(addprefix -D,$(RTL_DEFINES))

# cell libraries, whose modules are never tops
SIM_LIBRARY = $(foreach file,$(1),-v $(file))

# every register and memory below one instance starts from random two-state values: seed, instance
SIM_RANDOM_START = --two-state=random:$(1) --two-state-scope $(2)
