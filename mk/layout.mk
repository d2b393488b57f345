# floorplan, power grid, pins, scan swap and placement of both levels

LAYOUT_DIR := $(BUILD)/layout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
PLACE_THREADS ?= 8
PARTITION_LAYOUT := $(LAYOUT_DIR)/$(PARTITION)
TOP_LAYOUT := $(LAYOUT_DIR)/$(TOP)
PARTITION_LAYERS := M2-M6
TOP_LAYERS := M2-M7
PARTITION_DENSITY ?= 0.60
TOP_DENSITY ?= 0.60
PARTITION_LEF := $(PARTITION_LAYOUT)/$(PARTITION).lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
LAYOUT_ENV := FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) PNR_CHECKS=$(PNR_CHECKS)
PARTITION_FLOW_SDC := $(LAYOUT_DIR)/$(PARTITION).flow.sdc
TOP_FLOW_SDC := $(LAYOUT_DIR)/$(TOP).flow.sdc
FLOORPLAN_TCL := $(addprefix flow/common/,libraries.tcl outline.tcl scan_swap.tcl)
PLACE_TCL := $(addprefix flow/common/,libraries.tcl place.tcl scan_stitch.tcl port_buffers.tcl spares.tcl spares_lock.tcl)
SPARE_SETTINGS := flow/common/spares.toml
# the revision field's tie cells, which keep their unused halves
REVISION_CELLS := *u_revision*

.PHONY: check-floorplan outline

# outline from the synthesized netlists, kept in flow/common/outline.tcl
outline: $(PARTITION_NETLIST) $(TOP_NETLIST)
	$(PYTHON) flow/floorplan.py --partition $(PARTITION_NETLIST) --top $(TOP_NETLIST) \
	  --lef $(CELL_LEFS) --output flow/common/outline.tcl

# partition
$(PARTITION_LAYOUT)/floorplan.odb: $(PARTITION_NETLIST) $(FLOORPLAN_TCL) \
  $(addprefix flow/partition/,floorplan.tcl power_grid.tcl pins.tcl)
	@mkdir -p $(@D)
	$(LAYOUT_ENV) NETLIST=$< OUT_DIR=$(@D) \
	  $(call pnr_run,$(THREADS),flow/partition/floorplan.tcl) > $(@D)/floorplan.log 2>&1 \
	  || { tail -20 $(@D)/floorplan.log; exit 1; }
	grep '^scan swap' $(@D)/floorplan.log

# spare groups on the lattice of the plan, from the floorplan
SPARE_LEFS = $(CELL_LEFS)
$(TOP_LAYOUT)/spares.tsv: SPARE_LEFS = $(CELL_LEFS) $(PARTITION_LEF)

$(LAYOUT_DIR)/%/spares.tsv: $(LAYOUT_DIR)/%/floorplan.odb $(SPARE_SETTINGS) scripts/spare_plan.py
	$(PYTHON) scripts/spare_plan.py --level $* --def $(@D)/floorplan.def --lef $(SPARE_LEFS) \
	  --settings $(SPARE_SETTINGS) --output $@

$(PARTITION_PLACED): $(PARTITION_LAYOUT)/floorplan.odb $(PARTITION_LAYOUT)/spares.tsv $(PARTITION_FLOW_SDC) $(PNR_PLACE_SETTINGS) $(PLACE_TCL)
	$(LAYOUT_ENV) OUT_DIR=$(@D) SDC=$(PARTITION_FLOW_SDC) THREADS=$(PLACE_THREADS) SPARE_TABLE=$(@D)/spares.tsv SPARE_PREFIX=spare_g \
	  ROUTING_LAYERS=$(PARTITION_LAYERS) PLACE_DENSITY=$(PARTITION_DENSITY) PLACE_SETTINGS=$(PNR_PLACE_SETTINGS) \
	  $(call pnr_run,$(PLACE_THREADS),flow/common/place.tcl) > $(@D)/place.log 2>&1 \
	  || { tail -20 $(@D)/place.log; exit 1; }
	grep -E '^spares:' $(@D)/place.log
	grep -E '^(worst slack|tns|Design area)' $(@D)/placed_timing.rpt

