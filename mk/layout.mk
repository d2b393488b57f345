# floorplan, power grid, pins, scan swap and placement of both levels

LAYOUT_DIR := $(BUILD)/layout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PLACE_THREADS ?= 8
PARTITION_LAYOUT := $(LAYOUT_DIR)/$(PARTITION)
TOP_LAYOUT := $(LAYOUT_DIR)/$(TOP)
PARTITION_LAYERS := M2-M6
TOP_LAYERS := M2-M7
PARTITION_DENSITY ?= 0.60
TOP_DENSITY ?= 0.60
PARTITION_LEF := $(PARTITION_LAYOUT)/$(PARTITION).lef
PARTITION_PLACED_LIB := $(PARTITION_LAYOUT)/$(PARTITION)_placed_slow.lib
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
LAYOUT_ENV := FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR)
COMMON_TCL := $(wildcard flow/common/*.tcl)

.PHONY: check-floorplan picture outline

# outline from the first synthesis, frozen in flow/common/outline.tcl
outline: $(PARTITION_NETLIST) $(TOP_NETLIST)
	$(PYTHON) flow/floorplan.py --partition $(PARTITION_NETLIST) --top $(TOP_NETLIST) \
	  --lef $(CELL_LEFS) --output flow/common/outline.tcl

# partition
$(PARTITION_LAYOUT)/floorplan.odb: $(PARTITION_NETLIST) $(COMMON_TCL) $(wildcard flow/partition/*.tcl)
	@mkdir -p $(@D)
	$(LAYOUT_ENV) NETLIST=$< OUT_DIR=$(@D) \
	  $(call pnr_run,$(THREADS),flow/partition/floorplan.tcl) > $(@D)/floorplan.log 2>&1 \
	  || { tail -20 $(@D)/floorplan.log; exit 1; }
	grep '^scan swap' $(@D)/floorplan.log

$(PARTITION_PLACED): $(PARTITION_LAYOUT)/floorplan.odb constraints/$(PARTITION).func.sdc $(PNR_PLACE_SETTINGS)
	$(LAYOUT_ENV) OUT_DIR=$(@D) SDC=constraints/$(PARTITION).func.sdc THREADS=$(PLACE_THREADS) \
	  ROUTING_LAYERS=$(PARTITION_LAYERS) PLACE_DENSITY=$(PARTITION_DENSITY) PLACE_SETTINGS=$(PNR_PLACE_SETTINGS) \
	  $(call pnr_run,$(PLACE_THREADS),flow/common/place.tcl) > $(@D)/place.log 2>&1 \
	  || { tail -20 $(@D)/place.log; exit 1; }
	grep -E '^(worst slack|tns|Design area)' $(@D)/place.log

# The top is placed against the abstract and slow view of the placed partition.
$(PARTITION_LEF) $(PARTITION_PLACED_LIB) &: $(PARTITION_PLACED)
	grep -v '^set_driving_cell' constraints/$(PARTITION).func.sdc > $(PARTITION_LAYOUT)/views.sdc
	$(LAYOUT_ENV) OUT_DIR=$(PARTITION_LAYOUT) VIEW_SDC=$(PARTITION_LAYOUT)/views.sdc \
	  LEF_FILE=$(PARTITION_LEF) LIB_FILE=$(PARTITION_PLACED_LIB) \
	  $(call pnr_run,$(THREADS),flow/partition/abstract.tcl) > $(PARTITION_LAYOUT)/abstract.log 2>&1 \
	  || { tail -20 $(PARTITION_LAYOUT)/abstract.log; exit 1; }

# top
TOP_ENV := $(LAYOUT_ENV) EXTRA_LEF=$(PARTITION_LEF) EXTRA_LIB=$(PARTITION_PLACED_LIB)

$(TOP_LAYOUT)/floorplan.odb: $(TOP_NETLIST) $(PARTITION_LEF) $(PARTITION_PLACED_LIB) $(COMMON_TCL) \
  $(wildcard flow/top/*.tcl)
	@mkdir -p $(@D)
	$(TOP_ENV) NETLIST=$< OUT_DIR=$(@D) \
	  $(call pnr_run,$(THREADS),flow/top/floorplan.tcl) > $(@D)/floorplan.log 2>&1 \
	  || { tail -20 $(@D)/floorplan.log; exit 1; }
	grep '^scan swap' $(@D)/floorplan.log

$(TOP_PLACED): $(TOP_LAYOUT)/floorplan.odb constraints/$(TOP).func.sdc $(PNR_PLACE_SETTINGS)
	$(TOP_ENV) OUT_DIR=$(@D) SDC=constraints/$(TOP).func.sdc THREADS=$(PLACE_THREADS) \
	  ROUTING_LAYERS=$(TOP_LAYERS) PLACE_DENSITY=$(TOP_DENSITY) PLACE_SETTINGS=$(PNR_PLACE_SETTINGS) \
	  $(call pnr_run,$(PLACE_THREADS),flow/common/place.tcl) > $(@D)/place.log 2>&1 \
	  || { tail -20 $(@D)/place.log; exit 1; }
	grep -E '^(worst slack|tns|Design area)' $(@D)/place.log

# floorplan and scan targets on the placed layouts
check-floorplan: $(PARTITION_PLACED) $(TOP_PLACED)
	$(PYTHON) scripts/check_floorplan.py --level partition --def $(PARTITION_PLACED) \
	  --lef $(CELL_LEFS) --outline flow/common/outline.tcl \
	  --limits signoff/$(PARTITION).limits.toml --routing-layers $(PARTITION_LAYERS)
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_PLACED) \
	  --lef $(CELL_LEFS) $(PARTITION_LEF) --outline flow/common/outline.tcl \
	  --limits signoff/$(TOP).limits.toml --routing-layers $(TOP_LAYERS)

# layout pictures for the readme
PICTURE_WIDTH ?= 800
picture: doc/images/$(PARTITION).png doc/images/$(TOP).png

doc/images/$(PARTITION).png: $(PARTITION_PLACED) scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PNG=$@ WIDTH=$(PICTURE_WIDTH) \
	  openroad -no_init -gui -exit scripts/picture.tcl > $(PARTITION_LAYOUT)/picture.log 2>&1 \
	  || { tail -20 $(PARTITION_LAYOUT)/picture.log; exit 1; }

doc/images/$(TOP).png: $(TOP_PLACED) $(PARTITION_LEF) scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PNG=$@ WIDTH=$(PICTURE_WIDTH) \
	  EXTRA_LEF=$(PARTITION_LEF) \
	  openroad -no_init -gui -exit scripts/picture.tcl > $(TOP_LAYOUT)/picture.log 2>&1 \
	  || { tail -20 $(TOP_LAYOUT)/picture.log; exit 1; }
