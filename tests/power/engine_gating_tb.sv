module engine_gating_check
  import qrd_pkg::*;
  import qrd_schedule_pkg::*;
#(
  parameter string NAME = "u_partition_0",
  parameter int GATES = 49
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             first_word,
  input  logic [GATES-1:0] gated_clk
);

  // gate order: sums of squares, root, phase, vector, then lane and carry of each lane, tree sum, tree pairs
  localparam int SUMSQ_FIRST = 0;
  localparam int ROOT_FIRST = SUMSQ_FIRST + SUMSQ_LATENCY;
  localparam int PHASE_FIRST = ROOT_FIRST + ROOT_LATENCY;
  localparam int VECTOR_FIRST = PHASE_FIRST + PHASE_LATENCY;
  localparam int LANE_FIRST = VECTOR_FIRST + VECTOR_LATENCY;
  localparam int LANE_GATES = 2 * LANE_LATENCY - 1;
  localparam int ALL_GATE = LANE_FIRST + 4 * LANE_GATES;
  localparam int PAIR_GATE = ALL_GATE + 1;

  // The phase stays at 0 after reset until the first word arrives. Checks start a slot after it
  // moves, when every enable has followed it through a whole slot.
  localparam int SETTLE_CYCLES = GROUP_SLOT;

  typedef logic [GROUP_SLOT-1:0] slots_t;

  function automatic slots_t slots_of(int times [], int offset = 0);
    slots_t slots = '0;
    foreach (times[n]) begin
      slots[slot_phase(times[n] + offset)] = 1'b1;
    end
    return slots;
  endfunction

  // issue slots of the bank behind each gate, and the stage it clocks
  slots_t gate_slots [GATES];
  int     gate_stage [GATES];
  string  gate_name [GATES];

  initial begin
    for (int n = 0; n < SUMSQ_LATENCY; n++) begin
      gate_slots[SUMSQ_FIRST + n] = slots_of(SUMSQ_T);
      gate_stage[SUMSQ_FIRST + n] = n;
      gate_name[SUMSQ_FIRST + n] = $sformatf("u_norm sumsq_clk[%0d]", n);
    end

    for (int n = 0; n < ROOT_LATENCY; n++) begin
      gate_slots[ROOT_FIRST + n] = slots_of(ROOT_S_T) | slots_of(ROOT_A_T) | slots_of(ROOT_W_T);
      gate_stage[ROOT_FIRST + n] = n;
      gate_name[ROOT_FIRST + n] = $sformatf("u_norm root_clk[%0d]", n);
    end

    for (int n = 0; n < PHASE_LATENCY; n++) begin
      gate_slots[PHASE_FIRST + n] = slots_of(PHASE_T);
      gate_stage[PHASE_FIRST + n] = n;
      gate_name[PHASE_FIRST + n] = $sformatf("u_reflector phase_clk[%0d]", n);
    end

    for (int n = 0; n < VECTOR_LATENCY; n++) begin
      gate_slots[VECTOR_FIRST + n] = slots_of(VECTOR_T);
      gate_stage[VECTOR_FIRST + n] = n;
      gate_name[VECTOR_FIRST + n] = $sformatf("u_reflector vector_clk[%0d]", n);
    end

    // step 2 works on rows 1 to 3, so lane 0 has no part in it
    for (int lane = 0; lane < 4; lane++) begin
      automatic int first = LANE_FIRST + lane * LANE_GATES;
      automatic slots_t updates = slots_of(UPDATE1_T) | slots_of('{UPDATE3_T}) | (lane > 0 ? slots_of(UPDATE2_T) : '0);
      automatic slots_t dots = slots_of(DOT1_T) | slots_of('{DOT3_T}) | (lane > 0 ? slots_of(DOT2_T) : '0);

      for (int n = 0; n < LANE_LATENCY; n++) begin
        gate_slots[first + n] = updates | dots;
        gate_stage[first + n] = n;
        gate_name[first + n] = $sformatf("u_update g_lane[%0d] lane_clk[%0d]", lane, n);
      end

      for (int n = 0; n < LANE_LATENCY - 1; n++) begin
        gate_slots[first + LANE_LATENCY + n] = updates;
        gate_stage[first + LANE_LATENCY + n] = n;
        gate_name[first + LANE_LATENCY + n] = $sformatf("u_update g_lane[%0d] carry_clk[%0d]", lane, n);
      end
    end

    // the tree takes the lane results of a dot issue after the lane latency
    gate_slots[ALL_GATE] = slots_of(DOT1_T, LANE_LATENCY) | slots_of(DOT2_T, LANE_LATENCY);
    gate_stage[ALL_GATE] = 0;
    gate_name[ALL_GATE] = "u_update all_clk";
    gate_slots[PAIR_GATE] = slots_of('{DOT3_T}, LANE_LATENCY);
    gate_stage[PAIR_GATE] = 0;
    gate_name[PAIR_GATE] = "u_update pair_clk";
  end

  // phase of the interval counter
  int phase = 0;
  bit running = 1'b0;
  int settled = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      phase <= 0;
      running <= 1'b0;
      settled <= 0;
    end else if (running || first_word === 1'b1) begin
      phase <= (phase + 1) % GROUP_SLOT;
      running <= 1'b1;
      settled <= settled + 1;
    end
  end

  // rises of every gated clock
  int rises [GATES];

  for (genvar g = 0; g < GATES; g++) begin : g_count
    initial rises[g] = 0;

    always @(posedge gated_clk[g]) begin
      rises[g]++;
    end
  end

  // each edge against the expectation of the cycle before it
  int     seen [GATES];
  int     counted [GATES];
  int     expected [GATES];
  int     wrong [GATES];
  bit     expect_rise [GATES];
  bit     armed = 1'b0;
  longint cycles = 0;

  initial begin
    for (int g = 0; g < GATES; g++) begin
      seen[g] = 0;
      counted[g] = 0;
      expected[g] = 0;
      wrong[g] = 0;
      expect_rise[g] = 1'b0;
    end
  end

  always @(negedge clk) begin
    for (int g = 0; g < GATES; g++) begin
      automatic bit rose = rises[g] != seen[g];
      if (armed) begin
        counted[g] += rose;
        expected[g] += expect_rise[g];
        if (rose != expect_rise[g]) begin
          wrong[g]++;
          if (wrong[g] <= 3) begin
            $display("ERROR %s gate %s: %s at phase %0d", NAME, gate_name[g],
                     rose ? "rose, expected none" : "no rise, expected one", (phase + GROUP_SLOT - 1) % GROUP_SLOT);
          end
        end
      end
      seen[g] = rises[g];
    end

    armed = rst_n === 1'b1 && settled >= SETTLE_CYCLES;
    if (armed) begin
      cycles++;
    end
    for (int g = 0; g < GATES; g++) begin
      expect_rise[g] = gate_slots[g][(phase - gate_stage[g] + GROUP_SLOT) % GROUP_SLOT];
    end
  end

  function automatic int failures();
    int total = 0;
    foreach (wrong[g]) begin
      total += wrong[g];
    end
    return total;
  endfunction

  function automatic void report();
    for (int g = 0; g < GATES; g++) begin
      $display("%s %-34s %6d rises, %6d expected, %5.1f%% enabled, %0d edges wrong", NAME, gate_name[g],
               counted[g], expected[g], cycles > 0 ? 100.0 * counted[g] / cycles : 0.0, wrong[g]);
    end
  endfunction

endmodule

module engine_gating_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int GATES = 49;
  localparam int MIN_CYCLES = 10000;

  charoite_qrd_tb u_bench ();

  `define ENGINE(n) u_bench.dut.u_partition_``n``.u_engine
  `define GATED_CLOCKS(n) { \
    `ENGINE(n).u_update.g_engine[0].pair_clk, \
    `ENGINE(n).u_update.g_engine[0].all_clk, \
    `ENGINE(n).u_update.g_engine[0].g_lane[3].carry_clk, \
    `ENGINE(n).u_update.g_engine[0].g_lane[3].lane_clk, \
    `ENGINE(n).u_update.g_engine[0].g_lane[2].carry_clk, \
    `ENGINE(n).u_update.g_engine[0].g_lane[2].lane_clk, \
    `ENGINE(n).u_update.g_engine[0].g_lane[1].carry_clk, \
    `ENGINE(n).u_update.g_engine[0].g_lane[1].lane_clk, \
    `ENGINE(n).u_update.g_engine[0].g_lane[0].carry_clk, \
    `ENGINE(n).u_update.g_engine[0].g_lane[0].lane_clk, \
    `ENGINE(n).u_reflector.g_engine[0].vector_clk, \
    `ENGINE(n).u_reflector.g_engine[0].phase_clk, \
    `ENGINE(n).u_norm.g_engine[0].root_clk, \
    `ENGINE(n).u_norm.g_engine[0].sumsq_clk}

  engine_gating_check #(.NAME("u_partition_0"), .GATES(GATES)) u_check_0 (
    .clk (u_bench.clk), .rst_n (`ENGINE(0).rst_n), .first_word (`ENGINE(0).first_word), .gated_clk (`GATED_CLOCKS(0))
  );

  engine_gating_check #(.NAME("u_partition_1"), .GATES(GATES)) u_check_1 (
    .clk (u_bench.clk), .rst_n (`ENGINE(1).rst_n), .first_word (`ENGINE(1).first_word), .gated_clk (`GATED_CLOCKS(1))
  );

  engine_gating_check #(.NAME("u_partition_2"), .GATES(GATES)) u_check_2 (
    .clk (u_bench.clk), .rst_n (`ENGINE(2).rst_n), .first_word (`ENGINE(2).first_word), .gated_clk (`GATED_CLOCKS(2))
  );

  engine_gating_check #(.NAME("u_partition_3"), .GATES(GATES)) u_check_3 (
    .clk (u_bench.clk), .rst_n (`ENGINE(3).rst_n), .first_word (`ENGINE(3).first_word), .gated_clk (`GATED_CLOCKS(3))
  );

  // the testbench ends the run, and the verdict on the gates comes last
  final begin
    automatic int failures = u_check_0.failures() + u_check_1.failures() + u_check_2.failures() + u_check_3.failures();
    automatic longint cycles = u_check_0.cycles;

    u_check_0.report();
    $display("%0d gates a partition, %0d cycles checked, %0d edges wrong in all partitions", GATES, cycles, failures);
    if (failures == 0 && cycles >= MIN_CYCLES) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  end

endmodule
