# spare cell groups of both levels against the plan, and their hand-off maps

SPARE_SETTINGS ?= flow/common/spares.toml
SPARE_CHECK_DIR := $(BUILD)/checks/spares
SPARE_FAULT_GROUP ?= g010
SPARE_MAPS := $(HANDOFF_DIR)/$(PARTITION).spares.csv $(HANDOFF_DIR)/$(TOP).spares.csv

# the partition's table is its plan; the top's placement adds groups and writes its own
SPARE_TABLE_$(PARTITION) := $(LAYOUT_DIR)/$(PARTITION)/spares.tsv
SPARE_TABLE_$(TOP) := $(LAYOUT_DIR)/$(TOP)/spares_placed.tsv

# $(call check_spares,LEVEL,DEF,LEFS[,OPTIONS])
check_spares = $(PYTHON) scripts/check_spares.py --level $(1) --def $(2) --lef $(3) \
  --settings $(SPARE_SETTINGS) --table $(SPARE_TABLE_$(1)) $(4)

.PHONY: check-spares check-spares-fault check-spares-open-fault spare-maps

# every layout is checked even when one fails
check-spares: $(PARTITION_PLACED) $(PARTITION_FINAL) $(TOP_PLACED) $(TOP_SIGNED)/final.def
	status=0; \
	$(call check_spares,$(PARTITION),$(PARTITION_PLACED),$(CELL_LEFS)) || status=1; \
	$(call check_spares,$(PARTITION),$(PARTITION_FINAL),$(CELL_LEFS)) || status=1; \
	$(call check_spares,$(TOP),$(TOP_PLACED),$(CELL_LEFS) $(PARTITION_LEF)) || status=1; \
	$(call check_spares,$(TOP),$(TOP_SIGNED)/final.def,$(CELL_LEFS) $(PARTITION_LEF)) || status=1; \
	exit $$status

# The check must fail on the placed partition with one group left out, and
# for that reason: a crash or a failure of another kind fails this target.
# On the placed top it must fail with the groups that placement added left
# out, on the rule of each added kind.
check-spares-fault: $(PARTITION_PLACED) $(TOP_PLACED) $(SPARE_TABLE_$(TOP))
	@mkdir -p $(SPARE_CHECK_DIR)
	$(call check_spares,$(PARTITION),$(PARTITION_PLACED),$(CELL_LEFS),--drop-group $(SPARE_FAULT_GROUP)) \
	  > $(SPARE_CHECK_DIR)/fault.log 2>&1; echo "exit $$?" >> $(SPARE_CHECK_DIR)/fault.log
	grep -E '^(FAIL|exit)|: (PASS|FAIL)$$' $(SPARE_CHECK_DIR)/fault.log
	grep -qx 'exit 1' $(SPARE_CHECK_DIR)/fault.log
	grep -qx 'check-spares $(PARTITION): FAIL' $(SPARE_CHECK_DIR)/fault.log
	grep -q '^FAIL: missing spare .*group $(SPARE_FAULT_GROUP))$$' $(SPARE_CHECK_DIR)/fault.log
	@echo "check-spares-fault: the check failed with group $(SPARE_FAULT_GROUP) left out"
	added=$$(awk -F'\t' 'NR == FNR { plan[$$1]; next } FNR > 1 && !($$1 in plan) { print $$1 }' \
	  $(TOP_LAYOUT)/spares.tsv $(SPARE_TABLE_$(TOP)) | sort -u); \
	test -n "$$added" || { echo "check-spares-fault: placement added no group to the top"; exit 1; }; \
	$(call check_spares,$(TOP),$(TOP_PLACED),$(CELL_LEFS) $(PARTITION_LEF),--drop-group $$added) \
	  > $(SPARE_CHECK_DIR)/fault_top.log 2>&1; echo "exit $$?" >> $(SPARE_CHECK_DIR)/fault_top.log
	grep -E '^(FAIL: (dense|reg_flop|delay)|exit)|: (PASS|FAIL)$$' $(SPARE_CHECK_DIR)/fault_top.log
	grep -qx 'exit 1' $(SPARE_CHECK_DIR)/fault_top.log
	grep -q '^FAIL: dense ' $(SPARE_CHECK_DIR)/fault_top.log
	grep -q '^FAIL: reg_flop: ' $(SPARE_CHECK_DIR)/fault_top.log
	grep -q '^FAIL: delay: ' $(SPARE_CHECK_DIR)/fault_top.log
	@echo "check-spares-fault: the top's check failed with the added groups left out"

