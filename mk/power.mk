# where the power goes at both levels, from a sign-off run of each

POWER_DIR ?= $(BUILD)/power
POWER_THREADS ?= 4
POWER_PARTITION ?= $(BUILD)/signoff/$(PARTITION)
POWER_TOP ?= $(BUILD)/signoff/$(TOP)
# the partition's slow view, by which the top is timed
POWER_PARTITION_LIB ?= $(LAYOUT_DIR)/$(PARTITION)/$(PARTITION)_slow.lib
POWER_CORNER ?= SS
# Sign-off extracts once with one set of RC rules and copies the result to each
# corner's name. A run of the power check alone keeps only TT, which then serves.
POWER_SPEF_CORNER ?= $(POWER_CORNER)
# a top run without macro views needs the partition's LEF for its size
POWER_PARTITION_LEF ?=

power_folder = $(if $(filter $(PARTITION),$(1)),$(POWER_PARTITION),$(POWER_TOP))
power_lib = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(1)_$(2)_TT_nldm_$(3)
POWER_LIBERTY := $(foreach vt,LVT SLVT RVT,$(foreach group,AO OA SIMPLE,$(call power_lib,$(group),$(vt),211120.lib.gz)) \
  $(call power_lib,INVBUF,$(vt),220122.lib.gz) $(call power_lib,SEQ,$(vt),220123.lib))

.PHONY: power-report power-report-fault
.PRECIOUS: $(POWER_DIR)/%/corner.tsv

power-report: $(POWER_DIR)/$(PARTITION)/breakdown.txt $(POWER_DIR)/$(TOP)/breakdown.txt

