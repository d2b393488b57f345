# top-level testbench, every run of design.json, in the simulator and in Verilator

VERILATOR ?= verilator
BENCH_DIR := $(BUILD)/bench
BENCH_PERIOD_NS ?= 0.833
BENCH_TOP := charoite_qrd_tb

bench_json = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print($(1))')
BENCH_RTL = $(call bench_json," ".join(d["files"] + [m["model"] for m in d["macros"] if m.get("model")]))
BENCH_FILES = $(call bench_json," ".join(d["bench"]["files"]))
BENCH_SECONDS ?= $(call bench_json,d["bench"]["seconds"])
BENCH_MODELS = $(filter-out $(BENCH_RTL),$(wildcard rtl/models/*.sv))
BENCH_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

TEST_TARGETS += bench test-bus-latency test-ingress-stop

.PHONY: bench bench-sim bench-verilator test-bus-latency test-ingress-stop

bench: bench-sim bench-verilator

# one line of plusargs a run, as design.json lists them
$(BENCH_DIR)/runs.txt: design.json
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $@

# a run passes when the simulator ends with 0 and its last line is BENCH PASS;
# a failed assertion is only logged, and the exit code tells it
bench-sim: $(BENCH_DIR)/runs.txt
	@mkdir -p $(BENCH_DIR)/sim
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_DIR)/sim/$$name.log; \
	  $(SIM) $(SIM_FLAGS) $(BENCH_RTL) $(BENCH_MODELS) $(call sim_library,$(BENCH_KIT_MODELS)) $(BENCH_FILES) $(call sim_top,$(BENCH_TOP)) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $$log | grep -v -i warning | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "simulator $$name: pass"; \
	  else echo "simulator $$name: FAIL, exit $$code ($$log)"; grep -E 'ERROR|BENCH FAIL|Error' $$log | head -5; failed=1; fi; \
	done < $(BENCH_DIR)/runs.txt; \
	test $$failed -eq 0

# The Verilator runs together stay within the seconds that design.json gives
# the bench, counted as the processor time that each run reports, since the
# wall time of a run grows with the other steps that CI runs beside it.
bench-verilator: $(BENCH_DIR)/runs.txt
	@mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator/obj $(BENCH_RTL) $(BENCH_MODELS) -v $(BENCH_KIT_MODELS) $(BENCH_FILES) \
	  > $(BENCH_DIR)/verilator/build.log 2>&1 || { grep -E '%Error' $(BENCH_DIR)/verilator/build.log | head -20; exit 1; }
	@failed=0; start=$$(date +%s); cpu_total=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_DIR)/verilator/$$name.log; \
	  timeout 120 $(BENCH_DIR)/verilator/obj/V$(BENCH_TOP) +verilator+seed+1 $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "verilator $$name: pass"; \
	  else echo "verilator $$name: FAIL ($$log)"; grep -E 'ERROR|BENCH FAIL|Error' $$log | head -5; failed=1; fi; \
	  grep '^FIGURE' $$log || true; \
	  cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  if [ -z "$$cpu" ]; then echo "verilator $$name: FAIL, no processor time in $$log"; failed=1; cpu=0; fi; \
	  cpu_total=$$(awk -v a=$$cpu_total -v b=$$cpu 'BEGIN { print a + b }'); \
	done < $(BENCH_DIR)/runs.txt; \
	took=$$(( $$(date +%s) - start )); \
	echo "verilator runs took $$cpu_total s of processor time together ($$took s of wall time), against $(BENCH_SECONDS) s"; \
	if awk -v t=$$cpu_total 'BEGIN { exit !(t > $(BENCH_SECONDS)) }'; then echo "verilator runs: FAIL, over $(BENCH_SECONDS) s"; failed=1; fi; \
	test $$failed -eq 0

# bus path cycle counts, measured inside the design
test-bus-latency:
	@mkdir -p $(BENCH_DIR)/bus_latency
	$(SIM) $(SIM_FLAGS) $(BENCH_RTL) $(BENCH_MODELS) $(call sim_library,$(BENCH_KIT_MODELS)) tests/bus_latency/bus_latency_tb.sv \
	  $(call sim_top,bus_latency_tb) $(BUS_LATENCY_ARGS) > $(BENCH_DIR)/bus_latency/run.log 2>&1 \
	  || { grep -v -i warning $(BENCH_DIR)/bus_latency/run.log | tail -20; exit 1; }
	grep -E '^(partition|ERROR)' $(BENCH_DIR)/bus_latency/run.log
	test "$$(grep -v -i warning $(BENCH_DIR)/bus_latency/run.log | tail -1)" = "BENCH PASS"

# tones held in the channel buffer once ingress is disabled, at the package's
# LANES and again at 8 from a copy of the package
INGRESS_STOP_DIR := $(BENCH_DIR)/ingress_stop
INGRESS_STOP_RTL_8 = $(patsubst rtl/qrd_pkg.sv,$(INGRESS_STOP_DIR)/lanes8/qrd_pkg.sv,$(BENCH_RTL))

test-ingress-stop:
	@mkdir -p $(INGRESS_STOP_DIR)/lanes8
	sed 's/LANES = [0-9]*;/LANES = 8;/' rtl/qrd_pkg.sv > $(INGRESS_STOP_DIR)/lanes8/qrd_pkg.sv
	grep -q 'LANES = 8;' $(INGRESS_STOP_DIR)/lanes8/qrd_pkg.sv
	@failed=0; \
	for run in package lanes8; do \
	  if [ $$run = lanes8 ]; then rtl="$(INGRESS_STOP_RTL_8)"; else rtl="$(BENCH_RTL)"; fi; \
	  log=$(INGRESS_STOP_DIR)/$$run.log; \
	  $(SIM) $(SIM_FLAGS) $$rtl $(BENCH_MODELS) $(call sim_library,$(BENCH_KIT_MODELS)) tests/ingress_stop/ingress_stop_tb.sv \
	    $(call sim_top,ingress_stop_tb) > $$log 2>&1; \
	  code=$$?; \
	  name=$$(grep -m1 -o 'LANES = [0-9]*' $$log || echo $$run); \
	  last=$$(grep -v -i warning $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "ingress stop, $$name: pass"; \
	  else echo "ingress stop, $$name: FAIL, exit $$code ($$log)"; grep -E 'ERROR|Error|BENCH FAIL' $$log | head -12; failed=1; fi; \
	done; \
	test $$failed -eq 0