# The flow holds scan_en at 0 in the partition's functional mode, as sign-off
# does. The top's leaves it free: held at 0 there, repair took the scan enable
# tree for a constant net and left 97 of its pins at 400 ps against 320 ps.
# scan_in is then timed from the shift mode's edge.
$(PARTITION_FLOW_SDC): constraints/$(PARTITION).func.sdc
	@mkdir -p $(@D)
	cp $< $@

$(TOP_FLOW_SDC): constraints/$(TOP).func.sdc
	@mkdir -p $(@D)
	grep -v -E '^set_case_analysis 0 \[get_ports (scan_en|\{scan_in\[\*\]\})\]' $< > $@
	echo 'set_input_delay {*}$$core -max 0 [get_ports {scan_in[*]}]' >> $@
	echo 'set_input_delay {*}$$core -min 0 [get_ports {scan_in[*]}]' >> $@

CLOCK_MAX_SKEW ?= 40
# the partition's leaf buffers, fed over long wires, took their inputs to
# 78 ps at the slow corner; a bound on the wire between tree cells and a
# sharper aim at the registers shorten those wires. An aim of 40 ps with a
# 56 um bound drew 0.38 mW less at the clock tree stage, but once routed with
# the gates of release 1.4 a leaf buffer read 69.9 ps at SS (run record
# *Clock tree power*).
PARTITION_TREE_OPTIONS ?= -max_slew 35 -distance_between_buffers 60
TOP_TREE_OPTIONS ?=
CLOCK_GATE_TOLERANCE ?= 10
# tree drivers whose far loads see over this slew at placement get larger
# cells; routing added up to 15 ps to the estimate
CLOCK_SLEW_AIM ?= 40
# Hold margins are the largest difference, at the fast corner, between the
# flow's extraction and sign-off's on endpoints within 30 ps of a miss, in the
# routed layouts of commit 61b818a (make hold-correlation): 7.4 ps in the
# partition and 11.4 ps at the top.
PARTITION_HOLD_MARGIN ?= 8
# Shift hold is repaired only at the tree, ahead of routing, which cost the
# scan_in paths of the release 1.2 partition up to 8.7 ps (-0.7 ps at FF in
# the routed check); twice the margin there leaves room for it.
PARTITION_SHIFT_HOLD_MARGIN ?= 16
TOP_HOLD_MARGIN ?= 12
# sign-off read the partition's routed setup 6.7 ps below the flow at commit 61b818a
SETUP_MARGIN ?= 8
CLOCK_ENV := CORNERS="slow fast" CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_GATE_TOLERANCE=$(CLOCK_GATE_TOLERANCE) CLOCK_SLEW_AIM=$(CLOCK_SLEW_AIM) \
  SETUP_MARGIN=$(SETUP_MARGIN)
PARTITION_CLOCK_ENV := $(CLOCK_ENV) CLOCK_TREE_OPTIONS="$(PARTITION_TREE_OPTIONS)" \
  HOLD_MARGIN=$(PARTITION_HOLD_MARGIN) SHIFT_HOLD_MARGIN=$(PARTITION_SHIFT_HOLD_MARGIN)
