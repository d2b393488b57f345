# simulation
SIM       ?= poppy sim
SIM_SEED  ?= 1
SIM_FLAGS ?= --seed $(SIM_SEED) -Wno-fatal
