# release 1.1: the patches of eco/release_1_1 on a copy of the project, and
# the functional ECO on the routed top of release 1.0 (after its hold ECO)

RELEASE := release_1_1
RELEASE_PATCHES := $(addprefix eco/$(RELEASE)/,rtl.patch model.patch bench.patch)
RELEASE_DIR := $(BUILD)/$(RELEASE)
RELEASE_SRC := $(RELEASE_DIR)/src
RELEASE_BUILD := $(abspath $(RELEASE_DIR)/build)
RELEASE_DESIGN := $(RELEASE_DIR)/design.json
RELEASE_NETLIST := $(RELEASE_BUILD)/synth/$(TOP)/synth.v
RELEASE_LAYOUT := $(LAYOUT_DIR)/$(TOP)_1_1
RELEASE_FINAL := $(RELEASE_LAYOUT)/final.def
RELEASE_MAKE = $(MAKE) --no-print-directory -C $(RELEASE_SRC) BUILD=$(RELEASE_BUILD) THREADS=$(THREADS)

# The registers whose next state the change touches, and the one it adds:
# the start flag of each staging slot and the flag of a kept ingress_last in
# the exponent store, and the read data bits of the ID version field.
RELEASE_REGISTERS := u_exponent_store.previous_ended* u_exponent_store.staging[*][6]* \
  u_register_block.rdata[8]* u_register_block.rdata[9]*
RELEASE_SCAN_CELLS := DFFHQNx1_ASAP7_75t_L=SDFHx1_ASAP7_75t_L
RELEASE_LIBERTY := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LS]*VT_SS_nldm_*.lib*) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PARTITION_LAYOUT)/$(PARTITION)_slow.lib

.PHONY: release-source release-synth release-bench eco-release gds-release release-scripts

# The copy holds the committed files with the patches applied. It is made
# again when the tracked files, their changes or the patches change, and
# rsync rewrites only files whose content changed, so the copy's own stages
# rerun on content.
$(RELEASE_DIR)/source.sha256: FORCE
	@mkdir -p $(@D)
	@{ git ls-files -s; git diff HEAD; cat $(RELEASE_PATCHES); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASE_DESIGN): $(RELEASE_DIR)/source.sha256 scripts/release_design.py
	rm -rf $(RELEASE_DIR)/next
	mkdir -p $(RELEASE_DIR)/next $(RELEASE_SRC)
	git ls-files -z | grep -z -v -e '^runs/' -e '^doc/images/' | xargs -0 cp --parents -t $(RELEASE_DIR)/next
	for patch in $(RELEASE_PATCHES); do \
	  patch -d $(RELEASE_DIR)/next -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rsync -r -c --delete $(RELEASE_DIR)/next/ $(RELEASE_SRC)/
	rm -rf $(RELEASE_DIR)/next
	$(PYTHON) scripts/release_design.py --source $(RELEASE_SRC) --output $@
	touch $@

release-source: $(RELEASE_DESIGN)

release-synth: release-source
	$(RELEASE_MAKE) synth-top

# the top-level bench and the model's checks on the patched copy
release-bench: release-source
	$(RELEASE_MAKE) bench test-model

# cones of the changed registers from the new netlist into the routed top
$(RELEASE_LAYOUT)/inputs.sha256: release-synth
	@$(PYTHON) scripts/stamp.py $@ $(RELEASE_NETLIST) $(TOP_ECO)/final.v scripts/eco_cones.py \
	  --text "$(RELEASE_REGISTERS)" --text "$(RELEASE_SCAN_CELLS)"

$(RELEASE_LAYOUT)/edits.tcl: $(RELEASE_LAYOUT)/inputs.sha256 $(TOP_ECO_FINAL)
	$(PYTHON) scripts/eco_cones.py --layout $(TOP_ECO)/final.v --new $(RELEASE_NETLIST) \
	  --liberty $(RELEASE_LIBERTY) $(foreach register,$(RELEASE_REGISTERS),--register '$(register)') \
	  $(foreach cell,$(RELEASE_SCAN_CELLS),--scan-cell $(cell)) --prefix eco11_ \
	  --edits $@ --report $(@D)/cones.txt

