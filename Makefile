SHELL := /bin/bash
CURRENT_RELEASE := 1.4
RELEASE ?= $(CURRENT_RELEASE)
ifneq ($(RELEASE),$(CURRENT_RELEASE))
include mk/earlier/release.mk
else
BUILD ?= build
PYTHON ?= python3
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PARTITION := qrd_partition
TOP := charoite_qrd
SYNTH_DIR := $(BUILD)/synth
PARTITION_NETLIST := $(SYNTH_DIR)/$(PARTITION)/synth.v
TOP_NETLIST := $(SYNTH_DIR)/$(TOP)/synth.v
PARTITION_PLACED ?= $(BUILD)/layout/$(PARTITION)/placed.def
TOP_PLACED ?= $(BUILD)/layout/$(TOP)/placed.def
# the top's final layout is that of its hold ECO (mk/layout_eco.mk)
TOP_SIGNED := $(BUILD)/layout/$(TOP)_eco
EQUIV_TOP_NETLIST ?= $(TOP_SIGNED)/final.v

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.DELETE_ON_ERROR:
.PHONY: FORCE synth-partition synth-top synth-units check-lists place-partition place-top
.PHONY: signoff-design signoff-early signoff-mutants check-slack test ci signoff

json_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PARTITION_RTL := $(call json_files,designs/$(PARTITION).json)
TOP_RTL := $(call json_files,design.json)

# file lists
check-lists:
	$(PYTHON) scripts/rtl_lists.py

# partition synthesis
synth-partition: $(PARTITION_NETLIST)

$(SYNTH_DIR)/$(PARTITION)/inputs.sha256: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(PARTITION_RTL) constraints/$(PARTITION).func.sdc $(SYNTH_SCRIPT) \
	  --text "$(SYNTH_VERSION)" --text "$(SYNTH_LEAK_PRICE)" --text "$(SYNTH_GOAL)"

$(PARTITION_NETLIST): $(SYNTH_DIR)/$(PARTITION)/inputs.sha256
	printf '%s\n' $(PARTITION_RTL) > $(@D)/files.f
	SYNTH_THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) $(PARTITION) $(@D)/files.f \
	  constraints/$(PARTITION).func.sdc $(@D) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(@D)/synth.log
	$(PYTHON) scripts/check_vt_mix.py $@

# top synthesis, with the partition as a hardened block
synth-top: $(TOP_NETLIST)

$(SYNTH_DIR)/$(TOP)/inputs.sha256: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(TOP_RTL) constraints/$(TOP).func.sdc $(SYNTH_SCRIPT) \
	  --text "$(SYNTH_VERSION)" --text "$(SYNTH_LEAK_PRICE)" --text "$(SYNTH_GOAL)"

$(TOP_NETLIST): $(SYNTH_DIR)/$(TOP)/inputs.sha256
	printf '%s\n' $(TOP_RTL) > $(@D)/files.f
	SYNTH_THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) $(TOP) $(@D)/files.f \
	  constraints/$(TOP).func.sdc $(@D) $(PARTITION) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(@D)/synth.log
	$(PYTHON) scripts/check_vt_mix.py $@

