# hold ECO on the routed top, so that the inputs from the neighbours also meet
# hold against the block's own mean clock arrival

TOP_ECO := $(LAYOUT_DIR)/$(TOP)_eco
TOP_ECO_FINAL := $(TOP_ECO)/final.def
PARTITION_CLOCK_MEAN := $(PARTITION_LAYOUT)/clock_mean_fast.txt

.PHONY: eco-top gds-eco

$(PARTITION_CLOCK_MEAN): $(PARTITION_FINAL) $(PARTITION_VIEW_SDC) flow/partition/clock_mean.tcl
	$(LAYOUT_ENV) $(FINAL_VT) CORNERS=fast OUT_DIR=$(PARTITION_LAYOUT) VIEW_SDC=$(PARTITION_VIEW_SDC) CLOCK_MEAN=$@ \
	  $(call pnr_run,$(THREADS),flow/partition/clock_mean.tcl) > $(PARTITION_LAYOUT)/clock_mean.log 2>&1 \
	  || { tail -20 $(PARTITION_LAYOUT)/clock_mean.log; exit 1; }

# The ECO works on the routed top before any Vt swap: the swap slows some
# drivers of nets into and over the partitions, and the ECO's repair then
# buffered them again past setup (-149.2 ps at SS in a first trial).
TOP_ECO_ROUTED := $(TOP_ECO)/routed.def

$(TOP_ECO_ROUTED): $(TOP_FINAL) $(PARTITION_CLOCK_MEAN) $(TOP_FLOW_SDC) flow/top/eco_hold.tcl flow/top/eco_shift_hold.tcl \
  constraints/$(TOP).scan_shift.sdc $(PNR_CHECKS)
	@mkdir -p $(@D)
	$(TOP_ENV) CORNERS="slow fast" START_DIR=$(TOP_LAYOUT) OUT_DIR=$(@D) SDC=$(TOP_FLOW_SDC) \
	  HOLD_MARGIN=$(TOP_HOLD_MARGIN) PARTITION_CLOCK=$(PARTITION_CLOCK_MEAN) THREADS=$(ROUTE_THREADS) \
	  ROUTING_LAYERS=$(TOP_LAYERS) PLACE_SETTINGS=$(PNR_PLACE_SETTINGS) \
	  $(call pnr_run,$(ROUTE_THREADS),flow/top/eco_hold.tcl) > $(@D)/eco.log 2>&1 \
	  || { tail -20 $(@D)/eco.log; exit 1; }
	grep '^eco reference' $(@D)/eco.log
	$(TOP_ENV) CORNERS="slow fast" OUT_DIR=$(@D) SDC=$(TOP_FLOW_SDC) SHIFT_SDC=constraints/$(TOP).scan_shift.sdc \
	  HOLD_MARGIN=$(TOP_HOLD_MARGIN) THREADS=$(ROUTE_THREADS) ROUTING_LAYERS=$(TOP_LAYERS) PLACE_SETTINGS=$(PNR_PLACE_SETTINGS) \
	  $(call pnr_run,$(ROUTE_THREADS),flow/top/eco_shift_hold.tcl) > $(@D)/eco_shift.log 2>&1 \
	  || { tail -20 $(@D)/eco_shift.log; exit 1; }
	head -2 $(@D)/shift_timing.rpt
	head -4 $(@D)/routed_timing.rpt

$(TOP_ECO_FINAL): $(TOP_ECO_ROUTED) $(TOP_FLOW_SDC) flow/common/vt_recovery.tcl flow/common/libraries.tcl $(PNR_CHECKS)
	$(TOP_ENV) $(VT_ENV) OUT_DIR=$(@D) SDC=$(TOP_FLOW_SDC) THREADS=$(ROUTE_THREADS) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  $(call pnr_run,$(ROUTE_THREADS),flow/common/vt_recovery.tcl) > $(@D)/vt_recovery.log 2>&1 \
	  || { tail -20 $(@D)/vt_recovery.log; exit 1; }
	cat $(@D)/vt_recovery.rpt

eco-top: $(TOP_ECO_FINAL)

$(TOP_ECO)/final.gds: $(TOP_ECO_FINAL) $(PARTITION_LAYOUT)/final.gds $(PARTITION_LEF) scripts/gds.py
	$(PYTHON_KLAYOUT) scripts/gds.py --def $< --technology $(KLAYOUT_TECH) \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(PARTITION_LEF) \
	  --gds $(CELL_GDS) --block $(PARTITION_LAYOUT)/final.gds --allow-empty fakeram --output $@

gds-eco: $(TOP_ECO)/final.gds
