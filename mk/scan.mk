# scan shift through every chain of the gate netlists, with both clocks on one 10 ns waveform

SCAN_DIR := $(BUILD)/scan_shift
SCAN_PARTITION_NETLIST ?= $(BUILD)/layout/$(PARTITION)/final.v
SCAN_TOP_NETLIST ?= $(TOP_SIGNED)/final.v
SCAN_PATTERN ?= 100
# CHAIN:POSITION runs the bench on a copy of the partition in which that flop of
# the chain is bypassed; the test must then fail
SCAN_SKIP ?=
SCAN_LIBERTY := $(foreach vt,L R SL,\
  $(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
SCAN_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SCAN_MODELS := rtl/models/ICGx1_ASAP7_75t_L.sv rtl/models/ICGx8DC_ASAP7_75t_L.sv rtl/models/fakeram_256x128.sv
SCAN_PARTITION_SIM = $(if $(SCAN_SKIP),$(SCAN_DIR)/$(PARTITION)_skip.v,$(SCAN_PARTITION_NETLIST))

.PHONY: test-scan test-scan-partition test-scan-block

test-scan: test-scan-partition test-scan-block

# cell models from the Liberty functions, since the kit's Verilog covers only
# the regular threshold; taps and fillers are empty modules
$(SCAN_DIR)/cells.sv: tests/scan/liberty_models.py
	@mkdir -p $(@D)
	$(PYTHON) tests/scan/liberty_models.py $(SCAN_LIBERTY) --skip ICGx1_ASAP7_75t_L ICGx8DC_ASAP7_75t_L \
	  --empty $$(awk '/^MACRO (TAPCELL|FILLER|DECAP)/ {print $$2}' $(SCAN_CELL_LEFS)) --output $@

# netlists of placed layouts, for use before routing
$(SCAN_DIR)/%.placed.v: $(LAYOUT_DIR)/%/placed.def tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	DB=$(<D)/placed.odb NETLIST=$@ $(call pnr_run,1,tests/scan/write_netlist.tcl) > $(SCAN_DIR)/$*.placed.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/$*.placed.log; exit 1; }

# chain lengths are traced in the netlists as given, before any bypass
test-scan-partition: $(SCAN_DIR)/cells.sv $(SCAN_PARTITION_NETLIST)
	$(PYTHON) tests/scan/scan_chains.py --partition $(SCAN_PARTITION_NETLIST) --plusargs $(SCAN_DIR)/partition.args \
	  $(if $(SCAN_SKIP),--skip $(SCAN_SKIP) --copy $(SCAN_PARTITION_SIM))
	$(SIM) $(SIM_FLAGS) $< $(SCAN_MODELS) $(SCAN_PARTITION_SIM) tests/scan/scan_pattern.sv tests/scan/scan_partition_tb.sv \
	  $(call sim_top,scan_partition_tb) $$(cat $(SCAN_DIR)/partition.args) +pattern=$(SCAN_PATTERN) \
	  > $(SCAN_DIR)/partition.log 2>&1 || { grep -v -i warning $(SCAN_DIR)/partition.log | tail -20; exit 1; }
	grep -E '^chain' $(SCAN_DIR)/partition.log
	test "$$(tail -1 $(SCAN_DIR)/partition.log)" = "BENCH PASS"

test-scan-block: $(SCAN_DIR)/cells.sv $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST)
	$(PYTHON) tests/scan/scan_chains.py --partition $(SCAN_PARTITION_NETLIST) --top $(SCAN_TOP_NETLIST) \
	  --plusargs $(SCAN_DIR)/block.args $(if $(SCAN_SKIP),--skip $(SCAN_SKIP) --copy $(SCAN_PARTITION_SIM))
	$(SIM) $(SIM_FLAGS) $< $(SCAN_MODELS) $(SCAN_PARTITION_SIM) $(SCAN_TOP_NETLIST) tests/scan/scan_pattern.sv \
	  tests/scan/scan_block_tb.sv $(call sim_top,scan_block_tb) $$(cat $(SCAN_DIR)/block.args) +pattern=$(SCAN_PATTERN) \
	  > $(SCAN_DIR)/block.log 2>&1 || { grep -v -i warning $(SCAN_DIR)/block.log | tail -20; exit 1; }
	grep -E '^chain' $(SCAN_DIR)/block.log
	test "$$(tail -1 $(SCAN_DIR)/block.log)" = "BENCH PASS"