# arithmetic units alone, to settle their pipelining
UNITS := $(filter $(patsubst rtl/%.sv,%,$(wildcard rtl/*.sv)),qrd_sumsq qrd_root qrd_phase qrd_vector qrd_lane qrd_dot_tree)

synth-units: $(foreach unit,$(UNITS),$(SYNTH_DIR)/units/$(unit)/synth.v)

$(SYNTH_DIR)/units/%/inputs.sha256: FORCE
	@$(PYTHON) scripts/stamp.py $@ $$($(PYTHON) scripts/rtl_lists.py --files $*) constraints/qrd_unit.sdc $(SYNTH_SCRIPT) \
	  --text "$(SYNTH_VERSION)" --text "$(SYNTH_LEAK_PRICE)" --text "$(SYNTH_GOAL)"

$(SYNTH_DIR)/units/%/synth.v: $(SYNTH_DIR)/units/%/inputs.sha256
	$(PYTHON) scripts/rtl_lists.py --files $* > $(@D)/files.f
	SYNTH_THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) $* $(@D)/files.f \
	  constraints/qrd_unit.sdc $(@D) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	echo "$*: $$(grep -E '^(cells|worst slack)' $(@D)/synth.log | tr '\n' ' ')"

.PRECIOUS: $(SYNTH_DIR)/units/%/inputs.sha256

# placement, by the layout rules in mk/
place-partition: $(PARTITION_PLACED)
place-top: $(TOP_PLACED)

# sign-off
SIGNOFF ?= signoff
SIGNOFF_OUT := $(BUILD)/signoff

# both levels run even when the first fails
signoff-design:
	status=0; \
	$(SIGNOFF) run signoff/$(PARTITION).toml --only lock,design,bench --out $(SIGNOFF_OUT)/$(PARTITION).design -j $(THREADS) || status=1; \
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench --out $(SIGNOFF_OUT)/$(TOP).design -j $(THREADS) || status=1; \
	exit $$status

PARTITION_EARLY ?= $(PARTITION_PLACED)
TOP_EARLY ?= $(TOP_PLACED)
signoff-early: $(PARTITION_EARLY) $(TOP_EARLY) $(PARTITION_LIBS)
	status=0; \
	$(SIGNOFF) run signoff/$(PARTITION).toml --early $(PARTITION_EARLY) --out $(SIGNOFF_OUT)/$(PARTITION).early -j $(THREADS) || status=1; \
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_EARLY) \
	  --out $(SIGNOFF_OUT)/$(TOP).early -j $(THREADS) || status=1; \
	exit $$status

# negative placed slack fails unless signoff/pending lists it
check-slack: $(PARTITION_PLACED) $(TOP_PLACED)
	status=0; \
	$(PYTHON) scripts/check_slack.py --level $(PARTITION) --report $(dir $(PARTITION_PLACED))placed_timing.rpt || status=1; \
	$(PYTHON) scripts/check_slack.py --level $(TOP) --report $(dir $(TOP_PLACED))placed_timing.rpt || status=1; \
	exit $$status

# mutants, both levels, each in its own folder
MUTANT_THREADS ?= 8

signoff-mutants:
	status=0; \
	$(SIGNOFF) run signoff/$(TOP).toml --only mutants --out $(SIGNOFF_OUT)/$(TOP).mutants -j $(MUTANT_THREADS) || status=1; \
	$(SIGNOFF) run signoff/$(PARTITION).toml --only mutants --out $(SIGNOFF_OUT)/$(PARTITION).mutants -j $(MUTANT_THREADS) || status=1; \
	exit $$status

# tests
test: $(TEST_TARGETS)

# sign-off: every level to GDS, the top through its hold ECO, the command at
# each level, one level at a time, then the project's own checks. Each
# sign-off run's peak memory, summed over its processes, goes beside its report.
SIGNOFF_THREADS ?= 4
# --record renews runs/signoff.csv from the run, to be committed after it
SIGNOFF_FLAGS ?=
SIGNOFF_SCRIPTS := check-route test-scan test-reset-x flat-timing clock-report clock-slew check-targets \
  check-spares check-spares-fault check-spares-open-fault check-leakage check-leakage-fault
MEMORY_PEAK = $(PYTHON) scripts/memory_peak.py --output $(SIGNOFF_OUT)/$(1).memory --

.PHONY: signoff-partition signoff-top signoff-scripts

signoff-partition:
	@mkdir -p $(SIGNOFF_OUT)
	$(call MEMORY_PEAK,$(PARTITION)) $(SIGNOFF) run signoff/$(PARTITION).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-top:
	@mkdir -p $(SIGNOFF_OUT)
	$(call MEMORY_PEAK,$(TOP)) $(SIGNOFF) run signoff/$(TOP)_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-scripts:
	status=0; \
	for step in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step FAILED"; status=1; }; \
	done; \
	exit $$status

signoff:
	status=0; \
	$(MAKE) --no-print-directory gds-partition views-partition gds-eco || status=1; \
	$(MAKE) --no-print-directory signoff-partition || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

# continuous integration: every step runs, and the summary line counts them
FLOORPLAN_CHECK ?= check-floorplan
CI_LAYOUT := place-partition route-partition views-partition place-top route-top eco-top check-slack check-route
CI_ROUTED := check-vt check-vt-fault check-utilization equiv-partition equiv-top test-scan check-spares check-spares-fault \
  check-spares-open-fault check-leakage-fault
CI_STEPS := check-lists signoff-design synth-partition synth-top $(CI_LAYOUT) signoff-early \
  $(FLOORPLAN_CHECK) $(TEST_TARGETS) test-gating-fault test-engine-gating-fault test-reset-x $(CI_ROUTED) \
  coverage signoff-mutants
CI_DIR := $(BUILD)/ci

# The steps run in three lanes side by side, one step at a time in each lane,
# and each lane has a fixed thread count: 8 for the layout and the mutants, 4
# for the simulations and 3 for the checks and the other sign-off runs, which
# adds up to the 15 cores of the CI machine. A step that no lane names runs in
# the simulation lane.
CI_LANES := LAYOUT SIMULATION CHECKS
CI_LANE_LAYOUT := synth-partition synth-top place-partition route-partition views-partition \
  place-top route-top eco-top signoff-mutants
CI_LANE_CHECKS := signoff-design check-slack $(FLOORPLAN_CHECK) signoff-early coverage check-route \
  equiv-partition check-vt check-vt-fault check-utilization equiv-top check-spares check-spares-fault \
  check-spares-open-fault check-leakage-fault
CI_LANE_SIMULATION = $(filter-out $(CI_LANE_LAYOUT) $(CI_LANE_CHECKS),$(CI_STEPS))
CI_THREADS_LAYOUT := THREADS=4 PLACE_THREADS=8 ROUTE_THREADS=8 MUTANT_THREADS=8
CI_THREADS_SIMULATION := THREADS=4 SIM_FLAGS="$(SIM_FLAGS) $(call sim_threads,4)"
CI_THREADS_CHECKS := THREADS=3 COVERAGE_THREADS=3 SIM_FLAGS="$(SIM_FLAGS) $(call sim_threads,3)"

# steps whose output a step reads
CI_NEEDS_place-partition := synth-partition
CI_NEEDS_route-partition := place-partition
CI_NEEDS_views-partition := route-partition
CI_NEEDS_place-top := synth-top views-partition
CI_NEEDS_route-top := place-top
CI_NEEDS_eco-top := route-top
CI_NEEDS_check-slack := place-partition place-top
CI_NEEDS_$(FLOORPLAN_CHECK) := place-partition place-top
CI_NEEDS_signoff-early := place-partition place-top
CI_NEEDS_check-route := route-partition eco-top
CI_NEEDS_coverage := route-partition route-top
CI_NEEDS_signoff-mutants := route-partition route-top
CI_NEEDS_test-reset-x := synth-partition synth-top
CI_NEEDS_equiv-partition := route-partition
CI_NEEDS_equiv-top := eco-top
CI_NEEDS_check-vt := route-partition eco-top
CI_NEEDS_check-vt-fault := route-partition
CI_NEEDS_check-utilization := views-partition eco-top
CI_NEEDS_test-scan := route-partition eco-top
CI_NEEDS_check-spares := route-partition eco-top
CI_NEEDS_check-spares-fault := place-partition place-top
CI_NEEDS_check-spares-open-fault := place-top eco-top

ci_lane = $(filter $(CI_STEPS),$(CI_LANE_$(1)))
ci_needs = $(filter $(CI_STEPS),$(CI_NEEDS_$(1)))
# $(call ci_chain,STEPS) makes each step wait for the one before it
ci_chain = $(if $(word 2,$(1)),$(eval ci-$(word 2,$(1)): ci-$(word 1,$(1)))$(call ci_chain,$(wordlist 2,$(words $(1)),$(1))))
CI_TARGETS := $(addprefix ci-,$(CI_STEPS))

# order within each lane, the steps each step needs, and each lane's threads
$(foreach lane,$(CI_LANES),$(call ci_chain,$(call ci_lane,$(lane))))
$(foreach step,$(CI_STEPS),$(eval ci-$(step): $(addprefix ci-,$(call ci_needs,$(step)))))
$(foreach lane,$(CI_LANES),$(foreach step,$(call ci_lane,$(lane)),$(eval ci_threads_$(step) := $(CI_THREADS_$(lane)))))

.PHONY: ci-steps $(CI_TARGETS)
ci-steps: $(CI_TARGETS)

# Each step is a make of its own, taken out of the lanes' job slots so that it
# runs one job at a time. A step is not run, and fails, when a step it needs
# did not pass, so that no two lanes build the same layout.
$(CI_TARGETS): ci-%:
	@echo "ci: $*"
	@start=$$(date +%s); \
	not_passed=$$(for step in $(call ci_needs,$*); do grep -qx passed $(CI_DIR)/$$step.result || echo $$step; done 2>/dev/null); \
	if [ -n "$$not_passed" ]; then echo "not run, since" $$not_passed "did not pass" > $(CI_DIR)/$*.log; result=FAILED; \
	elif MAKEFLAGS="$(filter-out -j% --jobserver%,$(MAKEFLAGS))" $(MAKE) --no-print-directory $* $(ci_threads_$*) \
	  > $(CI_DIR)/$*.log 2>&1; then result=passed; \
	else result=FAILED; fi; \
	echo $$result > $(CI_DIR)/$*.result; \
	echo "$* $$result after $$(( $$(date +%s) - start )) s" >> $(CI_DIR)/$*.log; \
	echo "ci: $* $$result"

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.result
	@$(MAKE) --no-print-directory -j $(words $(CI_LANES)) ci-steps
	@passed=$$(cat $(CI_STEPS:%=$(CI_DIR)/%.result) 2>/dev/null | grep -cx passed); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

endif
