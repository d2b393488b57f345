# top unit benches and lint

KIT_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
VERILATOR ?= verilator

TOP_TEST_DIR := $(BUILD)/top
TOP_SIM_MODELS := rtl/models/fakeram_256x128.sv rtl/models/ICGx1_ASAP7_75t_L.sv rtl/models/ICGx8DC_ASAP7_75t_L.sv rtl/models/AND2x2_ASAP7_75t_L.sv \
  rtl/models/TIEHIx1_ASAP7_75t_L.sv rtl/models/TIELOx1_ASAP7_75t_L.sv
TOP_BENCHES := tb_quad_path tb_result_merge tb_register_port

TOP_UNITS_tb_quad_path := qrd_ingress_unpacker qrd_channel_buffer qrd_exponent_store qrd_quad_scheduler qrd_distribution
TOP_UNITS_tb_result_merge := qrd_result_merge
TOP_UNITS_tb_register_port := qrd_reset_control qrd_register_front_end qrd_register_block

TOP_LINT_UNITS := qrd_reset_control qrd_register_front_end qrd_register_block qrd_ingress_unpacker \
  qrd_channel_buffer qrd_exponent_store qrd_quad_scheduler qrd_distribution qrd_egress_fifo \
  qrd_result_merge charoite_qrd

TEST_TARGETS += test-top-units lint-top

.PHONY: test-top-units lint-top

test-top-units: $(addprefix test-top-unit-,$(TOP_BENCHES))

# each bench runs from the repository root and must end with BENCH PASS
test-top-unit-%:
	@mkdir -p $(TOP_TEST_DIR)
	for unit in qrd_pkg $(TOP_UNITS_$*); do $(PYTHON) scripts/rtl_lists.py --files $$unit; done \
	  | awk '!seen[$$0]++' > $(TOP_TEST_DIR)/$*.f
	$(SIM) $(SIM_FLAGS) $(call sim_list,$(TOP_TEST_DIR)/$*.f) $(TOP_SIM_MODELS) $(call sim_library,$(KIT_CELL_MODELS)) \
	  tests/unit/$*.sv $(call sim_top,$*) > $(TOP_TEST_DIR)/$*.log 2>&1 \
	  || { grep -v -i warning $(TOP_TEST_DIR)/$*.log | tail -20; exit 1; }
	grep -v -i warning $(TOP_TEST_DIR)/$*.log | tail -3
	test "$$(tail -1 $(TOP_TEST_DIR)/$*.log)" = "BENCH PASS"

lint-top:
	@mkdir -p $(TOP_TEST_DIR)
	for unit in $(TOP_LINT_UNITS); do \
	  $(PYTHON) scripts/rtl_lists.py --files $$unit > $(TOP_TEST_DIR)/lint_$$unit.f || exit 1; \
	  $(VERILATOR) --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module $$unit \
	    tests/unit/kit_models.vlt tests/unit/reset_flags.vlt tests/unit/top_lint.vlt -f $(TOP_TEST_DIR)/lint_$$unit.f $(TOP_SIM_MODELS) \
	    -v $(KIT_CELL_MODELS) || exit 1; \
	done
