# views of the block for integration, from the routed layouts of both levels

HANDOFF_DIR := $(BUILD)/handoff
# mk/layout.mk is read after this file, so its names are set here again for
# the prerequisites, which make expands as it reads them
# the views are those of the signed-off top, after its hold ECO
HANDOFF_TOP_LAYOUT := $(TOP_SIGNED)
HANDOFF_PARTITION_LAYOUT := $(BUILD)/layout/$(PARTITION)
HANDOFF_TOP_FINAL := $(HANDOFF_TOP_LAYOUT)/final.def
HANDOFF_PARTITION_FINAL := $(HANDOFF_PARTITION_LAYOUT)/final.def
HANDOFF_PARTITION_LEF := $(HANDOFF_PARTITION_LAYOUT)/$(PARTITION).lef
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func scan_shift
# the partitions' view of each corner, typical too, since one loaded corner
# would otherwise fall back to the slow view
HANDOFF_TOP_ENV = $(TOP_ENV) $(FINAL_VT) EXTRA_LIB_typical=$(HANDOFF_PARTITION_LAYOUT)/$(PARTITION)_typical.lib
HANDOFF_VIEW_SDC := $(HANDOFF_DIR)/views.sdc
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(TOP).gds $(TOP).lef $(TOP).v $(PARTITION).v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_DIR)/,$(TOP)_$(corner).lib \
    $(TOP)_$(corner).spef $(PARTITION)_$(corner).spef)) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP).$(mode).sdc)
HANDOFF_FILES += $(HANDOFF_DIR)/$(PARTITION).spares.csv $(HANDOFF_DIR)/$(TOP).spares.csv
# the figures of a port bit on the two sides may differ by this much (ps)
HANDOFF_TOLERANCE ?= 5
# resets have only a wire bound, which the views turn into a setup check
HANDOFF_ASYNCHRONOUS := rst_n reg_rst_n

.PHONY: handoff handoff-compare

handoff: $(HANDOFF_FILES) handoff-compare

# layout, abstract and netlists
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_TOP_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_TOP_FINAL) $(HANDOFF_PARTITION_LEF) flow/top/abstract.tcl
	@mkdir -p $(@D)
	$(TOP_ENV) $(FINAL_VT) OUT_DIR=$(HANDOFF_TOP_LAYOUT) LEF_FILE=$@ \
	  $(call pnr_run,$(THREADS),flow/top/abstract.tcl) > $(HANDOFF_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/abstract.log; exit 1; }
	grep '^abstract:' $(HANDOFF_DIR)/abstract.log

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_TOP_FINAL)
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_LAYOUT)/final.v $@

$(HANDOFF_DIR)/$(PARTITION).v: $(HANDOFF_PARTITION_FINAL)
	@mkdir -p $(@D)
	cp $(HANDOFF_PARTITION_LAYOUT)/final.v $@

# parasitics, one session a corner
$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_TOP_FINAL) $(HANDOFF_PARTITION_LEF) flow/common/extract.tcl
	@mkdir -p $(@D)
	$(HANDOFF_TOP_ENV) CORNERS=$* OUT_DIR=$(HANDOFF_TOP_LAYOUT) SPEF_FILE=$@ THREADS=$(THREADS) \
	  $(call pnr_run,$(THREADS),flow/common/extract.tcl) > $(HANDOFF_DIR)/extract_$(TOP)_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/extract_$(TOP)_$*.log; exit 1; }

$(HANDOFF_DIR)/$(PARTITION)_%.spef: $(HANDOFF_PARTITION_FINAL) flow/common/extract.tcl
	@mkdir -p $(@D)
	$(LAYOUT_ENV) $(FINAL_VT) CORNERS=$* OUT_DIR=$(HANDOFF_PARTITION_LAYOUT) SPEF_FILE=$@ THREADS=$(THREADS) \
	  $(call pnr_run,$(THREADS),flow/common/extract.tcl) > $(HANDOFF_DIR)/extract_$(PARTITION)_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/extract_$(PARTITION)_$*.log; exit 1; }

