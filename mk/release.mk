# release 1.3: the patches of eco/release_1_3 on a copy of the project, and
# the metal-only ECO on the routed top of release 1.2 (after its hold ECO)

RELEASE_NAME := release_1_3
RELEASE_PATCHES := $(addprefix eco/$(RELEASE_NAME)/,rtl.patch model.patch bench.patch)
RELEASE_CHANGES := eco/$(RELEASE_NAME)/changes.tcl
RELEASE_DIR := $(BUILD)/$(RELEASE_NAME)
RELEASE_SRC := $(RELEASE_DIR)/src
RELEASE_BUILD := $(abspath $(RELEASE_DIR)/build)
RELEASE_DESIGN := $(RELEASE_DIR)/design.json
RELEASE_NETLIST := $(RELEASE_BUILD)/synth/$(TOP)/synth.v
RELEASE_LAYOUT := $(LAYOUT_DIR)/$(TOP)_1_3
RELEASE_FINAL := $(RELEASE_LAYOUT)/final.def
RELEASE_MAKE = $(MAKE) --no-print-directory -C $(RELEASE_SRC) BUILD=$(RELEASE_BUILD) THREADS=$(THREADS)

.PHONY: release-source release-synth release-bench eco-release gds-release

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

# the patched RTL's own netlist, for equivalence and sign-off's equiv
release-synth: release-source
	$(RELEASE_MAKE) synth-top

# the top-level bench and the model's checks on the patched copy
release-bench: release-source
	$(RELEASE_MAKE) bench test-model

# spares chosen and reconnected on the final database of release 1.2
$(RELEASE_LAYOUT)/patched.def: $(TOP_ECO_FINAL) $(TOP_LAYOUT)/spares.tsv $(TOP_LAYOUT)/scan_chains.txt $(RELEASE_CHANGES) \
  flow/top/eco_metal.tcl
	@mkdir -p $(@D)
	$(TOP_ENV) START_DIR=$(TOP_ECO) SPARE_TABLE=$(TOP_LAYOUT)/spares.tsv SCAN_CHAINS=$(TOP_LAYOUT)/scan_chains.txt \
	  CHANGES=$(RELEASE_CHANGES) OUT_DIR=$(@D) \
	  $(call pnr_run,$(THREADS),flow/top/eco_metal.tcl) > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	grep -E '^eco (spare|scan|nets)' $(@D)/eco.log

# the changed nets alone, every other wire held as it is
$(RELEASE_LAYOUT)/routed_changes.def: $(RELEASE_LAYOUT)/patched.def flow/top/eco_route.tcl
	$(LAYOUT_ENV) EXTRA_LEF=$(PARTITION_LEF) OUT_DIR=$(@D) ROUTING_LAYERS=$(TOP_LAYERS) THREADS=$(ROUTE_THREADS) \
	  $(call pnr_run,$(ROUTE_THREADS),flow/top/eco_route.tcl) > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	grep -E '^eco route|Number of violations' $(@D)/route.log | tail -2

$(RELEASE_FINAL): $(RELEASE_LAYOUT)/routed_changes.def scripts/def_splice.py scripts/eco_base_compare.py
	$(PYTHON) scripts/def_splice.py --patched $(@D)/patched.def --routed $< --nets $(@D)/nets.txt --output $@.new
	$(PYTHON) scripts/eco_base_compare.py --start $(TOP_ECO_FINAL) --final $@.new --output $(@D)/base.tsv
	mv $@.new $@

$(RELEASE_LAYOUT)/final.v: $(RELEASE_FINAL) $(TOP_FLOW_SDC) constraints/$(TOP).scan_shift.sdc flow/top/eco_metal_final.tcl \
  $(PNR_CHECKS)
	$(TOP_ENV) CORNERS="slow fast" START_DIR=$(TOP_ECO) OUT_DIR=$(@D) SDC=$(TOP_FLOW_SDC) \
	  SHIFT_SDC=constraints/$(TOP).scan_shift.sdc THREADS=$(ROUTE_THREADS) PNR_CHECKS=$(PNR_CHECKS) \
	  $(call pnr_run,$(ROUTE_THREADS),flow/top/eco_metal_final.tcl) > $(@D)/final.log 2>&1 \
	  || { tail -20 $(@D)/final.log; exit 1; }
	grep -E '^wiring faults' $(@D)/final.log
	test ! -s $(@D)/final_drc.rpt || { echo "eco: router rule faults in $(@D)/final_drc.rpt"; exit 1; }
	test ! -s $(@D)/antenna.rpt || { echo "eco: antenna faults in $(@D)/antenna.rpt"; exit 1; }
	head -4 $(@D)/final_timing.rpt
	head -2 $(@D)/shift_timing.rpt

