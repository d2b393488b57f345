module qrd_working_store
  import qrd_pkg::*;
  import qrd_schedule_pkg::*;
#(
  parameter int COLUMN_TAPS = 1,
  parameter int EXPONENT_TAPS = 1
) (
  input  logic                           clk,
  input  logic                           test_enable,
  input  logic [GROUP_SLOT-1:0]          unit_phase [PHASE_COPIES],

  input  logic [127:0]                   column_taps [4][COLUMN_TAPS],
  input  logic [5:0]                     exponent_taps [EXPONENT_TAPS],

  output logic [3:0][X_WIDTH-1:0]        sumsq_x_re,
  output logic [3:0][X_WIDTH-1:0]        sumsq_x_im,
  output logic [3:0]                     sumsq_mask,
  output logic [1:0]                     sumsq_lead,
  input  logic [S_WIDTH-1:0]             sumsq_s,
  input  logic [S_WIDTH-1:0]             sumsq_a,

  output logic [S_WIDTH-1:0]             root_s,
  input  logic                           root_zero,
  input  logic [Y_WIDTH-1:0]             root_y,
  input  logic [E_WIDTH-1:0]             root_e,
  input  logic [Q_WIDTH-1:0]             root_q,
  input  logic [Y_WIDTH-1:0]             root_ys,

  output logic [X_WIDTH-1:0]             phase_x_re,
  output logic [X_WIDTH-1:0]             phase_x_im,
  output logic [S_WIDTH-1:0]             phase_s,
  output logic [S_WIDTH-1:0]             phase_a,
  output logic [Q_WIDTH-1:0]             phase_s_q,
  output logic                           phase_a_zero,
  output logic [Y_WIDTH-1:0]             phase_a_y,
  output logic [E_WIDTH-1:0]             phase_a_e,
  output logic [Q_WIDTH-1:0]             phase_a_q,
  input  logic [X_WIDTH-1:0]             phase_alpha_re,
  input  logic [X_WIDTH-1:0]             phase_alpha_im,
  input  logic [PG_WIDTH-1:0]            phase_pg_re,
  input  logic [PG_WIDTH-1:0]            phase_pg_im,
  input  logic [S_WIDTH-1:0]             phase_w,

  output logic [3:0][PG_WIDTH-1:0]       vector_z_re,
  output logic [3:0][PG_WIDTH-1:0]       vector_z_im,
  output logic [3:0]                     vector_w_zero,
  output logic [3:0][Y_WIDTH-1:0]        vector_w_ys,
  output logic [3:0][E_WIDTH-1:0]        vector_w_e,
  input  logic [3:0][U_WIDTH-1:0]        vector_u_re,
  input  logic [3:0][U_WIDTH-1:0]        vector_u_im,

  output logic                           lane_update,
  output logic [3:0][U_WIDTH-1:0]        lane_u_re,
  output logic [3:0][U_WIDTH-1:0]        lane_u_im,
  output logic [3:0][D_WIDTH-1:0]        lane_b_re,
  output logic [3:0][D_WIDTH-1:0]        lane_b_im,
  output logic [3:0][X_WIDTH-1:0]        lane_y_re,
  output logic [3:0][X_WIDTH-1:0]        lane_y_im,
  input  logic [3:0][L_WIDTH-1:0]        lane_result_re,
  input  logic [3:0][L_WIDTH-1:0]        lane_result_im,
  output logic [3:0]                     tree_mask,
  input  logic [D_WIDTH-1:0]             tree_all_re,
  input  logic [D_WIDTH-1:0]             tree_all_im,
  input  logic [D_WIDTH-1:0]             tree_low_re,
  input  logic [D_WIDTH-1:0]             tree_low_im,
  input  logic [D_WIDTH-1:0]             tree_high_re,
  input  logic [D_WIDTH-1:0]             tree_high_im,

  input  logic [3:0]                     word_select,
  input  logic [3:0]                     word_high,
  output logic [127:0]                   word_data [4]
);

  localparam int XC = 2 * X_WIDTH;
  localparam int UC = 2 * U_WIDTH;
  localparam int DC = 2 * D_WIDTH;
  localparam int PGC = 2 * PG_WIDTH;
  localparam int RS_WIDTH = Q_WIDTH;
  localparam int RA_WIDTH = 1 + Y_WIDTH + E_WIDTH + Q_WIDTH;
  localparam int RW_WIDTH = 1 + Y_WIDTH + E_WIDTH;

  // output encodings
  function automatic logic [15:0] encode_r_part(logic [X_WIDTH-1:0] value);
    logic signed [X_WIDTH:0] rounded;
    rounded = ($signed({value[X_WIDTH-1], value}) + 8) >>> 4;
    if (rounded > 32767) begin
      return 16'h7fff;
    end
    if (rounded < -32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  function automatic logic [31:0] encode_r(logic [XC-1:0] entry);
    return {encode_r_part(entry[XC-1:X_WIDTH]), encode_r_part(entry[X_WIDTH-1:0])};
  endfunction

  function automatic logic [15:0] encode_u_part(logic [U_WIDTH-1:0] value);
    logic signed [U_WIDTH:0] rounded;
    rounded = ($signed({value[U_WIDTH-1], value}) + 2) >>> 2;
    if (rounded > 32767) begin
      return 16'h7fff;
    end
    if (rounded < -32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  function automatic logic [31:0] encode_u(logic [UC-1:0] entry);
    return {encode_u_part(entry[UC-1:U_WIDTH]), encode_u_part(entry[U_WIDTH-1:0])};
  endfunction

  function automatic logic [31:0] encode_scale(logic zero, logic [Y_WIDTH-1:0] y, logic [E_WIDTH-1:0] e);
    logic [Y_WIDTH-1:0] rounded;
    rounded = Y_WIDTH'((Y_WIDTH + 1)'(y) + 1'b1 >> 1);
    if (zero) begin
      return '0;
    end
    return {{(16 - E_WIDTH){e[E_WIDTH-1]}}, e, rounded[16] ? 16'hffff : rounded[15:0]};
  endfunction

  // raw input entry to X
  function automatic logic [XC-1:0] widen(logic [31:0] entry);
    return {{2{entry[31]}}, entry[31:16], 2'b00, {2{entry[15]}}, entry[15:0], 2'b00};
  endfunction

  function automatic logic [PGC-1:0] widen_pg(logic [XC-1:0] entry);
    return {{(PG_WIDTH - X_WIDTH){entry[XC-1]}}, entry[XC-1:X_WIDTH],
            {(PG_WIDTH - X_WIDTH){entry[X_WIDTH-1]}}, entry[X_WIDTH-1:0]};
  endfunction

  function automatic logic [DC-1:0] widen_d(logic [XC-1:0] entry);
    return {{(D_WIDTH - X_WIDTH){entry[XC-1]}}, entry[XC-1:X_WIDTH],
            {(D_WIDTH - X_WIDTH){entry[X_WIDTH-1]}}, entry[X_WIDTH-1:0]};
  endfunction

  // phase copies by consumer
  logic [GROUP_SLOT-1:0] field_select;
  logic [GROUP_SLOT-1:0] sumsq_select;
  logic [GROUP_SLOT-1:0] root_select;
  logic [GROUP_SLOT-1:0] phase_select;
  logic [GROUP_SLOT-1:0] vector_select;
  logic [GROUP_SLOT-1:0] tree_select;

  assign field_select = unit_phase[COPY_FIELDS];
  assign sumsq_select = unit_phase[COPY_SUMSQ];
  assign root_select = unit_phase[COPY_ROOT];
  assign phase_select = unit_phase[COPY_PHASE];
  assign vector_select = unit_phase[COPY_VECTOR];
  assign tree_select = unit_phase[COPY_TREE];

  // unit results as entries
  logic [3:0][XC-1:0] lane_x;
  logic [3:0][UC-1:0] vector_u;
  logic [RA_WIDTH-1:0] root_word;

  for (genvar i = 0; i < 4; i++) begin : g_result
    assign lane_x[i] = {lane_result_im[i][X_WIDTH-1:0], lane_result_re[i][X_WIDTH-1:0]};
    assign vector_u[i] = {vector_u_im[i], vector_u_re[i]};
  end

  assign root_word = {root_zero, root_y, root_e, root_q};

  // per-step norm and reflector values
  for (genvar k = 0; k < 4; k++) begin : g_step
    localparam int SUMSQ_WRITE = SUMSQ_T[k] + SUMSQ_LATENCY;
    localparam int RS_WRITE = ROOT_S_T[k] + ROOT_LATENCY;
    localparam int RA_WRITE = ROOT_A_T[k] + ROOT_LATENCY;
    localparam int RW_WRITE = ROOT_W_T[k] + ROOT_LATENCY;
    localparam int PHASE_WRITE = PHASE_T[k] + PHASE_LATENCY;

    logic [S_WIDTH-1:0]  s_taps [S_DEPTH[k]+1];
    logic [S_WIDTH-1:0]  a_taps [A_DEPTH[k]+1];
    logic [RS_WIDTH-1:0] rs_taps [RS_DEPTH[k]+1];
    logic [RA_WIDTH-1:0] ra_taps [RA_DEPTH[k]+1];
    logic [RW_WIDTH-1:0] rw_taps [RW_DEPTH[k]+1];
    logic [31:0]         sigma_taps [SIGMA_DEPTH[k]+1];
    logic [PGC-1:0]      pg_taps [PG_DEPTH[k]+1];
    logic [S_WIDTH-1:0]  w_taps [W_DEPTH[k]+1];
    logic [31:0]         alpha_taps [ALPHA_DEPTH[k]+1];

    qrd_context_field #(.WIDTH(S_WIDTH), .DEPTH(S_DEPTH[k])) u_s (
      .clk (clk), .test_enable (test_enable), .load (field_select[slot_phase(SUMSQ_WRITE)]),
      .data (sumsq_s), .taps (s_taps)
    );

    qrd_context_field #(.WIDTH(S_WIDTH), .DEPTH(A_DEPTH[k])) u_a (
      .clk (clk), .test_enable (test_enable), .load (field_select[slot_phase(SUMSQ_WRITE)]),
      .data (sumsq_a), .taps (a_taps)
    );

    qrd_context_field #(.WIDTH(RS_WIDTH), .DEPTH(RS_DEPTH[k])) u_rs (
      .clk (clk), .test_enable (test_enable), .load (field_select[slot_phase(RS_WRITE)]),
      .data (root_q), .taps (rs_taps)
    );

    qrd_context_field #(.WIDTH(RA_WIDTH), .DEPTH(RA_DEPTH[k])) u_ra (
      .clk (clk), .test_enable (test_enable), .load (field_select[slot_phase(RA_WRITE)]),
      .data (root_word), .taps (ra_taps)
    );

    qrd_context_field #(.WIDTH(RW_WIDTH), .DEPTH(RW_DEPTH[k])) u_rw (
      .clk (clk), .test_enable (test_enable), .load (field_select[slot_phase(RW_WRITE)]),
      .data ({root_zero, root_ys, root_e}), .taps (rw_taps)
    );

    qrd_context_field #(.WIDTH(32), .DEPTH(SIGMA_DEPTH[k])) u_sigma (
      .clk (clk), .test_enable (test_enable), .load (field_select[slot_phase(RW_WRITE)]),
      .data (encode_scale(root_zero, root_ys, root_e)), .taps (sigma_taps)
    );

    qrd_context_field #(.WIDTH(PGC), .DEPTH(PG_DEPTH[k])) u_pg (
      .clk (clk), .test_enable (test_enable), .load (field_select[slot_phase(PHASE_WRITE)]),
      .data ({phase_pg_im, phase_pg_re}), .taps (pg_taps)
    );

    qrd_context_field #(.WIDTH(S_WIDTH), .DEPTH(W_DEPTH[k])) u_w (
      .clk (clk), .test_enable (test_enable), .load (field_select[slot_phase(PHASE_WRITE)]),
      .data (phase_w), .taps (w_taps)
    );

    qrd_context_field #(.WIDTH(32), .DEPTH(ALPHA_DEPTH[k])) u_alpha (
      .clk (clk), .test_enable (test_enable), .load (field_select[slot_phase(PHASE_WRITE)]),
      .data (encode_r({phase_alpha_im, phase_alpha_re})), .taps (alpha_taps)
    );
  end

  // reflectors, rows 1-3 only for step 2
  for (genvar v = 0; v < 3; v++) begin : g_reflector
    localparam int FIRST = v == 1 ? 1 : 0;
    localparam int ROWS = 4 - FIRST;
    localparam int WRITE = VECTOR_T[v] + VECTOR_LATENCY;

    logic [ROWS-1:0][UC-1:0] u_data;
    logic [ROWS-1:0][31:0]   slot_data;
    logic [ROWS*UC-1:0]      u_taps [U_DEPTH[v]+1];
    logic [ROWS*32-1:0]      slot_taps [U_SLOT_DEPTH[v]+1];

    for (genvar i = 0; i < ROWS; i++) begin : g_row
      assign u_data[i] = vector_u[FIRST+i];
      assign slot_data[i] = encode_u(vector_u[FIRST+i]);
    end

    qrd_context_field #(.WIDTH(ROWS * UC), .DEPTH(U_DEPTH[v])) u_u (
      .clk (clk), .test_enable (test_enable), .load (field_select[slot_phase(WRITE)]),
      .data (u_data), .taps (u_taps)
    );

    qrd_context_field #(.WIDTH(ROWS * 32), .DEPTH(U_SLOT_DEPTH[v])) u_slot (
      .clk (clk), .test_enable (test_enable), .load (field_select[slot_phase(WRITE)]),
      .data (slot_data), .taps (slot_taps)
    );
  end

  // step 1 products: rows 1-3 of the updated columns, row 0 as R
  for (genvar j = 1; j < 4; j++) begin : g_step1
    localparam int D_WRITE = DOT1_T[j-1] + LANE_LATENCY + TREE_LATENCY;
    localparam int C_WRITE = UPDATE1_T[j-1] + LANE_LATENCY;

    logic [DC-1:0]     d_taps [D1_DEPTH[j-1]+1];
    logic [3*XC-1:0]   col_taps [COL_S1_DEPTH[j-1]+1];
    logic [31:0]       r_taps [R0_DEPTH[j-1]+1];

    qrd_context_field #(.WIDTH(DC), .DEPTH(D1_DEPTH[j-1])) u_d (
      .clk (clk), .test_enable (test_enable), .load (field_select[slot_phase(D_WRITE)]),
      .data ({tree_all_im, tree_all_re}), .taps (d_taps)
    );

    qrd_context_field #(.WIDTH(3 * XC), .DEPTH(COL_S1_DEPTH[j-1])) u_col (
      .clk (clk), .test_enable (test_enable), .load (field_select[slot_phase(C_WRITE)]),
      .data (lane_x[3:1]), .taps (col_taps)
    );

    qrd_context_field #(.WIDTH(32), .DEPTH(R0_DEPTH[j-1])) u_r (
      .clk (clk), .test_enable (test_enable), .load (field_select[slot_phase(C_WRITE)]),
      .data (encode_r(lane_x[0])), .taps (r_taps)
    );
  end

  // step 2 products: rows 2-3 of the updated columns, row 1 as R
  for (genvar j = 2; j < 4; j++) begin : g_step2
    localparam int D_WRITE = DOT2_T[j-2] + LANE_LATENCY + TREE_LATENCY;
    localparam int C_WRITE = UPDATE2_T[j-2] + LANE_LATENCY;

    logic [DC-1:0]     d_taps [D2_DEPTH[j-2]+1];
    logic [2*XC-1:0]   col_taps [COL_S2_DEPTH[j-2]+1];
    logic [31:0]       r_taps [R1_DEPTH[j-2]+1];

    qrd_context_field #(.WIDTH(DC), .DEPTH(D2_DEPTH[j-2])) u_d (
      .clk (clk), .test_enable (test_enable), .load (field_select[slot_phase(D_WRITE)]),
      .data ({tree_all_im, tree_all_re}), .taps (d_taps)
    );

    qrd_context_field #(.WIDTH(2 * XC), .DEPTH(COL_S2_DEPTH[j-2])) u_col (
      .clk (clk), .test_enable (test_enable), .load (field_select[slot_phase(C_WRITE)]),
      .data (lane_x[3:2]), .taps (col_taps)
    );

    qrd_context_field #(.WIDTH(32), .DEPTH(R1_DEPTH[j-2])) u_r (
      .clk (clk), .test_enable (test_enable), .load (field_select[slot_phase(C_WRITE)]),
      .data (encode_r(lane_x[1])), .taps (r_taps)
    );
  end

  // packed steps 3a and 3b
  localparam int D3_WRITE = DOT3_T + LANE_LATENCY + TREE_LATENCY;
  localparam int R3_WRITE = UPDATE3_T + LANE_LATENCY;

  logic [2*DC-1:0]   d3_taps [D3_DEPTH+1];
  logic [3:0][31:0]  r3_data;
  logic [4*32-1:0]   r3_taps [R3_DEPTH+1];

  for (genvar i = 0; i < 4; i++) begin : g_r3
    assign r3_data[i] = encode_r(lane_x[i]);
  end

  qrd_context_field #(.WIDTH(2 * DC), .DEPTH(D3_DEPTH)) u_d3 (
    .clk (clk), .test_enable (test_enable), .load (field_select[slot_phase(D3_WRITE)]),
    .data ({tree_high_im, tree_high_re, tree_low_im, tree_low_re}), .taps (d3_taps)
  );

  qrd_context_field #(.WIDTH(4 * 32), .DEPTH(R3_DEPTH)) u_r3 (
    .clk (clk), .test_enable (test_enable), .load (field_select[slot_phase(R3_WRITE)]),
    .data (r3_data), .taps (r3_taps)
  );

  // sums of squares operands
  logic [3:0][XC-1:0] sumsq_pick [4];

  for (genvar r = 0; r < 4; r++) begin : g_sumsq_row
    assign sumsq_pick[0][r] = sumsq_select[slot_phase(SUMSQ_T[0])]
        ? widen(column_taps[0][tap(SUMSQ_T[0], -1)][32*r +: 32]) : '0;
  end

  assign sumsq_pick[1][0] = '0;
  for (genvar r = 1; r < 4; r++) begin : g_sumsq_step2
    assign sumsq_pick[1][r] = sumsq_select[slot_phase(SUMSQ_T[1])]
        ? g_step1[1].col_taps[tap(SUMSQ_T[1], UPDATE1_T[0] + LANE_LATENCY)][XC*(r-1) +: XC] : '0;
  end

  for (genvar k = 2; k < 4; k++) begin : g_sumsq_step3
    assign sumsq_pick[k][1:0] = '0;
    for (genvar r = 2; r < 4; r++) begin : g_row
      assign sumsq_pick[k][r] = sumsq_select[slot_phase(SUMSQ_T[k])]
          ? g_step2[k].col_taps[tap(SUMSQ_T[k], UPDATE2_T[k-2] + LANE_LATENCY)][XC*(r-2) +: XC] : '0;
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      {sumsq_x_im[r], sumsq_x_re[r]} = sumsq_pick[0][r] | sumsq_pick[1][r] | sumsq_pick[2][r] | sumsq_pick[3][r];
    end
  end

  logic sumsq_step2;
  logic sumsq_step3;

  assign sumsq_step2 = sumsq_select[slot_phase(SUMSQ_T[1])];
  assign sumsq_step3 = sumsq_select[slot_phase(SUMSQ_T[2])] || sumsq_select[slot_phase(SUMSQ_T[3])];
  assign sumsq_mask = {2'b11, !sumsq_step3, !sumsq_step3 && !sumsq_step2};
  assign sumsq_lead = {sumsq_step3, sumsq_step2};

  // root operand
  logic [S_WIDTH-1:0] root_pick [12];

  for (genvar k = 0; k < 4; k++) begin : g_root_pick
    assign root_pick[3*k] = root_select[slot_phase(ROOT_S_T[k])]
        ? g_step[k].s_taps[tap(ROOT_S_T[k], SUMSQ_T[k] + SUMSQ_LATENCY)] : '0;
    assign root_pick[3*k+1] = root_select[slot_phase(ROOT_A_T[k])]
        ? g_step[k].a_taps[tap(ROOT_A_T[k], SUMSQ_T[k] + SUMSQ_LATENCY)] : '0;
    assign root_pick[3*k+2] = root_select[slot_phase(ROOT_W_T[k])]
        ? g_step[k].w_taps[tap(ROOT_W_T[k], PHASE_T[k] + PHASE_LATENCY)] : '0;
  end

  always_comb begin
    root_s = '0;
    for (int n = 0; n < 12; n++) begin
      root_s = root_s | root_pick[n];
    end
  end

  // phase operands
  logic [XC-1:0]       phase_lead_pick [4];
  logic [S_WIDTH-1:0]  phase_sum_pick [4];
  logic [S_WIDTH-1:0]  phase_lead_sum_pick [4];
  logic [RS_WIDTH-1:0] phase_s_pick [4];
  logic [RA_WIDTH-1:0] phase_a_pick [4];

  assign phase_lead_pick[0] = phase_select[slot_phase(PHASE_T[0])]
      ? widen(column_taps[0][tap(PHASE_T[0], -1)][31:0]) : '0;
  assign phase_lead_pick[1] = phase_select[slot_phase(PHASE_T[1])]
      ? g_step1[1].col_taps[tap(PHASE_T[1], UPDATE1_T[0] + LANE_LATENCY)][XC-1:0] : '0;

  for (genvar k = 2; k < 4; k++) begin : g_phase_lead
    assign phase_lead_pick[k] = phase_select[slot_phase(PHASE_T[k])]
        ? g_step2[k].col_taps[tap(PHASE_T[k], UPDATE2_T[k-2] + LANE_LATENCY)][XC-1:0] : '0;
  end

  for (genvar k = 0; k < 4; k++) begin : g_phase_pick
    assign phase_sum_pick[k] = phase_select[slot_phase(PHASE_T[k])]
        ? g_step[k].s_taps[tap(PHASE_T[k], SUMSQ_T[k] + SUMSQ_LATENCY)] : '0;
    assign phase_lead_sum_pick[k] = phase_select[slot_phase(PHASE_T[k])]
        ? g_step[k].a_taps[tap(PHASE_T[k], SUMSQ_T[k] + SUMSQ_LATENCY)] : '0;
    assign phase_s_pick[k] = phase_select[slot_phase(PHASE_T[k])]
        ? g_step[k].rs_taps[tap(PHASE_T[k], ROOT_S_T[k] + ROOT_LATENCY)] : '0;
    assign phase_a_pick[k] = phase_select[slot_phase(PHASE_T[k])]
        ? g_step[k].ra_taps[tap(PHASE_T[k], ROOT_A_T[k] + ROOT_LATENCY)] : '0;
  end

  always_comb begin
    {phase_x_im, phase_x_re} = phase_lead_pick[0] | phase_lead_pick[1] | phase_lead_pick[2] | phase_lead_pick[3];
    phase_s = phase_sum_pick[0] | phase_sum_pick[1] | phase_sum_pick[2] | phase_sum_pick[3];
    phase_a = phase_lead_sum_pick[0] | phase_lead_sum_pick[1] | phase_lead_sum_pick[2] | phase_lead_sum_pick[3];
    phase_s_q = phase_s_pick[0] | phase_s_pick[1] | phase_s_pick[2] | phase_s_pick[3];
    {phase_a_zero, phase_a_y, phase_a_e, phase_a_q} = phase_a_pick[0] | phase_a_pick[1] | phase_a_pick[2] | phase_a_pick[3];
  end

  // vector operands, branch b on lanes 0-1 and branch a on lanes 2-3 when packed
  localparam int V0 = VECTOR_T[0];
  localparam int V1 = VECTOR_T[1];
  localparam int V2 = VECTOR_T[2];

  logic [3:0][PGC-1:0]      vector_z_pick [3];
  logic [3:0][RW_WIDTH-1:0] vector_w_pick [3];
  logic [3:0][PGC-1:0]      vector_z;
  logic [3:0][RW_WIDTH-1:0] vector_w;

  assign vector_z_pick[0][0] = g_step[0].pg_taps[tap(V0, PHASE_T[0] + PHASE_LATENCY)];
  for (genvar r = 1; r < 4; r++) begin : g_vector_step1
    assign vector_z_pick[0][r] = widen_pg(widen(column_taps[0][tap(V0, -1)][32*r +: 32]));
  end

  assign vector_z_pick[1][0] = '0;
  assign vector_z_pick[1][1] = g_step[1].pg_taps[tap(V1, PHASE_T[1] + PHASE_LATENCY)];
  for (genvar r = 2; r < 4; r++) begin : g_vector_step2
    assign vector_z_pick[1][r] = widen_pg(g_step1[1].col_taps[tap(V1, UPDATE1_T[0] + LANE_LATENCY)][XC*(r-1) +: XC]);
  end

  assign vector_z_pick[2][0] = g_step[3].pg_taps[tap(V2, PHASE_T[3] + PHASE_LATENCY)];
  assign vector_z_pick[2][1] = widen_pg(g_step2[3].col_taps[tap(V2, UPDATE2_T[1] + LANE_LATENCY)][2*XC-1:XC]);
  assign vector_z_pick[2][2] = g_step[2].pg_taps[tap(V2, PHASE_T[2] + PHASE_LATENCY)];
  assign vector_z_pick[2][3] = widen_pg(g_step2[2].col_taps[tap(V2, UPDATE2_T[0] + LANE_LATENCY)][2*XC-1:XC]);

  for (genvar i = 0; i < 4; i++) begin : g_vector_w
    assign vector_w_pick[0][i] = g_step[0].rw_taps[tap(V0, ROOT_W_T[0] + ROOT_LATENCY)];
    assign vector_w_pick[1][i] = g_step[1].rw_taps[tap(V1, ROOT_W_T[1] + ROOT_LATENCY)];
    assign vector_w_pick[2][i] = i < 2 ? g_step[3].rw_taps[tap(V2, ROOT_W_T[3] + ROOT_LATENCY)]
                                       : g_step[2].rw_taps[tap(V2, ROOT_W_T[2] + ROOT_LATENCY)];
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      vector_z[i] = (vector_select[slot_phase(V0)] ? vector_z_pick[0][i] : '0)
                  | (vector_select[slot_phase(V1)] ? vector_z_pick[1][i] : '0)
                  | (vector_select[slot_phase(V2)] ? vector_z_pick[2][i] : '0);
      vector_w[i] = (vector_select[slot_phase(V0)] ? vector_w_pick[0][i] : '0)
                  | (vector_select[slot_phase(V1)] ? vector_w_pick[1][i] : '0)
                  | (vector_select[slot_phase(V2)] ? vector_w_pick[2][i] : '0);
      {vector_z_im[i], vector_z_re[i]} = vector_z[i];
      {vector_w_zero[i], vector_w_ys[i], vector_w_e[i]} = vector_w[i];
    end
  end

  // lane issues, each lane from its own phase copy
  logic [11:0] lane_issue [4];
  logic [3:0]  lane_mode;

  for (genvar i = 0; i < 4; i++) begin : g_issue
    logic [GROUP_SLOT-1:0] select;

    assign select = unit_phase[COPY_LANE + i];

    for (genvar j = 1; j < 4; j++) begin : g_step1
      assign lane_issue[i][j-1] = select[slot_phase(DOT1_T[j-1])];
      assign lane_issue[i][j+2] = select[slot_phase(UPDATE1_T[j-1])];
    end

    for (genvar j = 2; j < 4; j++) begin : g_step2
      assign lane_issue[i][j+4] = select[slot_phase(DOT2_T[j-2])];
      assign lane_issue[i][j+6] = select[slot_phase(UPDATE2_T[j-2])];
    end

    assign lane_issue[i][10] = select[slot_phase(DOT3_T)];
    assign lane_issue[i][11] = select[slot_phase(UPDATE3_T)];
    assign lane_mode[i] = lane_issue[i][11] || (|lane_issue[i][9:8]) || (|lane_issue[i][5:3]);
  end

  // lane operands, one candidate per lane issue
  logic [3:0][UC-1:0] lane_u_pick [12];
  logic [3:0][XC-1:0] lane_y_pick [12];
  logic [3:0][DC-1:0] lane_d_pick [12];

  for (genvar j = 1; j < 4; j++) begin : g_lane_step1
    localparam int DOT = DOT1_T[j-1];
    localparam int UPDATE = UPDATE1_T[j-1];
    localparam int U_WRITE = VECTOR_T[0] + VECTOR_LATENCY;

    for (genvar i = 0; i < 4; i++) begin : g_lane
      assign lane_u_pick[j-1][i] = g_reflector[0].u_taps[tap(DOT, U_WRITE)][UC*i +: UC];
      assign lane_u_pick[j+2][i] = g_reflector[0].u_taps[tap(UPDATE, U_WRITE)][UC*i +: UC];
      assign lane_y_pick[j-1][i] = widen(column_taps[j][tap(DOT, -1)][32*i +: 32]);
      assign lane_y_pick[j+2][i] = widen(column_taps[j][tap(UPDATE, -1)][32*i +: 32]);
      assign lane_d_pick[j-1][i] = '0;
      assign lane_d_pick[j+2][i] = g_step1[j].d_taps[tap(UPDATE, DOT + LANE_LATENCY + TREE_LATENCY)];
    end
  end

  for (genvar j = 2; j < 4; j++) begin : g_lane_step2
    localparam int DOT = DOT2_T[j-2];
    localparam int UPDATE = UPDATE2_T[j-2];
    localparam int U_WRITE = VECTOR_T[1] + VECTOR_LATENCY;
    localparam int C_WRITE = UPDATE1_T[j-1] + LANE_LATENCY;

    assign lane_u_pick[j+4][0] = '0;
    assign lane_u_pick[j+6][0] = '0;
    assign lane_y_pick[j+4][0] = '0;
    assign lane_y_pick[j+6][0] = '0;
    assign lane_d_pick[j+4][0] = '0;
    assign lane_d_pick[j+6][0] = '0;

    for (genvar i = 1; i < 4; i++) begin : g_lane
      assign lane_u_pick[j+4][i] = g_reflector[1].u_taps[tap(DOT, U_WRITE)][UC*(i-1) +: UC];
      assign lane_u_pick[j+6][i] = g_reflector[1].u_taps[tap(UPDATE, U_WRITE)][UC*(i-1) +: UC];
      assign lane_y_pick[j+4][i] = g_step1[j].col_taps[tap(DOT, C_WRITE)][XC*(i-1) +: XC];
      assign lane_y_pick[j+6][i] = g_step1[j].col_taps[tap(UPDATE, C_WRITE)][XC*(i-1) +: XC];
      assign lane_d_pick[j+4][i] = '0;
      assign lane_d_pick[j+6][i] = g_step2[j].d_taps[tap(UPDATE, DOT + LANE_LATENCY + TREE_LATENCY)];
    end
  end

  // packed issue: lanes 0-1 update column 2 (branch b), lanes 2-3 column 3 (branch a)
  localparam int U3_WRITE = VECTOR_T[2] + VECTOR_LATENCY;
  localparam int D3_TAP = tap(UPDATE3_T, D3_WRITE);

  for (genvar i = 0; i < 4; i++) begin : g_lane_step3
    localparam int J = i < 2 ? 2 : 3;
    localparam int ROW = i % 2;

    assign lane_u_pick[10][i] = g_reflector[2].u_taps[tap(DOT3_T, U3_WRITE)][UC*i +: UC];
    assign lane_u_pick[11][i] = g_reflector[2].u_taps[tap(UPDATE3_T, U3_WRITE)][UC*i +: UC];
    assign lane_y_pick[10][i] = g_step2[J].col_taps[tap(DOT3_T, UPDATE2_T[J-2] + LANE_LATENCY)][XC*ROW +: XC];
    assign lane_y_pick[11][i] = g_step2[J].col_taps[tap(UPDATE3_T, UPDATE2_T[J-2] + LANE_LATENCY)][XC*ROW +: XC];
    assign lane_d_pick[10][i] = '0;
    assign lane_d_pick[11][i] = i < 2 ? d3_taps[D3_TAP][DC-1:0] : d3_taps[D3_TAP][2*DC-1:DC];
  end

  logic [3:0][UC-1:0] lane_u;
  logic [3:0][XC-1:0] lane_y;
  logic [3:0][DC-1:0] lane_d;

  always_comb begin
    lane_u = '0;
    lane_y = '0;
    lane_d = '0;
    for (int n = 0; n < 12; n++) begin
      for (int i = 0; i < 4; i++) begin
        lane_u[i] = lane_u[i] | (lane_issue[i][n] ? lane_u_pick[n][i] : '0);
        lane_y[i] = lane_y[i] | (lane_issue[i][n] ? lane_y_pick[n][i] : '0);
        lane_d[i] = lane_d[i] | (lane_issue[i][n] ? lane_d_pick[n][i] : '0);
      end
    end
  end

  assign lane_update = lane_mode[0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      {lane_u_im[i], lane_u_re[i]} = lane_u[i];
      {lane_y_im[i], lane_y_re[i]} = lane_y[i];
      {lane_b_im[i], lane_b_re[i]} = lane_mode[i] ? lane_d[i] : widen_d(lane_y[i]);
    end
  end

  // step 2 sums leave out row 0
  assign tree_mask = tree_select[slot_phase(DOT2_T[0] + LANE_LATENCY)]
                  || tree_select[slot_phase(DOT2_T[1] + LANE_LATENCY)] ? 4'b1110 : 4'b1111;

  // result words
  logic [127:0] word_r [4];
  logic [127:0] word_f [4];

  localparam int R0T = WRITE_R_T[0];
  localparam int R1T = WRITE_R_T[1];
  localparam int R2T = WRITE_R_T[2];
  localparam int R3T = WRITE_R_T[3];
  localparam int F0T = WRITE_F_T[0];
  localparam int F1T = WRITE_F_T[1];
  localparam int F2T = WRITE_F_T[2];
  localparam int F3T = WRITE_F_T[3];
  localparam int R3_TAP_2 = tap(R2T, R3_WRITE);
  localparam int R3_TAP_3 = tap(R3T, R3_WRITE);

  assign word_r[0] = {g_step1[3].r_taps[tap(R0T, UPDATE1_T[2] + LANE_LATENCY)],
                      g_step1[2].r_taps[tap(R0T, UPDATE1_T[1] + LANE_LATENCY)],
                      g_step1[1].r_taps[tap(R0T, UPDATE1_T[0] + LANE_LATENCY)],
                      g_step[0].alpha_taps[tap(R0T, PHASE_T[0] + PHASE_LATENCY)]};
  assign word_r[1] = {g_step[2].alpha_taps[tap(R1T, PHASE_T[2] + PHASE_LATENCY)],
                      g_step2[3].r_taps[tap(R1T, UPDATE2_T[1] + LANE_LATENCY)],
                      g_step2[2].r_taps[tap(R1T, UPDATE2_T[0] + LANE_LATENCY)],
                      g_step[1].alpha_taps[tap(R1T, PHASE_T[1] + PHASE_LATENCY)]};
  assign word_r[2] = {r3_taps[R3_TAP_2][31:0],
                      g_step[3].alpha_taps[tap(R2T, PHASE_T[3] + PHASE_LATENCY)],
                      r3_taps[R3_TAP_2][127:96],
                      r3_taps[R3_TAP_2][95:64]};
  assign word_r[3] = {26'b0, exponent_taps[tap(R3T, -1)], 64'b0, r3_taps[R3_TAP_3][63:32]};

  assign word_f[0] = g_reflector[0].slot_taps[tap(F0T, VECTOR_T[0] + VECTOR_LATENCY)];
  assign word_f[1] = {g_reflector[2].slot_taps[tap(F1T, U3_WRITE)][95:64],
                      g_reflector[1].slot_taps[tap(F1T, VECTOR_T[1] + VECTOR_LATENCY)]};
  assign word_f[2] = {g_step[0].sigma_taps[tap(F2T, ROOT_W_T[0] + ROOT_LATENCY)],
                      g_reflector[2].slot_taps[tap(F2T, U3_WRITE)][63:32],
                      g_reflector[2].slot_taps[tap(F2T, U3_WRITE)][31:0],
                      g_reflector[2].slot_taps[tap(F2T, U3_WRITE)][127:96]};
  assign word_f[3] = {32'b0,
                      g_step[3].sigma_taps[tap(F3T, ROOT_W_T[3] + ROOT_LATENCY)],
                      g_step[2].sigma_taps[tap(F3T, ROOT_W_T[2] + ROOT_LATENCY)],
                      g_step[1].sigma_taps[tap(F3T, ROOT_W_T[1] + ROOT_LATENCY)]};

  for (genvar j = 0; j < 4; j++) begin : g_word
    logic         word_clk;
    logic [127:0] word;

    qrd_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_select[j]),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= word_high[j] ? word_f[j] : word_r[j];
    end

    assign word_data[j] = word;
  end

endmodule
