# flat timing of both levels, and the clock tree of the whole block

FLAT_DIR := $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_MODES := func scan_shift
FLAT_CORNERS := SS FF TT
FLAT_CHECKS_SS := setup
FLAT_CHECKS_FF := hold
FLAT_CHECKS_TT := setup hold

# routed netlists and parasitics as the layout flow writes them, or FLAT_FROM=signoff for a sign-off run's own
FLAT_FROM ?= layout
ifeq ($(FLAT_FROM),signoff)
flat_netlist = $(BUILD)/signoff/$(1)/layout/final.v
flat_spef = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
FLAT_TOP_DEF ?= $(BUILD)/signoff/$(TOP)/layout/final.def
else
flat_layout = $(if $(filter $(TOP),$(1)),$(TOP_SIGNED),$(BUILD)/layout/$(1))
flat_netlist = $(call flat_layout,$(1))/final.v
# ASAP7 has one set of extraction rules, so a single final.spef serves every corner where no corner has its own
flat_spef = $(firstword $(wildcard $(call flat_layout,$(1))/final_$(2).spef) $(call flat_layout,$(1))/final.spef)
FLAT_TOP_DEF ?= $(TOP_SIGNED)/final.def
endif

# the specification's clock targets, and the plan's shares of the insertion delay
CLOCK_CAP ?= 650
CLOCK_SKEW ?= 120
CLOCK_TOP_BUDGET ?= 200
CLOCK_PARTITION_BUDGET ?= 375
# The constraints set no slew limit on clock paths; the sign-off limit on ASAP7 clock pins stands in, held at the slow corner.
CLOCK_SLEW ?= 60
CLOCK_SLEW_CORNER ?= SS

FLAT_COMMON := scripts/flat_load.tcl $(wildcard constraints/$(TOP).*.sdc)
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).rpt))
flat_corner = $(lastword $(subst _, ,$(1)))
flat_mode = $(patsubst %_$(call flat_corner,$(1)),%,$(1))
flat_inputs = $(call flat_netlist,$(PARTITION)) $(call flat_netlist,$(TOP)) \
  $(call flat_spef,$(PARTITION),$(1)) $(call flat_spef,$(TOP),$(1))
flat_env = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLAT_THREADS) CORNER=$(2) MODE=$(1) \
  SDC=constraints/$(TOP).$(1).sdc PARTITION_NETLIST=$(call flat_netlist,$(PARTITION)) \
  TOP_NETLIST=$(call flat_netlist,$(TOP)) PARTITION_SPEF=$(call flat_spef,$(PARTITION),$(2)) \
  TOP_SPEF=$(call flat_spef,$(TOP),$(2))

.PHONY: flat-timing clock-report clock-slew

# every session runs, and the summary names those that left no report
flat-timing:
	@mkdir -p $(FLAT_DIR)
	status=0; \
	$(MAKE) --no-print-directory -k $(FLAT_REPORTS) || status=1; \
	$(PYTHON) scripts/flat_summary.py $(FLAT_REPORTS) --pending signoff/pending \
	  --output $(FLAT_DIR)/summary.txt || status=1; \
	exit $$status

$(FLAT_DIR)/%.rpt: scripts/flat_timing.tcl $(FLAT_COMMON)
	@mkdir -p $(@D)
	$(call flat_env,$(call flat_mode,$*),$(call flat_corner,$*)) REPORT=$@ \
	  CHECKS="$(FLAT_CHECKS_$(call flat_corner,$*))" \
	  $(call pnr_run,$(FLAT_THREADS),scripts/flat_timing.tcl) > $(FLAT_DIR)/$*.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/$*.log; exit 1; }

# clock tables in the functional mode, one session a corner
$(FLAT_DIR)/clock_%.tsv: scripts/clock_report.tcl $(FLAT_COMMON)
	@mkdir -p $(@D)
	$(call flat_env,func,$*) TABLE=$@ \
	  $(call pnr_run,$(FLAT_THREADS),scripts/clock_report.tcl) > $(FLAT_DIR)/clock_$*.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/clock_$*.log; exit 1; }

# netlists and parasitics of each session
$(foreach corner,$(FLAT_CORNERS),$(eval \
  $(addprefix $(FLAT_DIR)/,func_$(corner).rpt scan_shift_$(corner).rpt clock_$(corner).tsv): \
  $(call flat_inputs,$(corner))))

clock-report: $(FLAT_DIR)/clock_SS.tsv $(FLAT_TOP_DEF)
	$(PYTHON) scripts/clock_report.py --table $< --def $(FLAT_TOP_DEF) --outline flow/common/outline.tcl \
	  --pending signoff/pending --cap $(CLOCK_CAP) --skew $(CLOCK_SKEW) --top-budget $(CLOCK_TOP_BUDGET) \
	  --partition-budget $(CLOCK_PARTITION_BUDGET) --output $(FLAT_DIR)/clock_report.txt

clock-slew: $(foreach corner,SS TT FF,$(FLAT_DIR)/clock_$(corner).tsv)
	$(PYTHON) scripts/clock_slew.py $(foreach corner,SS TT FF,--table $(corner)=$(FLAT_DIR)/clock_$(corner).tsv) \
	  --limit $(CLOCK_SLEW) --limit-corner $(CLOCK_SLEW_CORNER) --pending signoff/pending \
	  --output $(FLAT_DIR)/clock_slew.txt
