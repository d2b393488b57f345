module qrd_reflector_unit
  import qrd_pkg::*;
  import qrd_schedule_pkg::*;
#(
  parameter int ENGINE_COUNT = ENGINES
) (
  input  logic                      clk,
  input  logic                      test_enable,
  input  logic [GROUP_SLOT-1:0]     phase_select [ENGINE_COUNT],
  input  logic [GROUP_SLOT-1:0]     vector_select [ENGINE_COUNT],

  input  logic [X_WIDTH-1:0]        x_re [ENGINE_COUNT],
  input  logic [X_WIDTH-1:0]        x_im [ENGINE_COUNT],
  input  logic [S_WIDTH-1:0]        s [ENGINE_COUNT],
  input  logic [S_WIDTH-1:0]        a [ENGINE_COUNT],
  input  logic [Q_WIDTH-1:0]        s_q [ENGINE_COUNT],
  input  logic                      a_zero [ENGINE_COUNT],
  input  logic [Y_WIDTH-1:0]        a_y [ENGINE_COUNT],
  input  logic [E_WIDTH-1:0]        a_e [ENGINE_COUNT],
  input  logic [Q_WIDTH-1:0]        a_q [ENGINE_COUNT],
  output logic [X_WIDTH-1:0]        alpha_re [ENGINE_COUNT],
  output logic [X_WIDTH-1:0]        alpha_im [ENGINE_COUNT],
  output logic [PG_WIDTH-1:0]       pg_re [ENGINE_COUNT],
  output logic [PG_WIDTH-1:0]       pg_im [ENGINE_COUNT],
  output logic [S_WIDTH-1:0]        w [ENGINE_COUNT],

  input  logic [3:0][PG_WIDTH-1:0]  z_re [ENGINE_COUNT],
  input  logic [3:0][PG_WIDTH-1:0]  z_im [ENGINE_COUNT],
  input  logic [3:0]                w_zero [ENGINE_COUNT],
  input  logic [3:0][Y_WIDTH-1:0]   w_ys [ENGINE_COUNT],
  input  logic [3:0][E_WIDTH-1:0]   w_e [ENGINE_COUNT],
  output logic [3:0][U_WIDTH-1:0]   u_re [ENGINE_COUNT],
  output logic [3:0][U_WIDTH-1:0]   u_im [ENGINE_COUNT]
);

  // issue slots, and the phase one cycle before each
  function automatic logic [GROUP_SLOT-1:0] phase_slots();
    logic [GROUP_SLOT-1:0] slots = '0;
    for (int k = 0; k < 4; k++) begin
      slots[slot_phase(PHASE_T[k])] = 1'b1;
    end
    return slots;
  endfunction

  function automatic logic [GROUP_SLOT-1:0] vector_slots();
    logic [GROUP_SLOT-1:0] slots = '0;
    for (int v = 0; v < 3; v++) begin
      slots[slot_phase(VECTOR_T[v])] = 1'b1;
    end
    return slots;
  endfunction

  function automatic logic [GROUP_SLOT-1:0] ahead(logic [GROUP_SLOT-1:0] slots);
    return {slots[0], slots[GROUP_SLOT-1:1]};
  endfunction

  localparam logic [GROUP_SLOT-1:0] PHASE_AHEAD = ahead(phase_slots());
  localparam logic [GROUP_SLOT-1:0] VECTOR_AHEAD = ahead(vector_slots());

  for (genvar e = 0; e < ENGINE_COUNT; e++) begin : g_engine
    logic [P_WIDTH-1:0]        unused_phase_re;
    logic [P_WIDTH-1:0]        unused_phase_im;
    logic [PHASE_LATENCY-1:0]  phase_load;
    logic [PHASE_LATENCY-1:0]  phase_clk;
    logic [VECTOR_LATENCY-1:0] vector_load;
    logic [VECTOR_LATENCY-1:0] vector_clk;

    // bit n opens the clock of stage n in the cycles that load an issue
    always_ff @(posedge clk) begin
      phase_load <= {phase_load[PHASE_LATENCY-2:0], |(phase_select[e] & PHASE_AHEAD)};
      vector_load <= {vector_load[VECTOR_LATENCY-2:0], |(vector_select[e] & VECTOR_AHEAD)};
    end

    for (genvar n = 0; n < PHASE_LATENCY; n++) begin : g_phase_gate
      qrd_clock_gate u_gate (
        .clk         (clk),
        .enable      (phase_load[n]),
        .test_enable (test_enable),
        .gated_clk   (phase_clk[n])
      );
    end

    for (genvar n = 0; n < VECTOR_LATENCY; n++) begin : g_vector_gate
      qrd_clock_gate u_gate (
        .clk         (clk),
        .enable      (vector_load[n]),
        .test_enable (test_enable),
        .gated_clk   (vector_clk[n])
      );
    end

    qrd_phase #(.STAGE_CLOCKS(1'b1)) u_phase (
      .clk       (clk),
      .stage_clk (phase_clk),
      .x_re      (x_re[e]),
      .x_im      (x_im[e]),
      .s         (s[e]),
      .a         (a[e]),
      .s_q       (s_q[e]),
      .a_zero    (a_zero[e]),
      .a_y       (a_y[e]),
      .a_e       (a_e[e]),
      .a_q       (a_q[e]),
      .phase_re  (unused_phase_re),
      .phase_im  (unused_phase_im),
      .alpha_re  (alpha_re[e]),
      .alpha_im  (alpha_im[e]),
      .pg_re     (pg_re[e]),
      .pg_im     (pg_im[e]),
      .w         (w[e])
    );

    qrd_vector #(.STAGE_CLOCKS(1'b1)) u_vector (
      .clk       (clk),
      .stage_clk (vector_clk),
      .z_re      (z_re[e]),
      .z_im      (z_im[e]),
      .w_zero    (w_zero[e]),
      .w_ys      (w_ys[e]),
      .w_e       (w_e[e]),
      .u_re      (u_re[e]),
      .u_im      (u_im[e])
    );
  end

endmodule
