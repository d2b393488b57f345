# power-on reset from x, in the RTL and in the synthesized netlists

RESET_X_DIR := $(BUILD)/reset_x
RESET_X_CORE_NS ?= 20
RESET_X_REG_NS ?= 10
RESET_X_PARTITION_NETLIST ?= $(PARTITION_NETLIST)
RESET_X_TOP_NETLIST ?= $(TOP_NETLIST)
RESET_X_KIT_MODELS := $(foreach group,AO INVBUF OA SIMPLE,$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# first rising edges of clk and reg_clk in ps, one run each; the netlists take the first two
RESET_X_PHASES ?= 416:1666 600:3300 0:2800 800:700
RESET_X_GATE_PHASES ?= $(wordlist 1,2,$(RESET_X_PHASES))

reset_x_json = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print($(1))')
RESET_X_RTL = $(call reset_x_json," ".join(d["files"] + [m["model"] for m in d["macros"] if m.get("model")]))
RESET_X_MODELS := $(addprefix rtl/models/,ICGx1_ASAP7_75t_L.sv ICGx8DC_ASAP7_75t_L.sv AND2x2_ASAP7_75t_L.sv TIEHIx1_ASAP7_75t_L.sv \
  TIELOx1_ASAP7_75t_L.sv)
RESET_X_ARGS = +core_reset_ns=$(RESET_X_CORE_NS) +reg_reset_ns=$(RESET_X_REG_NS)

.PHONY: test-reset-x test-reset-x-rtl test-reset-x-gate

test-reset-x: test-reset-x-rtl test-reset-x-gate

# every run must end with BENCH PASS
test-reset-x-rtl:
	@mkdir -p $(RESET_X_DIR)/rtl
	@failed=0; \
	for phases in $(RESET_X_PHASES); do \
	  log=$(RESET_X_DIR)/rtl/$${phases/:/_}.log; \
	  $(SIM) $(SIM_FLAGS) $(call sim_threads,$(THREADS)) $(RESET_X_RTL) $(RESET_X_MODELS) tests/reset_x/reset_x_tb.sv \
	    $(call sim_top,reset_x_tb) $(RESET_X_ARGS) +clk_phase_ps=$${phases%:*} +reg_clk_phase_ps=$${phases#*:} > $$log 2>&1; \
	  if [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "rtl $$phases: pass"; \
	  else echo "rtl $$phases: FAIL ($$log)"; grep -E '^(ERROR|BENCH)' $$log | head -5; failed=1; fi; \
	done; \
	test $$failed -eq 0

$(RESET_X_DIR)/kit_cells.v: tests/reset_x/kit_cells.py
	@mkdir -p $(@D)
	$(PYTHON) tests/reset_x/kit_cells.py --flavour L --flavour SL --output $@ $(RESET_X_KIT_MODELS)

test-reset-x-gate: $(RESET_X_DIR)/kit_cells.v $(RESET_X_PARTITION_NETLIST) $(RESET_X_TOP_NETLIST)
	@mkdir -p $(RESET_X_DIR)/gate
	@failed=0; \
	for phases in $(RESET_X_GATE_PHASES); do \
	  log=$(RESET_X_DIR)/gate/$${phases/:/_}.log; \
	  $(SIM) $(SIM_FLAGS) $(SIM_GATE_FLAGS) $(call sim_threads,$(THREADS)) $< rtl/models/fakeram_256x128.sv $(RESET_X_PARTITION_NETLIST) \
	    $(RESET_X_TOP_NETLIST) rtl/qrd_pkg.sv tests/reset_x/reset_x_tb.sv \
	    $(call sim_top,reset_x_tb) $(RESET_X_ARGS) +clk_phase_ps=$${phases%:*} +reg_clk_phase_ps=$${phases#*:} > $$log 2>&1; \
	  if [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "netlist $$phases: pass"; \
	  else echo "netlist $$phases: FAIL ($$log)"; grep -E '^(ERROR|BENCH)' $$log | head -5; failed=1; fi; \
	done; \
	test $$failed -eq 0