# At the top, weak gates drove their gate buffers over up to 19 um, which read
# 63 ps at the buffers' inputs once routed, so those buffers move back towards
# their gates. The partition's three gate buffers met the limit where they
# stood, and moving them changed its tree enough to take a leaf buffer to 60.8 ps.
# In the top of release 1.2 routing added 21.7 ps to the estimate at the far
# leaf buffers of an exponent store gate (61.7 ps at SS), so the top aims lower.
# With the gates of release 1.4 the register front end's ICGx1 gate read
# 71.1 to 71.5 ps at SS at its output into a BUFx12f gate buffer 7 um away,
# so the top's gate buffers are BUFx6f, whose input is half that load; the
# worst clock pin then read 58.9 ps. Repeaters on the far loads of the
# largest tree buffers, with five rounds of repair, brought the clock pins
# to 60.9 ps but took the strips' latest sinks to 718.8 ps and the skew to
# 161.6 ps, and an aim of 30 or 33 ps read 63.3 to 72.8 ps.
TOP_CLOCK_SLEW_AIM ?= 35
TOP_CLOCK_ENV := $(CLOCK_ENV) CLOCK_SLEW_AIM=$(TOP_CLOCK_SLEW_AIM) CLOCK_GATE_BUFFER=BUFx6f_ASAP7_75t_L \
  CLOCK_TREE_OPTIONS="$(TOP_TREE_OPTIONS)" CLOCK_GATE_BUFFER_MOVES=1 \
  HOLD_MARGIN=$(TOP_HOLD_MARGIN) SHIFT_HOLD_MARGIN=$(TOP_HOLD_MARGIN)
ROUTE_THREADS ?= 8
PARTITION_ROUTED := $(PARTITION_LAYOUT)/routed.def
TOP_ROUTED := $(TOP_LAYOUT)/routed.def
PARTITION_FINAL := $(PARTITION_LAYOUT)/final.def
# the top takes its Vt recovery after its hold ECO (mk/layout_eco.mk)
TOP_CLOCK_REPAIRED := $(TOP_LAYOUT)/clock_repaired.def
TOP_FINAL := $(TOP_CLOCK_REPAIRED)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# every stage from the Vt recovery on reads layouts with R cells
FINAL_VT := VT_TAGS="L R SL"
# Vt recovery thresholds, derived in Layout flow, section Vt recovery
VT_SLOWDOWN ?= 0.30
VT_PATH_DELAY ?= 790
VT_SHARE_L ?= 0.5
VT_SHARE_SL ?= 0.25
VT_ROUNDS ?= 2
# The recovery brings many paths down to its margin, where sign-off read one
# partition path 12.9 ps below the flow (-4.9 ps at SS on the layouts of
# commit 7405ab4, against +8.0 ps in the flow), so it keeps twice the
# routing's margin.
VT_SETUP_MARGIN ?= 16
VT_ENV := $(FINAL_VT) CORNERS="slow fast" SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_SLOWDOWN=$(VT_SLOWDOWN) VT_PATH_DELAY=$(VT_PATH_DELAY) \
  VT_SHARE_L=$(VT_SHARE_L) VT_SHARE_SL=$(VT_SHARE_SL) VT_ROUNDS=$(VT_ROUNDS)

.PHONY: route-partition route-top gds-partition gds-top views-partition

# partition clock tree, routing and GDS
$(PARTITION_LAYOUT)/clock_tree.odb: $(PARTITION_PLACED) $(PARTITION_FLOW_SDC) flow/common/clock_tree.tcl flow/common/clock_slew_repair.tcl flow/common/clock_gate_balance.tcl flow/common/scan_reorder.tcl flow/common/libraries.tcl \
  flow/common/shift_hold.tcl constraints/$(PARTITION).scan_shift.sdc
	$(LAYOUT_ENV) $(PARTITION_CLOCK_ENV) OUT_DIR=$(@D) SDC=$(PARTITION_FLOW_SDC) THREADS=$(ROUTE_THREADS) \
	  ROUTING_LAYERS=$(PARTITION_LAYERS) PLACE_SETTINGS=$(PNR_PLACE_SETTINGS) \
	  $(call pnr_run,$(ROUTE_THREADS),flow/common/clock_tree.tcl) > $(@D)/clock_tree.log 2>&1 \
	  || { tail -20 $(@D)/clock_tree.log; exit 1; }
	head -4 $(@D)/clock_tree_timing.rpt
	$(LAYOUT_ENV) $(PARTITION_CLOCK_ENV) OUT_DIR=$(@D) SHIFT_SDC=constraints/$(PARTITION).scan_shift.sdc THREADS=$(ROUTE_THREADS) \
	  ROUTING_LAYERS=$(PARTITION_LAYERS) PLACE_SETTINGS=$(PNR_PLACE_SETTINGS) \
	  $(call pnr_run,$(ROUTE_THREADS),flow/common/shift_hold.tcl) > $(@D)/shift_hold.log 2>&1 \
	  || { tail -20 $(@D)/shift_hold.log; exit 1; }
	head -2 $(@D)/shift_hold_timing.rpt

