# targets of the specification that sign-off does not measure, on the final layouts

CHECKS_DIR := $(BUILD)/checks
TARGET_CHECKS := check-vt check-utilization check-ir check-bus-cycles

VT_NETLISTS ?= $(BUILD)/layout/$(PARTITION)/final.v $(TOP_SIGNED)/final.v
UTILIZATION_PARTITION_DEF ?= $(BUILD)/layout/$(PARTITION)/final.def
UTILIZATION_TOP_DEF ?= $(TOP_SIGNED)/final.def
UTILIZATION_PARTITION_LEF ?= $(BUILD)/layout/$(PARTITION)/$(PARTITION).lef
IR_PARTITION_REPORT ?= $(BUILD)/signoff/$(PARTITION)/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/$(TOP)/report.json
BUS_CYCLES_LOG ?=

TEST_TARGETS += check-bus-cycles

.PHONY: check-targets check-vt-fault $(TARGET_CHECKS)

# every check runs even when an earlier one fails
check-targets:
	status=0; \
	for check in $(TARGET_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

check-vt:
	$(PYTHON) scripts/check_vt_mix.py $(VT_NETLISTS)

# The partition's netlist with its R cells made SL must fail the share, and a
# netlist without R cells gives no fault to find.
VT_FAULT_DIR := $(CHECKS_DIR)/vt_fault

check-vt-fault: $(firstword $(VT_NETLISTS))
	@mkdir -p $(VT_FAULT_DIR)
	grep -q '^ *[A-Za-z0-9]*_ASAP7_75t_R ' $< || { echo "check-vt-fault: $< holds no R cells"; exit 1; }
	sed -E 's/^( *[A-Za-z0-9]+)_ASAP7_75t_R /\1_ASAP7_75t_SL /' $< > $(VT_FAULT_DIR)/final.v
	$(PYTHON) scripts/check_vt_mix.py $(VT_FAULT_DIR)/final.v > $(VT_FAULT_DIR)/check.log 2>&1; \
	  echo "exit $$?" >> $(VT_FAULT_DIR)/check.log
	cat $(VT_FAULT_DIR)/check.log
	grep -qx 'exit 1' $(VT_FAULT_DIR)/check.log
	grep -q 'against 35%: over$$' $(VT_FAULT_DIR)/check.log
	@echo "check-vt-fault: the check failed with the R cells made SL"

check-utilization:
	status=0; \
	$(PYTHON) scripts/check_utilization.py --level partition --def $(UTILIZATION_PARTITION_DEF) \
	  --lef $(CELL_LEFS) --outline flow/common/outline.tcl || status=1; \
	$(PYTHON) scripts/check_utilization.py --level top --def $(UTILIZATION_TOP_DEF) \
	  --lef $(CELL_LEFS) $(UTILIZATION_PARTITION_LEF) --outline flow/common/outline.tcl || status=1; \
	exit $$status

check-ir:
	$(PYTHON) scripts/check_ir.py --report $(PARTITION) $(IR_PARTITION_REPORT) signoff/$(PARTITION).limits.toml \
	  --report $(TOP) $(IR_TOP_REPORT) signoff/$(TOP).limits.toml

# The test runs with the counts of the specification's bus table, and the script
# then compares what it measured, so a failed run still shows its counts.
check-bus-cycles:
	@mkdir -p $(CHECKS_DIR)/bus_latency
ifeq ($(BUS_CYCLES_LOG),)
	rm -f $(CHECKS_DIR)/bus_latency/run.log
	plusargs=$$($(PYTHON) scripts/check_bus_cycles.py --plusargs) || { echo "$$plusargs"; exit 1; }; \
	$(SIM) $(SIM_FLAGS) $(BENCH_RTL) $(BENCH_MODELS) $(call sim_library,$(BENCH_KIT_MODELS)) \
	  tests/bus_latency/bus_latency_tb.sv $(call sim_top,bus_latency_tb) $$plusargs \
	  > $(CHECKS_DIR)/bus_latency/run.log 2>&1 || true
	$(PYTHON) scripts/check_bus_cycles.py --log $(CHECKS_DIR)/bus_latency/run.log
else
	$(PYTHON) scripts/check_bus_cycles.py --log $(BUS_CYCLES_LOG)
endif
