# equivalence of each level's last netlist with its RTL

EQCHECK ?= eqcheck
EQCHECK_DIR := $(BUILD)/equiv
EQCHECK_JOB := tools/eqcheck.job
EQUIV_BUDGET_S ?= 1800
EQUIV_PARTITION_NETLIST ?= $(BUILD)/layout/$(PARTITION)/final.v
EQUIV_TOP_NETLIST ?= $(BUILD)/layout/$(TOP)/final.v
EQCHECK_PARTITION_STAGES ?= $(SYNTH_DIR)/$(PARTITION)/stages
EQCHECK_TOP_STAGES ?= $(SYNTH_DIR)/$(TOP)/stages
EQCHECK_LIBERTY = $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach flavour,LVT RVT SLVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

.PHONY: equiv equiv-partition equiv-top

equiv: equiv-partition equiv-top

# $(call eqcheck_run,LEVEL,NETLIST,STAGES,CLOCKS,CONSTANTS,CONTROL RULE,RTL,REFERENCE OPTIONS)
# The checker refuses linked paths and inputs in its own folder, so it runs in the
# real folder with its inputs in in/. Only exit 0 passes, 2 (no answer) fails.
define eqcheck_run
	rm -rf $(EQCHECK_DIR)/$(1)
	mkdir -p $(EQCHECK_DIR)/$(1)/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQCHECK_LIBERTY)) $(8) --remove-port scan_out \
	  -o $(EQCHECK_DIR)/$(1)/in/ref.v --findings $(EQCHECK_DIR)/$(1)/in/findings.txt $(7) \
	  > $(EQCHECK_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/$(1)/ref.log; exit 1; }
	$(PYTHON) scripts/drop_output_port.py --top $(1) --port scan_out $(2) $(EQCHECK_DIR)/$(1)/in/net.v
	sed -e 's#@TOP@#$(1)#g' -e 's#@LIBERTY@#$(subst $(eqcheck_space),$(eqcheck_comma) ,$(strip $(EQCHECK_LIBERTY)))#' \
	  -e 's#@CLOCKS@#$(4)#' -e 's#@CONSTANTS@#$(5)#' -e 's#@CONTROL_RULE@#$(6)#' \
	  -e "s#@HINTS@#$$(realpath $(3))#" -e 's#@THREADS@#$(THREADS)#' -e 's#@BUDGET@#$(EQUIV_BUDGET_S)#' \
	  $(EQCHECK_JOB) > $(EQCHECK_DIR)/$(1)/job.yaml
	@cd $$(realpath $(EQCHECK_DIR)/$(1)) && start=$$(date +%s); \
	  $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log | sed 's/.*\] //'; \
	  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s ($(2))"; \
	  test $$status -eq 0
endef

# the router writes final.v beside final.def
$(BUILD)/layout/%/final.v: $(BUILD)/layout/%/final.def ;

eqcheck_comma := ,
eqcheck_space := $() $()

equiv-partition: $(EQUIV_PARTITION_NETLIST) $(dir $(EQCHECK_PARTITION_STAGES))synth.v
	$(call eqcheck_run,$(PARTITION),$(EQUIV_PARTITION_NETLIST),$(EQCHECK_PARTITION_STAGES),clk,scan_en: 0,on,$(PARTITION_RTL))

# the partitions are black boxes on both sides, compared at their pins
equiv-top: $(EQUIV_TOP_NETLIST) $(dir $(EQCHECK_TOP_STAGES))synth.v
	$(call eqcheck_run,$(TOP),$(EQUIV_TOP_NETLIST),$(EQCHECK_TOP_STAGES),clk$(eqcheck_comma) reg_clk,scan_en: 0$(eqcheck_comma) scan_mode: 0,off,$(TOP_RTL),--blackbox $(PARTITION))