# timing views, one session a corner, from constraints without the slow driving cell
$(HANDOFF_VIEW_SDC): constraints/$(TOP).func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_VIEW_SDC) $(HANDOFF_PARTITION_LAYOUT)/$(PARTITION)_%.lib \
  $(HANDOFF_TOP_FINAL) flow/top/views.tcl
	$(HANDOFF_TOP_ENV) CORNERS=$* OUT_DIR=$(HANDOFF_TOP_LAYOUT) VIEW_SDC=$(HANDOFF_VIEW_SDC) SPEF=$< LIB_FILE=$@ \
	  $(call pnr_run,$(THREADS),flow/top/views.tcl) > $(HANDOFF_DIR)/views_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/views_$*.log; exit 1; }

# constraints for the users, with the budgets' reference registers named,
# found on the flat layout at the slow corner as sign-off finds them
$(HANDOFF_DIR)/$(TOP).%.sdc: TOP_SIGNED = $(HANDOFF_TOP_LAYOUT)
$(HANDOFF_DIR)/$(TOP).%.sdc: constraints/$(TOP).%.sdc scripts/handoff_sdc.tcl $(FLAT_COMMON) \
  $(HANDOFF_PARTITION_FINAL) $(HANDOFF_TOP_FINAL) $(addprefix $(HANDOFF_PARTITION_LAYOUT)/,final.v final.spef) \
  $(addprefix $(HANDOFF_TOP_LAYOUT)/,final.v final.spef)
	@mkdir -p $(@D)
	$(call flat_env,$*,SS) SDC_OUT=$@ \
	  $(call pnr_run,$(THREADS),scripts/handoff_sdc.tcl) > $(HANDOFF_DIR)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/sdc_$*.log; exit 1; }
	grep '^handoff sdc:' $(HANDOFF_DIR)/sdc_$*.log

# each view read back into the timer beside the routed top at its corner
HANDOFF_COMPARE_DIR := $(HANDOFF_DIR)/compare
HANDOFF_WRAPPER := $(HANDOFF_COMPARE_DIR)/wrapper.v
HANDOFF_TABLES := $(foreach corner,$(HANDOFF_CORNERS),$(foreach side,route view,$(HANDOFF_COMPARE_DIR)/$(side)_$(corner).tsv))

$(HANDOFF_WRAPPER): $(HANDOFF_DIR)/$(TOP).v scripts/handoff_compare.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_compare.py wrapper --netlist $< --module $(TOP) --output $@

$(HANDOFF_COMPARE_DIR)/route_%.tsv: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_VIEW_SDC) $(HANDOFF_PARTITION_LAYOUT)/$(PARTITION)_%.lib \
  $(HANDOFF_TOP_FINAL) scripts/handoff_timing.tcl
	@mkdir -p $(@D)
	$(HANDOFF_TOP_ENV) CORNERS=$* OUT_DIR=$(HANDOFF_TOP_LAYOUT) VIEW_SDC=$(HANDOFF_VIEW_SDC) SPEF=$< TABLE=$@ \
	  $(call pnr_run,$(THREADS),scripts/handoff_timing.tcl) > $(HANDOFF_COMPARE_DIR)/route_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_COMPARE_DIR)/route_$*.log; exit 1; }

$(HANDOFF_COMPARE_DIR)/view_%.tsv: $(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_WRAPPER) \
  $(HANDOFF_VIEW_SDC) scripts/handoff_timing.tcl
	@mkdir -p $(@D)
	$(LAYOUT_ENV) $(FINAL_VT) CORNERS=$* EXTRA_LEF=$(HANDOFF_DIR)/$(TOP).lef EXTRA_LIB_$*=$< LIBERTY=$< \
	  WRAPPER=$(HANDOFF_WRAPPER) VIEW_SDC=$(HANDOFF_VIEW_SDC) TABLE=$@ \
	  $(call pnr_run,$(THREADS),scripts/handoff_timing.tcl) > $(HANDOFF_COMPARE_DIR)/view_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_COMPARE_DIR)/view_$*.log; exit 1; }

handoff-compare: $(HANDOFF_TABLES) scripts/handoff_compare.py signoff/pending
	$(PYTHON) scripts/handoff_compare.py table --pending signoff/pending \
	  $(foreach corner,$(HANDOFF_CORNERS),--pair $(corner)=$(HANDOFF_COMPARE_DIR)/route_$(corner).tsv,$(HANDOFF_COMPARE_DIR)/view_$(corner).tsv) \
	  $(addprefix --asynchronous ,$(HANDOFF_ASYNCHRONOUS)) --tolerance $(HANDOFF_TOLERANCE) \
	  --output $(HANDOFF_DIR)/compare.tsv
