ARITH_BUILD := $(BUILD)/arith
VERILATOR ?= verilator
ARITH_UNITS := root sumsq phase vector lane dot_tree
ARITH_SOURCES_root := rtl/qrd_pkg.sv rtl/qrd_root_seed_pkg.sv rtl/qrd_root.sv

arith_sources = $(or $(ARITH_SOURCES_$(1)),rtl/qrd_pkg.sv rtl/qrd_$(1).sv)

.PHONY: test-model test-arith lint-arith arith-vectors

test-model:
	$(PYTHON) tests/model/check_model.py --random 2000 --normalized 20000 --edge 10000 --seed 1 --jobs 4
	$(PYTHON) tests/model/check_stream.py

# each bench reads tests/cases/unit_NAME.hex and must print its pass line
test-arith: $(addprefix test-arith-,$(ARITH_UNITS))

test-arith-%:
	@mkdir -p $(ARITH_BUILD)
	$(SIM) $(SIM_FLAGS) $(call arith_sources,$*) tests/unit/qrd_$*_tb.sv $(call sim_top,qrd_$*_tb) \
	  > $(ARITH_BUILD)/qrd_$*_tb.log 2>&1 || { tail -20 $(ARITH_BUILD)/qrd_$*_tb.log; exit 1; }
	grep "^qrd_$*_tb PASS" $(ARITH_BUILD)/qrd_$*_tb.log

lint-arith: $(addprefix lint-arith-,$(ARITH_UNITS))

lint-arith-%:
	$(VERILATOR) --lint-only -Wall tests/unit/arith.vlt $(call arith_sources,$*) --top-module qrd_$*

arith-vectors:
	$(PYTHON) model/gen_root_seed.py
	$(PYTHON) model/gen_vectors.py

TEST_TARGETS += test-model test-arith
