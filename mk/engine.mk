# engine unit bench, at the package's LANES and again at 8 lanes

ENGINE_TEST_DIR := $(BUILD)/engine
VERILATOR ?= verilator
ENGINE_SIM_MODELS := rtl/models/ICGx1_ASAP7_75t_L.sv
ENGINE_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ENGINE_RUNS := default lanes8
ENGINE_PARAMETERS_default :=
ENGINE_PARAMETERS_lanes8 := $(call sim_parameter,LANE_COUNT=8)

TEST_TARGETS += test-engine check-schedule

.PHONY: test-engine lint-engine schedule check-schedule

test-engine: $(addprefix test-engine-,$(ENGINE_RUNS))

$(ENGINE_TEST_DIR)/engine.f: $(wildcard rtl/*.sv) scripts/rtl_lists.py
	@mkdir -p $(ENGINE_TEST_DIR)
	for unit in qrd_engine qrd_input_buffer; do $(PYTHON) scripts/rtl_lists.py --files $$unit; done \
	  | awk '!seen[$$0]++' > $@

# each run must end with BENCH PASS
test-engine-%: $(ENGINE_TEST_DIR)/engine.f
	$(SIM) $(SIM_FLAGS) $(call sim_list,$<) $(ENGINE_SIM_MODELS) $(call sim_library,$(ENGINE_KIT_MODELS)) \
	  tests/unit/qrd_engine_tb.sv $(call sim_top,qrd_engine_tb) $(ENGINE_PARAMETERS_$*) \
	  > $(ENGINE_TEST_DIR)/$*.log 2>&1 \
	  || { grep -v -i warning $(ENGINE_TEST_DIR)/$*.log | tail -20; exit 1; }
	grep -v -i warning $(ENGINE_TEST_DIR)/$*.log | tail -5
	test "$$(tail -1 $(ENGINE_TEST_DIR)/$*.log)" = "BENCH PASS"

lint-engine: $(ENGINE_TEST_DIR)/engine.f
	$(VERILATOR) --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module qrd_engine \
	  tests/unit/kit_models.vlt -f $< $(ENGINE_SIM_MODELS) -v $(ENGINE_KIT_MODELS)

# the schedule package is committed; this rewrites it from the package latencies
schedule:
	$(PYTHON) scripts/gen_schedule.py --report

# the committed schedule must be what the generator writes today
SCHEDULE_PACKAGE ?= rtl/qrd_schedule_pkg.sv

check-schedule:
	@mkdir -p $(ENGINE_TEST_DIR)
	$(PYTHON) scripts/gen_schedule.py --output $(ENGINE_TEST_DIR)/qrd_schedule_pkg.sv
	diff $(SCHEDULE_PACKAGE) $(ENGINE_TEST_DIR)/qrd_schedule_pkg.sv
