# clock gate activity against the valids of their units, on the workload of the top-level bench

GATING_DIR := $(BUILD)/gating
GATING_FILES := tests/power/gating_tb.sv
GATING_ARGS := +test=workload +period_ns=$(BENCH_PERIOD_NS)

TEST_TARGETS += test-gating

.PHONY: test-gating test-gating-fault

# $(call gating_run,LOG,RTL): the bench on these RTL files, into LOG
gating_run = $(SIM) $(SIM_FLAGS) $(2) $(BENCH_MODELS) $(call sim_library,$(BENCH_KIT_MODELS)) $(BENCH_FILES) \
  $(GATING_FILES) $(call sim_top,gating_tb) $(GATING_ARGS) > $(1) 2>&1

SRAM_GATE_FILES := rtl/qrd_sram_clock_gate.sv rtl/qrd_sram_256x128.sv rtl/models/ICGx8DC_ASAP7_75t_L.sv \
  rtl/models/fakeram_256x128.sv
# $(call sram_gate_run,LOG,WRAPPER): the SRAM wrapper alone, in shift and in use
sram_gate_run = $(SIM) $(SIM_FLAGS) $(filter-out rtl/qrd_sram_256x128.sv,$(SRAM_GATE_FILES)) $(2) \
  tests/power/sram_gate_tb.sv $(call sim_top,sram_gate_tb) > $(1) 2>&1

test-gating:
	@mkdir -p $(GATING_DIR)
	$(call sram_gate_run,$(GATING_DIR)/sram_gate.log,rtl/qrd_sram_256x128.sv) \
	  || { grep -v -i warning $(GATING_DIR)/sram_gate.log | tail -20; exit 1; }
	grep -E '^(sram gate|ERROR)' $(GATING_DIR)/sram_gate.log
	test "$$(grep -v -i warning $(GATING_DIR)/sram_gate.log | tail -1)" = "BENCH PASS"
	$(call gating_run,$(GATING_DIR)/run.log,$(BENCH_RTL)) \
	  || { grep -v -i warning $(GATING_DIR)/run.log | tail -20; exit 1; }
	grep -E '^(gating|ERROR)' $(GATING_DIR)/run.log
	test "$$(grep -v -i warning $(GATING_DIR)/run.log | tail -1)" = "BENCH PASS"

# Each fault holds one gate always open in a copy of its unit. The target
# passes only when the bench fails on every copy.
GATING_FAULTS := sram distribution
GATING_FAULT_FILE_sram := rtl/qrd_sram_256x128.sv
GATING_FAULT_EDIT_sram := s/\.enable      (enable),/.enable      (1\x27b1),/
GATING_FAULT_FILE_distribution := rtl/qrd_distribution.sv
GATING_FAULT_EDIT_distribution := s/\.enable      (!rst_n || held_valid || launch_valid\[0\]),/.enable      (1\x27b1),/

# $(call gating_fault,NAME): one fault, which sets failed=1 unless the bench fails
define gating_fault
dir=$(GATING_DIR)/fault_$(1); file=$(GATING_FAULT_FILE_$(1)); copy=$$dir/$$(basename $$file); \
mkdir -p $$dir; \
sed '$(GATING_FAULT_EDIT_$(1))' $$file > $$copy; \
if cmp -s $$file $$copy; then echo "gating fault $(1): the edit changed nothing"; failed=1; else \
  rtl=$$(echo $(BENCH_RTL) | tr ' ' '\n' | sed "s#^$$file\$$#$$copy#" | tr '\n' ' '); \
  $(call gating_run,$$dir/run.log,$$rtl); \
  grep -E '^(gating|ERROR)' $$dir/run.log; \
  last=$$(grep -v -i warning $$dir/run.log | tail -1); \
  if [ "$$last" = "BENCH FAIL" ]; then echo "gating fault $(1): the bench fails, as it must"; \
  else echo "gating fault $(1): FAIL, the bench ends with '$$last'"; failed=1; fi; \
fi;
endef

# the SRAM gate's test enable cut off, which only a shift shows
SRAM_GATE_FAULT_EDIT := s/\.test_enable (test_enable),/.test_enable (1\x27b0),/

test-gating-fault:
	@failed=0; \
	$(foreach fault,$(GATING_FAULTS),$(call gating_fault,$(fault))) \
	dir=$(GATING_DIR)/fault_test_enable; mkdir -p $$dir; \
	sed '$(SRAM_GATE_FAULT_EDIT)' rtl/qrd_sram_256x128.sv > $$dir/qrd_sram_256x128.sv; \
	if cmp -s rtl/qrd_sram_256x128.sv $$dir/qrd_sram_256x128.sv; then echo "gating fault test_enable: the edit changed nothing"; failed=1; else \
	  $(call sram_gate_run,$$dir/run.log,$$dir/qrd_sram_256x128.sv); \
	  grep -E '^(sram gate|ERROR)' $$dir/run.log; \
	  last=$$(grep -v -i warning $$dir/run.log | tail -1); \
	  if [ "$$last" = "BENCH FAIL" ]; then echo "gating fault test_enable: the bench fails, as it must"; \
	  else echo "gating fault test_enable: FAIL, the bench ends with '$$last'"; failed=1; fi; \
	fi; \
	test $$failed -eq 0