$(PARTITION_ROUTED): $(PARTITION_LAYOUT)/clock_tree.odb flow/common/route.tcl flow/common/port_buffers.tcl $(PNR_CHECKS)
	$(LAYOUT_ENV) $(PARTITION_CLOCK_ENV) OUT_DIR=$(@D) SDC=$(PARTITION_FLOW_SDC) THREADS=$(ROUTE_THREADS) \
	  ROUTING_LAYERS=$(PARTITION_LAYERS) PLACE_SETTINGS=$(PNR_PLACE_SETTINGS) \
	  $(call pnr_run,$(ROUTE_THREADS),flow/common/route.tcl) > $(@D)/route.log 2>&1 \
	  || { tail -20 $(@D)/route.log; exit 1; }
	head -4 $(@D)/routed_timing.rpt

$(PARTITION_FINAL): $(PARTITION_ROUTED) $(PARTITION_FLOW_SDC) flow/common/vt_recovery.tcl flow/common/libraries.tcl $(PNR_CHECKS)
	$(LAYOUT_ENV) $(VT_ENV) OUT_DIR=$(@D) SDC=$(PARTITION_FLOW_SDC) THREADS=$(ROUTE_THREADS) HOLD_MARGIN=$(PARTITION_HOLD_MARGIN) \
	  $(call pnr_run,$(ROUTE_THREADS),flow/common/vt_recovery.tcl) > $(@D)/vt_recovery.log 2>&1 \
	  || { tail -20 $(@D)/vt_recovery.log; exit 1; }
	cat $(@D)/vt_recovery.rpt

route-partition: $(PARTITION_FINAL)

$(PARTITION_LAYOUT)/final.gds: $(PARTITION_FINAL) scripts/gds.py
	$(PYTHON_KLAYOUT) scripts/gds.py --def $< --technology $(KLAYOUT_TECH) \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) --gds $(CELL_GDS) \
	  --allow-empty fakeram --output $@

gds-partition: $(PARTITION_LAYOUT)/final.gds

# The partition's views, each corner in a session of its own so that no corner
# takes another's delays, from constraints without the slow driving cell.
PARTITION_VIEW_SDC := $(PARTITION_LAYOUT)/views.sdc
PARTITION_LIBS := $(foreach corner,slow typical fast,$(PARTITION_LAYOUT)/$(PARTITION)_$(corner).lib)

$(PARTITION_VIEW_SDC): constraints/$(PARTITION).func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(PARTITION_LAYOUT)/$(PARTITION)_%.lib: $(PARTITION_FINAL) $(PARTITION_VIEW_SDC) flow/partition/views.tcl
	$(LAYOUT_ENV) $(FINAL_VT) CORNERS=$* OUT_DIR=$(PARTITION_LAYOUT) VIEW_SDC=$(PARTITION_VIEW_SDC) LIB_FILE=$@ \
	  $(call pnr_run,$(THREADS),flow/partition/views.tcl) > $(PARTITION_LAYOUT)/views_$*.log 2>&1 \
	  || { tail -20 $(PARTITION_LAYOUT)/views_$*.log; exit 1; }

$(PARTITION_LEF): $(PARTITION_FINAL) flow/partition/abstract.tcl
	$(LAYOUT_ENV) $(FINAL_VT) OUT_DIR=$(PARTITION_LAYOUT) LEF_FILE=$@ \
	  $(call pnr_run,$(THREADS),flow/partition/abstract.tcl) > $(PARTITION_LAYOUT)/abstract.log 2>&1 \
	  || { tail -20 $(PARTITION_LAYOUT)/abstract.log; exit 1; }

views-partition: $(PARTITION_LEF) $(PARTITION_LIBS)

