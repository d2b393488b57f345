# simulation
SIM       ?= poppy sim
SIM_SEED  ?= 1
SIM_FLAGS ?= --seed $(SIM_SEED) -Wno-fatal
SIM_GATE_FLAGS ?= -nospecify

# synthesis
SYNTH         ?= gatesyn
SYNTH_SCRIPT  ?= tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)

# place and route, as $(call pnr_run,THREADS,SCRIPT); the scripts hold only OpenROAD commands
PNR       ?= laypnr
PNR_FLAGS ?= -no_init -exit
pnr_run    = $(PNR) $(PNR_FLAGS) -threads $(1) $(2)
PNR_PLACE_SETTINGS ?= tools/place_settings.tcl
PNR_CHECKS ?= tools/pnr_checks.tcl

# simulator options, for the rules in mk/
sim_top       = --top $(1)
sim_list      = -f $(1)
sim_library   = $(if $(1),-v $(1))
sim_parameter = -G $(1)
sim_threads   = --threads $(1) --build-threads $(1)
include tools/eqcheck.mk
