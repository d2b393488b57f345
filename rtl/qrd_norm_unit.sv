module qrd_norm_unit
  import qrd_pkg::*;
  import qrd_schedule_pkg::*;
#(
  parameter int ENGINE_COUNT = ENGINES
) (
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic [GROUP_SLOT-1:0]    sumsq_select [ENGINE_COUNT],
  input  logic [GROUP_SLOT-1:0]    root_select [ENGINE_COUNT],

  input  logic [3:0][X_WIDTH-1:0]  x_re [ENGINE_COUNT],
  input  logic [3:0][X_WIDTH-1:0]  x_im [ENGINE_COUNT],
  input  logic [3:0]               row_mask [ENGINE_COUNT],
  input  logic [1:0]               lead_row [ENGINE_COUNT],
  output logic [S_WIDTH-1:0]       s [ENGINE_COUNT],
  output logic [S_WIDTH-1:0]       a [ENGINE_COUNT],

  input  logic [S_WIDTH-1:0]       root_in [ENGINE_COUNT],
  output logic                     root_zero [ENGINE_COUNT],
  output logic [Y_WIDTH-1:0]       root_y [ENGINE_COUNT],
  output logic [E_WIDTH-1:0]       root_e [ENGINE_COUNT],
  output logic [Q_WIDTH-1:0]       root_q [ENGINE_COUNT],
  output logic [Y_WIDTH-1:0]       root_ys [ENGINE_COUNT]
);

  // issue slots, and the phase one cycle before each
  function automatic logic [GROUP_SLOT-1:0] sumsq_slots();
    logic [GROUP_SLOT-1:0] slots = '0;
    for (int k = 0; k < 4; k++) begin
      slots[slot_phase(SUMSQ_T[k])] = 1'b1;
    end
    return slots;
  endfunction

  function automatic logic [GROUP_SLOT-1:0] root_slots();
    logic [GROUP_SLOT-1:0] slots = '0;
    for (int k = 0; k < 4; k++) begin
      slots[slot_phase(ROOT_S_T[k])] = 1'b1;
      slots[slot_phase(ROOT_A_T[k])] = 1'b1;
      slots[slot_phase(ROOT_W_T[k])] = 1'b1;
    end
    return slots;
  endfunction

  function automatic logic [GROUP_SLOT-1:0] ahead(logic [GROUP_SLOT-1:0] slots);
    return {slots[0], slots[GROUP_SLOT-1:1]};
  endfunction

  localparam logic [GROUP_SLOT-1:0] SUMSQ_AHEAD = ahead(sumsq_slots());
  localparam logic [GROUP_SLOT-1:0] ROOT_AHEAD = ahead(root_slots());

  for (genvar e = 0; e < ENGINE_COUNT; e++) begin : g_engine
    logic [SUMSQ_LATENCY-1:0] sumsq_load;
    logic [SUMSQ_LATENCY-1:0] sumsq_clk;
    logic [ROOT_LATENCY-1:0]  root_load;
    logic [ROOT_LATENCY-1:0]  root_clk;

    // bit n opens the clock of stage n in the cycles that load an issue
    always_ff @(posedge clk) begin
      sumsq_load <= {sumsq_load[SUMSQ_LATENCY-2:0], |(sumsq_select[e] & SUMSQ_AHEAD)};
      root_load <= {root_load[ROOT_LATENCY-2:0], |(root_select[e] & ROOT_AHEAD)};
    end

    for (genvar n = 0; n < SUMSQ_LATENCY; n++) begin : g_sumsq_gate
      qrd_clock_gate u_gate (
        .clk         (clk),
        .enable      (sumsq_load[n]),
        .test_enable (test_enable),
        .gated_clk   (sumsq_clk[n])
      );
    end

    for (genvar n = 0; n < ROOT_LATENCY; n++) begin : g_root_gate
      qrd_clock_gate u_gate (
        .clk         (clk),
        .enable      (root_load[n]),
        .test_enable (test_enable),
        .gated_clk   (root_clk[n])
      );
    end

    qrd_sumsq #(.STAGE_CLOCKS(1'b1)) u_sumsq (
      .clk       (clk),
      .stage_clk (sumsq_clk),
      .x_re      (x_re[e]),
      .x_im      (x_im[e]),
      .row_mask  (row_mask[e]),
      .lead_row  (lead_row[e]),
      .s         (s[e]),
      .a         (a[e])
    );

    qrd_root #(.STAGE_CLOCKS(1'b1)) u_root (
      .clk       (clk),
      .stage_clk (root_clk),
      .s         (root_in[e]),
      .zero      (root_zero[e]),
      .y         (root_y[e]),
      .e         (root_e[e]),
      .q         (root_q[e]),
      .ys        (root_ys[e])
    );
  end

endmodule