# top, against the routed partition's abstract and views
TOP_ENV := $(LAYOUT_ENV) EXTRA_LEF=$(PARTITION_LEF) EXTRA_LIB=$(PARTITION_LAYOUT)/$(PARTITION)_slow.lib \
  EXTRA_LIB_slow=$(PARTITION_LAYOUT)/$(PARTITION)_slow.lib EXTRA_LIB_fast=$(PARTITION_LAYOUT)/$(PARTITION)_fast.lib

$(TOP_LAYOUT)/floorplan.odb: $(TOP_NETLIST) $(PARTITION_LEF) $(PARTITION_LIBS) $(FLOORPLAN_TCL) \
  $(addprefix flow/top/,floorplan.tcl power_grid.tcl pins.tcl)
	@mkdir -p $(@D)
	$(TOP_ENV) NETLIST=$< OUT_DIR=$(@D) REVISION_CELLS='$(REVISION_CELLS)' \
	  $(call pnr_run,$(THREADS),flow/top/floorplan.tcl) > $(@D)/floorplan.log 2>&1 \
	  || { tail -20 $(@D)/floorplan.log; exit 1; }
	grep '^scan swap' $(@D)/floorplan.log

# the top adds spare groups on the legal placement and writes its whole table
$(TOP_PLACED): $(TOP_LAYOUT)/floorplan.odb $(TOP_LAYOUT)/spares.tsv $(TOP_FLOW_SDC) $(PNR_PLACE_SETTINGS) $(PLACE_TCL)
	$(TOP_ENV) RESTORE_PORT_BUFFERS=1 OUT_DIR=$(@D) SDC=$(TOP_FLOW_SDC) THREADS=$(PLACE_THREADS) \
	  SPARE_TABLE=$(@D)/spares.tsv SPARE_PREFIX=spare_g REVISION_CELLS='$(REVISION_CELLS)' \
	  SPARE_ADD='$(PYTHON) scripts/spare_plan.py --level $(TOP) --lef $(CELL_LEFS) $(PARTITION_LEF) --settings $(SPARE_SETTINGS)' \
	  ROUTING_LAYERS=$(TOP_LAYERS) PLACE_DENSITY=$(TOP_DENSITY) PLACE_SETTINGS=$(PNR_PLACE_SETTINGS) \
	  $(call pnr_run,$(PLACE_THREADS),flow/common/place.tcl) > $(@D)/place.log 2>&1 \
	  || { tail -20 $(@D)/place.log; exit 1; }
	grep -E '^(spares:|spare plan)' $(@D)/place.log
	grep -E '^(worst slack|tns|Design area)' $(@D)/placed_timing.rpt

$(TOP_LAYOUT)/spares_placed.tsv: $(TOP_PLACED) ;

# reg_clk's tree follows clk's at the register block, where the two meet in shift
TOP_BALANCE := BALANCE_CLOCK=reg_clk BALANCE_CLOCK_CELLS='u_register_front_end.*' \
  BALANCE_TO=clk BALANCE_TO_CELLS='u_register_block.*'

$(TOP_LAYOUT)/clock_tree.odb: $(TOP_PLACED) $(TOP_FLOW_SDC) flow/common/clock_tree.tcl flow/common/clock_slew_repair.tcl flow/common/clock_gate_balance.tcl flow/common/scan_reorder.tcl flow/common/libraries.tcl \
  flow/top/clock_balance.tcl flow/common/shift_hold.tcl constraints/$(TOP).scan_shift.sdc
	$(TOP_ENV) $(TOP_CLOCK_ENV) $(TOP_BALANCE) OUT_DIR=$(@D) SDC=$(TOP_FLOW_SDC) \
	  THREADS=$(ROUTE_THREADS) ROUTING_LAYERS=$(TOP_LAYERS) PLACE_SETTINGS=$(PNR_PLACE_SETTINGS) \
	  $(call pnr_run,$(ROUTE_THREADS),flow/common/clock_tree.tcl) > $(@D)/clock_tree.log 2>&1 \
	  || { tail -20 $(@D)/clock_tree.log; exit 1; }
	grep '^clock balance' $(@D)/clock_tree.log
	head -4 $(@D)/clock_tree_timing.rpt
	$(TOP_ENV) $(TOP_CLOCK_ENV) OUT_DIR=$(@D) SHIFT_SDC=constraints/$(TOP).scan_shift.sdc THREADS=$(ROUTE_THREADS) \
	  ROUTING_LAYERS=$(TOP_LAYERS) PLACE_SETTINGS=$(PNR_PLACE_SETTINGS) \
	  $(call pnr_run,$(ROUTE_THREADS),flow/common/shift_hold.tcl) > $(@D)/shift_hold.log 2>&1 \
	  || { tail -20 $(@D)/shift_hold.log; exit 1; }
	head -2 $(@D)/shift_hold_timing.rpt