# The open key must demote exactly the miss that it names and nothing else.
# With the groups that placement added left out of the final top, the miss of
# the dense nand2 rule is named with its instance and distance under a key of
# a test pending list: it must be reported open, the dense inv rule must still
# fail, and a bound 0.01 um short of the distance must not demote it.
SPARE_OPEN_PENDING := tests/cases/spares_pending_open.txt

check-spares-open-fault: $(TOP_SIGNED)/final.def $(SPARE_TABLE_$(TOP))
	@mkdir -p $(SPARE_CHECK_DIR)
	added=$$(awk -F'\t' 'NR == FNR { plan[$$1]; next } FNR > 1 && !($$1 in plan) { print $$1 }' \
	  $(TOP_LAYOUT)/spares.tsv $(SPARE_TABLE_$(TOP)) | sort -u); \
	test -n "$$added" || { echo "check-spares-open-fault: placement added no group to the top"; exit 1; }; \
	$(call check_spares,$(TOP),$(TOP_SIGNED)/final.def,$(CELL_LEFS) $(PARTITION_LEF),--drop-group $$added) \
	  > $(SPARE_CHECK_DIR)/open_fault_0.log 2>&1; \
	miss=$$(sed -n 's/^FAIL: dense nand2 *: \([0-9.]*\) um from \(.*\) ([0-9.-]*, [0-9.-]*) to the .*/\2 \1/p' \
	  $(SPARE_CHECK_DIR)/open_fault_0.log | tr -d '\\'); \
	test -n "$$miss" || { echo "check-spares-open-fault: no dense nand2 miss without the added groups"; exit 1; }; \
	instance=$${miss% *}; distance=$${miss##* }; \
	short=$$(awk -v d=$$distance 'BEGIN { printf "%.2f", d - 0.01 }'); \
	echo "named miss: dense nand2 $$instance $$distance um"; \
	for bound in $$distance $$short; do \
	  $(call check_spares,$(TOP),$(TOP_SIGNED)/final.def,$(CELL_LEFS) $(PARTITION_LEF),--drop-group $$added \
	    --open-key spares_open_fault --open-miss "dense nand2" "$$instance" $$bound --pending $(SPARE_OPEN_PENDING)) \
	    > $(SPARE_CHECK_DIR)/open_fault_$$bound.log 2>&1; \
	  echo "exit $$?" >> $(SPARE_CHECK_DIR)/open_fault_$$bound.log; \
	  grep -qx 'exit 1' $(SPARE_CHECK_DIR)/open_fault_$$bound.log || { echo "bound $$bound: the check passed"; exit 1; }; \
	  grep -q '^FAIL: dense inv ' $(SPARE_CHECK_DIR)/open_fault_$$bound.log || { echo "bound $$bound: dense inv did not fail"; exit 1; }; \
	done; \
	grep -q '^open (spares_open_fault .*): dense nand2 *: ' $(SPARE_CHECK_DIR)/open_fault_$$distance.log \
	  || { echo "the named miss was not reported open"; exit 1; }; \
	! grep -q '^FAIL: dense nand2 ' $(SPARE_CHECK_DIR)/open_fault_$$distance.log \
	  || { echo "the named miss still failed"; exit 1; }; \
	grep -q '^FAIL: dense nand2 ' $(SPARE_CHECK_DIR)/open_fault_$$short.log \
	  || { echo "a bound short of the distance demoted the miss"; exit 1; }
	@echo "check-spares-open-fault: the key demotes only the miss that it names, within its bound"

# hand-off maps, from the layouts that the hand-off's views come from
spare-maps: $(SPARE_MAPS)

$(HANDOFF_DIR)/$(PARTITION).spares.csv: $(HANDOFF_PARTITION_FINAL) $(LAYOUT_DIR)/$(PARTITION)/spares.tsv \
  $(SPARE_SETTINGS) scripts/check_spares.py
	@mkdir -p $(@D)
	$(call check_spares,$(PARTITION),$<,$(CELL_LEFS),--map $@)

$(HANDOFF_DIR)/$(TOP).spares.csv: $(HANDOFF_TOP_FINAL) $(SPARE_TABLE_$(TOP)) $(HANDOFF_PARTITION_LEF) \
  $(SPARE_SETTINGS) scripts/check_spares.py
	@mkdir -p $(@D)
	$(call check_spares,$(TOP),$<,$(CELL_LEFS) $(HANDOFF_PARTITION_LEF),--map $@)
