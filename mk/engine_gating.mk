# clock gates of the engine stages, counted against the schedule on the workload run

ENGINE_GATING_DIR := $(BUILD)/engine_gating
ENGINE_GATING_BENCH := tests/power/engine_gating_tb.sv
ENGINE_GATING_PLUSARGS = +test=workload +period_ns=$(BENCH_PERIOD_NS)

TEST_TARGETS += test-engine-gating

.PHONY: test-engine-gating test-engine-gating-fault

# the run must end with BENCH PASS
test-engine-gating:
	@mkdir -p $(ENGINE_GATING_DIR)
	$(SIM) $(SIM_FLAGS) $(BENCH_RTL) $(BENCH_MODELS) $(call sim_library,$(BENCH_KIT_MODELS)) $(BENCH_FILES) $(ENGINE_GATING_BENCH) \
	  $(call sim_top,engine_gating_tb) $(ENGINE_GATING_PLUSARGS) > $(ENGINE_GATING_DIR)/run.log 2>&1 \
	  || { grep -v -i warning $(ENGINE_GATING_DIR)/run.log | tail -20; exit 1; }
	grep -E '^(ERROR|BENCH|[0-9]+ gates)' $(ENGINE_GATING_DIR)/run.log
	test "$$(tail -1 $(ENGINE_GATING_DIR)/run.log)" = "BENCH PASS"

# one gate of each kind with its enable tied high, in a copy of its file
ENGINE_GATING_FAULTS := sumsq root phase vector lane carry all pair
ENGINE_GATING_FAULT_FILE_sumsq := qrd_norm_unit.sv
ENGINE_GATING_FAULT_EDIT_sumsq := s/(sumsq_load\[n\])/(sumsq_load[n] || n == 0)/
ENGINE_GATING_FAULT_FILE_root := qrd_norm_unit.sv
ENGINE_GATING_FAULT_EDIT_root := s/(root_load\[n\])/(root_load[n] || n == ROOT_LATENCY - 1)/
ENGINE_GATING_FAULT_FILE_phase := qrd_reflector_unit.sv
ENGINE_GATING_FAULT_EDIT_phase := s/(phase_load\[n\])/(phase_load[n] || n == 2)/
ENGINE_GATING_FAULT_FILE_vector := qrd_reflector_unit.sv
ENGINE_GATING_FAULT_EDIT_vector := s/(vector_load\[n\])/(vector_load[n] || n == 1)/
ENGINE_GATING_FAULT_FILE_lane := qrd_update_array.sv
ENGINE_GATING_FAULT_EDIT_lane := s/(lane_load\[n\])/(lane_load[n] || (i == 0 \&\& n == LANE_LATENCY - 1))/
ENGINE_GATING_FAULT_FILE_carry := qrd_update_array.sv
ENGINE_GATING_FAULT_EDIT_carry := s/(carry_load\[n\])/(carry_load[n] || (i == 2 \&\& n == 0))/
ENGINE_GATING_FAULT_FILE_all := qrd_update_array.sv
ENGINE_GATING_FAULT_EDIT_all := s/(all_load)/(1'b1)/
ENGINE_GATING_FAULT_FILE_pair := qrd_update_array.sv
ENGINE_GATING_FAULT_EDIT_pair := s/(pair_load)/(1'b1)/

test-engine-gating-fault: $(addprefix test-engine-gating-fault-,$(ENGINE_GATING_FAULTS))

# passes only when the bench names a wrong gate and fails
test-engine-gating-fault-%:
	@mkdir -p $(ENGINE_GATING_DIR)/fault_$*
	sed -e "$(ENGINE_GATING_FAULT_EDIT_$*)" rtl/$(ENGINE_GATING_FAULT_FILE_$*) > $(ENGINE_GATING_DIR)/fault_$*/$(ENGINE_GATING_FAULT_FILE_$*)
	! cmp -s rtl/$(ENGINE_GATING_FAULT_FILE_$*) $(ENGINE_GATING_DIR)/fault_$*/$(ENGINE_GATING_FAULT_FILE_$*)
	$(SIM) $(SIM_FLAGS) $(subst rtl/$(ENGINE_GATING_FAULT_FILE_$*),$(ENGINE_GATING_DIR)/fault_$*/$(ENGINE_GATING_FAULT_FILE_$*),$(BENCH_RTL)) \
	  $(BENCH_MODELS) $(call sim_library,$(BENCH_KIT_MODELS)) $(BENCH_FILES) $(ENGINE_GATING_BENCH) \
	  $(call sim_top,engine_gating_tb) $(ENGINE_GATING_PLUSARGS) > $(ENGINE_GATING_DIR)/fault_$*/run.log 2>&1 || true
	grep -E '^(ERROR u_partition|BENCH)' $(ENGINE_GATING_DIR)/fault_$*/run.log | head -4
	grep -q '^ERROR u_partition_[0-3] gate' $(ENGINE_GATING_DIR)/fault_$*/run.log
	test "$$(tail -1 $(ENGINE_GATING_DIR)/fault_$*/run.log)" = "BENCH FAIL"