$(TOP_ROUTED): $(TOP_LAYOUT)/clock_tree.odb flow/common/route.tcl flow/common/port_buffers.tcl $(PNR_CHECKS)
	$(TOP_ENV) $(TOP_CLOCK_ENV) RESTORE_PORT_BUFFERS=1 OUT_DIR=$(@D) SDC=$(TOP_FLOW_SDC) THREADS=$(ROUTE_THREADS) \
	  ROUTING_LAYERS=$(TOP_LAYERS) PLACE_SETTINGS=$(PNR_PLACE_SETTINGS) \
	  $(call pnr_run,$(ROUTE_THREADS),flow/common/route.tcl) > $(@D)/route.log 2>&1 \
	  || { tail -20 $(@D)/route.log; exit 1; }
	head -4 $(@D)/routed_timing.rpt

# Clock nets over this slew at SS once routed are repaired before the hold
# ECO. It stands 5 ps under the 60 ps that make clock-slew holds, because the
# later repairs add loads and wire to the tree's nets, and this stage's
# extraction read the same 60.4 ps as the flat check on the pin that first
# missed.
TOP_CLOCK_SLEW_ROUTED_AIM ?= 55

$(TOP_CLOCK_REPAIRED): $(TOP_ROUTED) flow/top/routed_clock_slew.tcl $(PNR_CHECKS)
	$(TOP_ENV) CORNERS="slow fast" OUT_DIR=$(@D) SDC=$(TOP_FLOW_SDC) THREADS=$(ROUTE_THREADS) \
	  ROUTED_CLOCK_SLEW_AIM=$(TOP_CLOCK_SLEW_ROUTED_AIM) ROUTING_LAYERS=$(TOP_LAYERS) PLACE_SETTINGS=$(PNR_PLACE_SETTINGS) \
	  $(call pnr_run,$(ROUTE_THREADS),flow/top/routed_clock_slew.tcl) > $(@D)/clock_repaired.log 2>&1 \
	  || { tail -20 $(@D)/clock_repaired.log; exit 1; }
	grep '^routed clock slew' $(@D)/clock_repaired.log

route-top: $(TOP_FINAL)

$(TOP_LAYOUT)/final.gds: $(TOP_FINAL) $(PARTITION_LAYOUT)/final.gds $(PARTITION_LEF) scripts/gds.py
	$(PYTHON_KLAYOUT) scripts/gds.py --def $< --technology $(KLAYOUT_TECH) \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(PARTITION_LEF) \
	  --gds $(CELL_GDS) --block $(PARTITION_LAYOUT)/final.gds --allow-empty fakeram --output $@

gds-top: $(TOP_LAYOUT)/final.gds

# faults of the routed layouts, in each mode's sign-off constraints
.PHONY: check-route
# the top is checked after its hold ECO, the layout that it hands on
ROUTE_CHECKS := $(foreach dir,$(PARTITION_LAYOUT) $(TOP_SIGNED),$(foreach mode,func scan_shift,$(dir)/final_checks_$(mode).rpt))