eco-release: $(RELEASE_LAYOUT)/final.v

$(RELEASE_LAYOUT)/final.gds: $(RELEASE_FINAL) $(PARTITION_LAYOUT)/final.gds $(PARTITION_LEF) scripts/gds.py
	$(PYTHON_KLAYOUT) scripts/gds.py --def $< --technology $(KLAYOUT_TECH) \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(PARTITION_LEF) \
	  --gds $(CELL_GDS) --block $(PARTITION_LAYOUT)/final.gds --allow-empty fakeram --output $@

gds-release: $(RELEASE_LAYOUT)/final.gds

# CI steps of release 1.3: the ECO netlist against the patched RTL, and the
# frozen table on the ECO's layout
.PHONY: equiv-release frozen-release release-design release-mutants release-coverage

# The checker pairs registers by name, so its copy of the netlist names the
# two spare flops after the registers that they became; the layout keeps the
# spares' names.
$(RELEASE_LAYOUT)/equiv.v: $(RELEASE_LAYOUT)/final.v scripts/eco_register_names.py
	$(PYTHON) scripts/eco_register_names.py --registers $(@D)/registers.tsv $< $@

equiv-release: $(RELEASE_LAYOUT)/equiv.v release-synth
	$(RELEASE_MAKE) equiv-top EQUIV_TOP_NETLIST=$(abspath $<)

# the goals on the ECO's figures are judged with the rest in the whole run,
# since a partial run lacks the figures of the other goals; -v prints them
frozen-release: $(RELEASE_FINAL) release-source
	$(SIGNOFF) run signoff/$(TOP)_1_3.toml --only frozen --out $(SIGNOFF_OUT)/$(TOP)_1_3.frozen -j $(THREADS) -v

release-design: release-source
	$(SIGNOFF) run signoff/$(TOP)_1_3.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$(TOP)_1_3.design -j $(THREADS)

release-mutants: release-source
	$(SIGNOFF) run signoff/$(TOP)_1_3.toml --only mutants --out $(SIGNOFF_OUT)/$(TOP)_1_3.mutants -j $(MUTANT_THREADS)

release-coverage: release-source
	$(SIGNOFF) run signoff/$(TOP)_1_3.toml --only coverage --out $(SIGNOFF_OUT)/$(TOP)_1_3.coverage -j $(THREADS)

# The base of release 1.3 must be the layouts of release 1.2 as its release
# run built them: the DEFs byte for byte, the GDS files but for write times.
RELEASE_BASE_SUMS := eco/$(RELEASE_NAME)/base.sha256
.PHONY: release-checksums

release-checksums: $(TOP_ECO_FINAL) $(TOP_ECO)/final.gds $(PARTITION_FINAL) $(PARTITION_LAYOUT)/final.gds scripts/gds_digest.py
	@status=0; \
	while read -r kind sum path; do \
	  case "$$kind" in \#*|'') continue ;; esac; \
	  file=$$(echo "$$path" | sed 's#^build/#$(BUILD)/#'); \
	  if [ "$$kind" = def ]; then now=$$(sha256sum "$$file" | cut -d' ' -f1); \
	  else now=$$($(PYTHON) scripts/gds_digest.py "$$file" | cut -d' ' -f1); fi; \
	  if [ "$$now" = "$$sum" ]; then echo "release base: $$path $$now, as in release 1.2"; \
	  else echo "release base: $$path $$now, FAILED against $$sum"; status=1; fi; \
	  echo "release base: $$path sha256 $$(sha256sum "$$file" | cut -d' ' -f1)"; \
	done < $(RELEASE_BASE_SUMS); \
	exit $$status