$(RELEASE_FINAL): $(RELEASE_LAYOUT)/edits.tcl $(TOP_ECO_FINAL) $(TOP_FLOW_SDC) flow/top/eco_function.tcl \
  $(PNR_ECO_STEPS) constraints/$(TOP).scan_shift.sdc
	$(TOP_ENV) CORNERS="slow fast" START_DIR=$(TOP_ECO) OUT_DIR=$(@D) EDITS=$< SDC=$(TOP_FLOW_SDC) \
	  SHIFT_SDC=constraints/$(TOP).scan_shift.sdc HOLD_MARGIN=$(TOP_HOLD_MARGIN) THREADS=$(ROUTE_THREADS) \
	  ROUTING_LAYERS=$(TOP_LAYERS) PLACE_SETTINGS=$(PNR_PLACE_SETTINGS) ECO_STEPS=$(PNR_ECO_STEPS) \
	  $(call pnr_run,$(ROUTE_THREADS),flow/top/eco_function.tcl) > $(@D)/eco.log 2>&1 \
	  || { tail -20 $(@D)/eco.log; exit 1; }
	grep -E '^eco (cells|fillers|follow_edits)|^wiring faults' $(@D)/eco.log
	head -4 $(@D)/final_timing.rpt

# cells, fillers and wires that the ECO changed against release 1.0
$(RELEASE_LAYOUT)/changes.tsv: $(RELEASE_FINAL) $(TOP_ECO_FINAL) scripts/eco_changes.py
	$(PYTHON) scripts/eco_changes.py --before $(TOP_ECO_FINAL) --after $(RELEASE_FINAL) --output $@ | grep -v master

eco-release: $(RELEASE_FINAL) $(RELEASE_LAYOUT)/changes.tsv

$(RELEASE_LAYOUT)/final.gds: $(RELEASE_FINAL) $(PARTITION_LAYOUT)/final.gds $(PARTITION_LEF) scripts/gds.py
	$(PYTHON_KLAYOUT) scripts/gds.py --def $< --technology $(KLAYOUT_TECH) \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(PARTITION_LEF) \
	  --gds $(CELL_GDS) --block $(PARTITION_LAYOUT)/final.gds --allow-empty fakeram --output $@

gds-release: $(RELEASE_LAYOUT)/final.gds

# the project's scripts on the top of release 1.1, each in folders of its own
RELEASE_OVERRIDES := TOP_SIGNED=$(RELEASE_LAYOUT) FLAT_DIR=$(RELEASE_DIR)/flat SCAN_DIR=$(RELEASE_DIR)/scan_shift \
  CHECKS_DIR=$(RELEASE_DIR)/checks IR_TOP_REPORT=$(BUILD)/signoff/$(TOP)_1_1/report.json
RELEASE_SCRIPTS := test-scan flat-timing clock-report clock-slew check-vt check-utilization check-ir

release-scripts: release-source
	status=0; \
	$(MAKE) --no-print-directory check-route-release || { echo "release 1.1: check-route FAILED"; status=1; }; \
	for step in $(RELEASE_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$step $(RELEASE_OVERRIDES) || { echo "release 1.1: $$step FAILED"; status=1; }; \
	done; \
	$(RELEASE_MAKE) test-reset-x RESET_X_PARTITION_NETLIST=$(abspath $(PARTITION_NETLIST)) \
	  || { echo "release 1.1: test-reset-x FAILED"; status=1; }; \
	$(RELEASE_MAKE) check-bus-cycles || { echo "release 1.1: check-bus-cycles FAILED"; status=1; }; \
	exit $$status

# CI steps of release 1.1: the sign-off bench, the router's faults, equivalence
# of the ECO netlist with the patched RTL, and mutants and coverage on it
.PHONY: release-design check-route-release equiv-release release-mutants release-coverage

release-design: release-source
	$(SIGNOFF) run signoff/$(TOP)_1_1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$(TOP)_1_1.design -j $(THREADS)

check-route-release: $(RELEASE_FINAL)
	$(MAKE) --no-print-directory check-route $(RELEASE_OVERRIDES) ROUTE_CHECKS="$(foreach mode,func scan_shift,$(RELEASE_LAYOUT)/final_checks_$(mode).rpt)"

equiv-release: $(RELEASE_FINAL)
	$(RELEASE_MAKE) equiv-top EQUIV_TOP_NETLIST=$(abspath $(RELEASE_LAYOUT))/final.v

release-mutants: release-source
	$(SIGNOFF) run signoff/$(TOP)_1_1.toml --only mutants --out $(SIGNOFF_OUT)/$(TOP)_1_1.mutants -j $(MUTANT_THREADS)

release-coverage: release-source
	$(SIGNOFF) run signoff/$(TOP)_1_1.toml --only coverage --out $(SIGNOFF_OUT)/$(TOP)_1_1.coverage -j $(THREADS)
