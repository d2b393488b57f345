module qrd_update_array
  import qrd_pkg::*;
  import qrd_schedule_pkg::*;
#(
  parameter int ENGINE_COUNT = ENGINES
) (
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic [GROUP_SLOT-1:0]    lane_select [ENGINE_COUNT][4],
  input  logic [GROUP_SLOT-1:0]    tree_select [ENGINE_COUNT],

  input  logic                     update [ENGINE_COUNT],
  input  logic [3:0][U_WIDTH-1:0]  u_re [ENGINE_COUNT],
  input  logic [3:0][U_WIDTH-1:0]  u_im [ENGINE_COUNT],
  input  logic [3:0][D_WIDTH-1:0]  b_re [ENGINE_COUNT],
  input  logic [3:0][D_WIDTH-1:0]  b_im [ENGINE_COUNT],
  input  logic [3:0][X_WIDTH-1:0]  y_re [ENGINE_COUNT],
  input  logic [3:0][X_WIDTH-1:0]  y_im [ENGINE_COUNT],
  output logic [3:0][L_WIDTH-1:0]  result_re [ENGINE_COUNT],
  output logic [3:0][L_WIDTH-1:0]  result_im [ENGINE_COUNT],

  input  logic [3:0]               row_mask [ENGINE_COUNT],
  output logic [D_WIDTH-1:0]       d_all_re [ENGINE_COUNT],
  output logic [D_WIDTH-1:0]       d_all_im [ENGINE_COUNT],
  output logic [D_WIDTH-1:0]       d_low_re [ENGINE_COUNT],
  output logic [D_WIDTH-1:0]       d_low_im [ENGINE_COUNT],
  output logic [D_WIDTH-1:0]       d_high_re [ENGINE_COUNT],
  output logic [D_WIDTH-1:0]       d_high_im [ENGINE_COUNT]
);

  // issue slots of a lane. Step 2 leaves out row 0, so lane 0 has no part in it.
  function automatic logic [GROUP_SLOT-1:0] lane_slots(int lane, bit updates_only);
    logic [GROUP_SLOT-1:0] slots = '0;
    for (int j = 0; j < 3; j++) begin
      slots[slot_phase(UPDATE1_T[j])] = 1'b1;
      if (!updates_only) begin
        slots[slot_phase(DOT1_T[j])] = 1'b1;
      end
    end
    for (int j = 0; j < 2; j++) begin
      if (lane > 0) begin
        slots[slot_phase(UPDATE2_T[j])] = 1'b1;
      end
      if (lane > 0 && !updates_only) begin
        slots[slot_phase(DOT2_T[j])] = 1'b1;
      end
    end
    slots[slot_phase(UPDATE3_T)] = 1'b1;
    if (!updates_only) begin
      slots[slot_phase(DOT3_T)] = 1'b1;
    end
    return slots;
  endfunction

  // tree loads: the full sum after the dots of steps 1 and 2, the pair sums after the packed dot
  function automatic logic [GROUP_SLOT-1:0] tree_slots(bit pairs);
    logic [GROUP_SLOT-1:0] slots = '0;
    if (pairs) begin
      slots[slot_phase(DOT3_T + LANE_LATENCY)] = 1'b1;
    end else begin
      for (int j = 0; j < 3; j++) begin
        slots[slot_phase(DOT1_T[j] + LANE_LATENCY)] = 1'b1;
      end
      for (int j = 0; j < 2; j++) begin
        slots[slot_phase(DOT2_T[j] + LANE_LATENCY)] = 1'b1;
      end
    end
    return slots;
  endfunction

  function automatic logic [GROUP_SLOT-1:0] ahead(logic [GROUP_SLOT-1:0] slots);
    return {slots[0], slots[GROUP_SLOT-1:1]};
  endfunction

  localparam logic [GROUP_SLOT-1:0] ALL_AHEAD = ahead(tree_slots(1'b0));
  localparam logic [GROUP_SLOT-1:0] PAIR_AHEAD = ahead(tree_slots(1'b1));

  // four lanes and one adder tree an engine, lane i on row i
  for (genvar e = 0; e < ENGINE_COUNT; e++) begin : g_engine
    for (genvar i = 0; i < 4; i++) begin : g_lane
      localparam logic [GROUP_SLOT-1:0] LANE_AHEAD = ahead(lane_slots(i, 1'b0));
      localparam logic [GROUP_SLOT-1:0] CARRY_AHEAD = ahead(lane_slots(i, 1'b1));

      logic [LANE_LATENCY-1:0] lane_load;
      logic [LANE_LATENCY-1:0] lane_clk;
      logic [LANE_LATENCY-2:0] carry_load;
      logic [LANE_LATENCY-2:0] carry_clk;

      // bit n opens the clock of stage n in the cycles that load an issue, of any kind or an update
      always_ff @(posedge clk) begin
        lane_load <= {lane_load[LANE_LATENCY-2:0], |(lane_select[e][i] & LANE_AHEAD)};
        carry_load <= {carry_load[LANE_LATENCY-3:0], |(lane_select[e][i] & CARRY_AHEAD)};
      end

      for (genvar n = 0; n < LANE_LATENCY; n++) begin : g_lane_gate
        qrd_clock_gate u_gate (
          .clk         (clk),
          .enable      (lane_load[n]),
          .test_enable (test_enable),
          .gated_clk   (lane_clk[n])
        );
      end

      for (genvar n = 0; n < LANE_LATENCY - 1; n++) begin : g_carry_gate
        qrd_clock_gate u_gate (
          .clk         (clk),
          .enable      (carry_load[n]),
          .test_enable (test_enable),
          .gated_clk   (carry_clk[n])
        );
      end

      qrd_lane #(.STAGE_CLOCKS(1'b1)) u_lane (
        .clk       (clk),
        .stage_clk (lane_clk),
        .carry_clk (carry_clk),
        .update    (update[e]),
        .u_re      (u_re[e][i]),
        .u_im      (u_im[e][i]),
        .b_re      (b_re[e][i]),
        .b_im      (b_im[e][i]),
        .y_re      (y_re[e][i]),
        .y_im      (y_im[e][i]),
        .result_re (result_re[e][i]),
        .result_im (result_im[e][i])
      );
    end

    logic all_load;
    logic pair_load;
    logic all_clk;
    logic pair_clk;

    always_ff @(posedge clk) begin
      all_load <= |(tree_select[e] & ALL_AHEAD);
      pair_load <= |(tree_select[e] & PAIR_AHEAD);
    end

    qrd_clock_gate u_all_gate (
      .clk         (clk),
      .enable      (all_load),
      .test_enable (test_enable),
      .gated_clk   (all_clk)
    );

    qrd_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (pair_load),
      .test_enable (test_enable),
      .gated_clk   (pair_clk)
    );

    qrd_dot_tree #(.STAGE_CLOCKS(1'b1)) u_tree (
      .clk       (clk),
      .all_clk   (all_clk),
      .pair_clk  (pair_clk),
      .l_re      (result_re[e]),
      .l_im      (result_im[e]),
      .row_mask  (row_mask[e]),
      .d_all_re  (d_all_re[e]),
      .d_all_im  (d_all_im[e]),
      .d_low_re  (d_low_re[e]),
      .d_low_im  (d_low_im[e]),
      .d_high_re (d_high_re[e]),
      .d_high_im (d_high_im[e])
    );
  end

endmodule
