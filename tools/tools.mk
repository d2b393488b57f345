# simulation
SIM       ?= poppy sim
SIM_SEED  ?= 1
SIM_FLAGS ?= --seed $(SIM_SEED) -Wno-fatal

# synthesis
SYNTH         ?= gatesyn
SYNTH_SCRIPT  ?= tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)
