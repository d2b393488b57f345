# partition unit benches and lint

VERILATOR ?= verilator

PARTITION_TEST_DIR := $(BUILD)/partition
PARTITION_SIM_MODELS := rtl/models/fakeram_256x128.sv rtl/models/ICGx1_ASAP7_75t_L.sv rtl/models/ICGx8DC_ASAP7_75t_L.sv rtl/models/AND2x2_ASAP7_75t_L.sv
PARTITION_BENCHES := tb_sync tb_input_buffer tb_result_store tb_output_engine tb_partition

BENCH_UNITS_tb_sync := qrd_sync
BENCH_UNITS_tb_input_buffer := qrd_input_buffer
BENCH_UNITS_tb_result_store := qrd_result_store qrd_output_engine
BENCH_UNITS_tb_output_engine := qrd_result_store qrd_output_engine
BENCH_UNITS_tb_partition := qrd_partition

TEST_TARGETS += test-partition lint-partition

.PHONY: test-partition lint-partition

test-partition: $(addprefix test-partition-,$(PARTITION_BENCHES)) test-partition-lanes8

# each bench runs from the repository root and must end with BENCH PASS
test-partition-%:
	@mkdir -p $(PARTITION_TEST_DIR)
	for unit in $(BENCH_UNITS_$*); do $(PYTHON) scripts/rtl_lists.py --files $$unit; done \
	  | awk '!seen[$$0]++' > $(PARTITION_TEST_DIR)/$*.f
	$(SIM) $(SIM_FLAGS) $(call sim_list,$(PARTITION_TEST_DIR)/$*.f) $(PARTITION_SIM_MODELS) \
	  tests/unit/$*.sv $(call sim_top,$*) > $(PARTITION_TEST_DIR)/$*.log 2>&1 \
	  || { grep -v -i warning $(PARTITION_TEST_DIR)/$*.log | tail -20; exit 1; }
	grep -v -i warning $(PARTITION_TEST_DIR)/$*.log | tail -3
	test "$$(tail -1 $(PARTITION_TEST_DIR)/$*.log)" = "BENCH PASS"

# the partition again at 8 lanes, from a copy of the package with LANES changed
test-partition-lanes8:
	@mkdir -p $(PARTITION_TEST_DIR)/lanes8
	sed 's/LANES = [0-9]*;/LANES = 8;/' rtl/qrd_pkg.sv > $(PARTITION_TEST_DIR)/lanes8/qrd_pkg.sv
	grep -q 'LANES = 8;' $(PARTITION_TEST_DIR)/lanes8/qrd_pkg.sv
	$(PYTHON) scripts/rtl_lists.py --files qrd_partition \
	  | sed 's#^rtl/qrd_pkg.sv#$(PARTITION_TEST_DIR)/lanes8/qrd_pkg.sv#' > $(PARTITION_TEST_DIR)/lanes8/files.f
	$(SIM) $(SIM_FLAGS) $(call sim_list,$(PARTITION_TEST_DIR)/lanes8/files.f) $(PARTITION_SIM_MODELS) \
	  tests/unit/tb_partition.sv $(call sim_top,tb_partition) > $(PARTITION_TEST_DIR)/lanes8/run.log 2>&1 \
	  || { grep -v -i warning $(PARTITION_TEST_DIR)/lanes8/run.log | tail -20; exit 1; }
	grep -v -i warning $(PARTITION_TEST_DIR)/lanes8/run.log | tail -3
	test "$$(tail -1 $(PARTITION_TEST_DIR)/lanes8/run.log)" = "BENCH PASS"

lint-partition:
	@mkdir -p $(PARTITION_TEST_DIR)
	for unit in $(PARTITION_LINT_UNITS); do $(PYTHON) scripts/rtl_lists.py --files $$unit; done \
	  | awk '!seen[$$0]++' > $(PARTITION_TEST_DIR)/lint.f
	for unit in $(PARTITION_LINT_UNITS); do \
	  $(VERILATOR) --lint-only -Wall --top-module $$unit \
	    tests/unit/kit_models.vlt tests/unit/reset_flags.vlt -f $(PARTITION_TEST_DIR)/lint.f $(PARTITION_SIM_MODELS) || exit 1; \
	done

PARTITION_LINT_UNITS := qrd_partition qrd_sync