$(PARTITION_LAYOUT)/final_checks_%.rpt: $(PARTITION_FINAL) constraints/$(PARTITION).%.sdc flow/common/final_checks.tcl $(PNR_CHECKS)
	$(LAYOUT_ENV) $(FINAL_VT) CORNERS="slow fast" OUT_DIR=$(@D) CHECK_SDC=constraints/$(PARTITION).$*.sdc CHECK_REPORT=$@ \
	  $(call pnr_run,$(THREADS),flow/common/final_checks.tcl) > $(@D)/final_checks_$*.log 2>&1 \
	  || { tail -20 $(@D)/final_checks_$*.log; exit 1; }

$(TOP_SIGNED)/final_checks_%.rpt: $(TOP_SIGNED)/final.def constraints/$(TOP).%.sdc flow/common/final_checks.tcl $(PNR_CHECKS)
	$(TOP_ENV) $(FINAL_VT) CORNERS="slow fast" OUT_DIR=$(@D) CHECK_SDC=constraints/$(TOP).$*.sdc CHECK_REPORT=$@ \
	  $(call pnr_run,$(THREADS),flow/common/final_checks.tcl) > $(@D)/final_checks_$*.log 2>&1 \
	  || { tail -20 $(@D)/final_checks_$*.log; exit 1; }

check-route: $(ROUTE_CHECKS)
	status=0; \
	for report in $(ROUTE_CHECKS); do \
	  level=$$(basename $$(dirname $$report)); level=$${level%_eco}; mode=$$(basename $$report .rpt); mode=$${mode#final_checks_}; \
	  $(PYTHON) scripts/check_route.py --level $$level --mode $$mode --report $$report \
	    --log $${report%.rpt}.log || status=1; \
	done; \
	exit $$status

# floorplan and scan targets on the placed layouts
check-floorplan: $(PARTITION_PLACED) $(TOP_PLACED)
	$(PYTHON) scripts/check_floorplan.py --level partition --def $(PARTITION_PLACED) \
	  --lef $(CELL_LEFS) --outline flow/common/outline.tcl \
	  --limits signoff/$(PARTITION).limits.toml --routing-layers $(PARTITION_LAYERS)
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_PLACED) \
	  --lef $(CELL_LEFS) $(PARTITION_LEF) --outline flow/common/outline.tcl \
	  --limits signoff/$(TOP).limits.toml --routing-layers $(TOP_LAYERS)

# hold slack on the flow's extraction against sign-off's, from a sign-off run's parasitics
.PHONY: hold-correlation
HOLD_CORRELATION := $(foreach level,$(PARTITION) $(TOP),$(foreach mode,func scan_shift,$(LAYOUT_DIR)/$(level)/hold_correlation_$(mode).tsv))

$(PARTITION_LAYOUT)/hold_correlation_%.tsv: $(PARTITION_FINAL) scripts/hold_correlation.tcl
	$(LAYOUT_ENV) $(FINAL_VT) CORNERS=fast ODB=$(PARTITION_LAYOUT)/final.odb CHECK_SDC=constraints/$(PARTITION).$*.sdc \
	  FLOW_SPEF=$(PARTITION_LAYOUT)/final.spef SIGNOFF_SPEF=$(BUILD)/signoff/$(PARTITION)/parasitics/FF.spef TABLE=$@ \
	  $(call pnr_run,$(THREADS),scripts/hold_correlation.tcl) > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }

$(TOP_LAYOUT)/hold_correlation_%.tsv: $(TOP_FINAL) scripts/hold_correlation.tcl
	$(TOP_ENV) CORNERS=fast ODB=$(TOP_LAYOUT)/routed.odb CHECK_SDC=constraints/$(TOP).$*.sdc \
	  FLOW_SPEF=$(TOP_LAYOUT)/routed.spef SIGNOFF_SPEF=$(BUILD)/signoff/$(TOP)/parasitics/FF.spef TABLE=$@ \
	  $(call pnr_run,$(THREADS),scripts/hold_correlation.tcl) > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }

hold-correlation: $(HOLD_CORRELATION)
	$(PYTHON) scripts/hold_correlation.py $(foreach table,$(HOLD_CORRELATION),$(notdir $(patsubst %/,%,$(dir $(table)))):$(patsubst hold_correlation_%.tsv,%,$(notdir $(table)))=$(table))