# leakage and setup slack of each cell at the slow corner, one session a level
$(POWER_DIR)/%/corner.tsv: scripts/power_corner.tcl
	@mkdir -p $(@D)
	@test -f $(call power_folder,$*)/parasitics/$(POWER_SPEF_CORNER).spef || \
	  { echo "power: $(call power_folder,$*) has no $(POWER_SPEF_CORNER) parasitics"; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(POWER_THREADS) CORNER=$(POWER_CORNER) DESIGN=$* \
	  NETLIST=$(call power_folder,$*)/layout/final.v SPEF=$(call power_folder,$*)/parasitics/$(POWER_SPEF_CORNER).spef \
	  SDC=constraints/$*.func.sdc ACTIVITY=$(call power_folder,$*)/activity/activity.tcl \
	  $(if $(filter $(TOP),$*),BLOCK_LIB=$(POWER_PARTITION_LIB)) REPORT=$(@D)/corner.rpt TABLE=$@ \
	  $(call pnr_run,$(POWER_THREADS),scripts/power_corner.tcl) > $(@D)/corner.log 2>&1 \
	  || { tail -20 $(@D)/corner.log; exit 1; }
	grep -q '^end of report' $(@D)/corner.rpt

$(POWER_DIR)/%/breakdown.txt: $(POWER_DIR)/%/corner.tsv scripts/power_breakdown.py
	$(PYTHON) scripts/power_breakdown.py --signoff $(call power_folder,$*) $(addprefix --lef ,$(CELL_LEFS)) \
	  $(addprefix --liberty ,$(POWER_LIBERTY)) --limits signoff/$*.limits.toml \
	  $(if $(filter $(TOP),$*),--block $(PARTITION)=$(POWER_PARTITION) $(addprefix --lef ,$(POWER_PARTITION_LEF))) \
	  --corner $< --corner-report $(@D)/corner.rpt --output $@ --json $(@D)/breakdown.json > $(@D)/breakdown.log

# The tables must not come out of a run whose instance table lost a row or
# whose rows miss the sign-off total, whether or not the top counted its
# partitions. The partition's run is read again with its first SRAM row left
# out, and the top's with the power of its first SRAM row set to zero.
power-report-fault: $(POWER_DIR)/$(PARTITION)/corner.tsv
	rm -rf $(POWER_DIR)/fault && mkdir -p $(POWER_DIR)/fault/power
	for item in report.json layout activity macros parasitics; do \
	  ln -s $(abspath $(POWER_PARTITION))/$$item $(POWER_DIR)/fault/$$item; done
	awk -F'\t' '$$2 ~ /^fakeram/ && !dropped { dropped = 1; next } { print }' \
	  $(POWER_PARTITION)/power/instances.tsv > $(POWER_DIR)/fault/power/instances.tsv
	$(PYTHON) scripts/power_breakdown.py --signoff $(POWER_DIR)/fault $(addprefix --lef ,$(CELL_LEFS)) \
	  --limits signoff/$(PARTITION).limits.toml --output $(POWER_DIR)/fault/breakdown.txt \
	  --json $(POWER_DIR)/fault/breakdown.json > $(POWER_DIR)/fault/breakdown.log 2>&1; \
	  echo "exit $$?" >> $(POWER_DIR)/fault/breakdown.log
	cat $(POWER_DIR)/fault/breakdown.log
	grep -qx 'exit 1' $(POWER_DIR)/fault/breakdown.log
	grep -q 'netlist cells have no power row' $(POWER_DIR)/fault/breakdown.log
	@echo "power-report-fault: the tables were refused on an instance table without one SRAM"

	rm -rf $(POWER_DIR)/fault_top && mkdir -p $(POWER_DIR)/fault_top/power
	for item in report.json layout activity macros; do \
	  if [ -e $(POWER_TOP)/$$item ]; then ln -s $(abspath $(POWER_TOP))/$$item $(POWER_DIR)/fault_top/$$item; fi; done
	awk -F'\t' -v OFS='\t' '$$2 ~ /^fakeram/ && !zeroed { $$3 = $$4 = $$5 = $$6 = 0; zeroed = 1 } { print }' \
	  $(POWER_TOP)/power/instances.tsv > $(POWER_DIR)/fault_top/power/instances.tsv
	$(PYTHON) scripts/power_breakdown.py --signoff $(POWER_DIR)/fault_top $(addprefix --lef ,$(CELL_LEFS)) \
	  $(addprefix --lef ,$(POWER_PARTITION_LEF)) --limits signoff/$(TOP).limits.toml \
	  --block $(PARTITION)=$(POWER_PARTITION) --output $(POWER_DIR)/fault_top/breakdown.txt \
	  --json $(POWER_DIR)/fault_top/breakdown.json > $(POWER_DIR)/fault_top/breakdown.log 2>&1; \
	  echo "exit $$?" >> $(POWER_DIR)/fault_top/breakdown.log
	cat $(POWER_DIR)/fault_top/breakdown.log
	grep -qx 'exit 1' $(POWER_DIR)/fault_top/breakdown.log
	grep -q 'instances and adders give' $(POWER_DIR)/fault_top/breakdown.log
	@echo "power-report-fault: the tables were refused on a top whose SRAM row lost its power"

# logic leakage of the block at SS, SRAMs apart: the top and four partitions
LEAKAGE_LIMIT_MW := 4.8
.PHONY: check-leakage check-leakage-fault

check-leakage: power-report
	$(PYTHON) scripts/check_leakage.py --partition $(POWER_DIR)/$(PARTITION)/breakdown.json \
	  --top $(POWER_DIR)/$(TOP)/breakdown.json --limit $(LEAKAGE_LIMIT_MW)

check-leakage-fault:
	! $(PYTHON) scripts/check_leakage.py --partition tests/cases/leakage_base_partition.json \
	  --top tests/cases/leakage_base_top.json --limit $(LEAKAGE_LIMIT_MW)
	! $(PYTHON) scripts/check_leakage.py --partition tests/cases/leakage_base_partition.json \
	  --top tests/cases/README.rst --limit $(LEAKAGE_LIMIT_MW)
	@echo "check-leakage-fault: the check refused the base figures and a file without a table"
