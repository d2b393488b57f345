module qrd_engine
  import qrd_pkg::*;
  import qrd_schedule_pkg::*;
#(
  parameter int LANE_COUNT = LANES
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic                    first_word,
  input  logic                    tone_available,
  input  logic [511:0]            tone_rows,
  input  logic [IN_TAG_WIDTH-1:0] tone_tag,
  output logic                    tone_take,

  output logic                    tag_valid,
  output logic [6:0]              tag_slot,
  output logic [6:0]              tag_data,

  output logic [7:0]              wr_valid,
  output logic [127:0]            wr_data [8],
  output logic [7:0]              wr_high,
  output logic [6:0]              wr_slot [8]
);

  localparam int ENGINE_COUNT = LANE_COUNT / 4;

  logic [GROUP_SLOT-1:0] phase_hot;
  logic [GROUP_SLOT-1:0] unit_phase [ENGINE_COUNT][PHASE_COPIES];
  logic                  load_group;
  logic [3:0]            word_select [ENGINE_COUNT];
  logic [3:0]            word_high [ENGINE_COUNT];
  logic [127:0]          word_data [ENGINE_COUNT][4];
  logic                  unused;

  assign unused = tone_tag[0];

  qrd_sequencer #(.ENGINE_COUNT(ENGINE_COUNT)) u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .first_word     (first_word),
    .tone_available (tone_available),
    .tone_flags     ({tone_tag[3:1], tone_tag[13:10]}),
    .tone_take      (tone_take),
    .phase_hot      (phase_hot),
    .unit_phase     (unit_phase),
    .load_group     (load_group),
    .tag_valid      (tag_valid),
    .tag_slot       (tag_slot),
    .tag_data       (tag_data),
    .word_select    (word_select),
    .word_high      (word_high),
    .wr_valid       (wr_valid),
    .wr_high        (wr_high),
    .wr_slot        (wr_slot)
  );

  // unit operands and results, one set an engine
  logic [3:0][X_WIDTH-1:0]  sumsq_x_re [ENGINE_COUNT];
  logic [3:0][X_WIDTH-1:0]  sumsq_x_im [ENGINE_COUNT];
  logic [3:0]               sumsq_mask [ENGINE_COUNT];
  logic [1:0]               sumsq_lead [ENGINE_COUNT];
  logic [S_WIDTH-1:0]       sumsq_s [ENGINE_COUNT];
  logic [S_WIDTH-1:0]       sumsq_a [ENGINE_COUNT];
  logic [S_WIDTH-1:0]       root_s [ENGINE_COUNT];
  logic                     root_zero [ENGINE_COUNT];
  logic [Y_WIDTH-1:0]       root_y [ENGINE_COUNT];
  logic [E_WIDTH-1:0]       root_e [ENGINE_COUNT];
  logic [Q_WIDTH-1:0]       root_q [ENGINE_COUNT];
  logic [Y_WIDTH-1:0]       root_ys [ENGINE_COUNT];

  logic [X_WIDTH-1:0]       phase_x_re [ENGINE_COUNT];
  logic [X_WIDTH-1:0]       phase_x_im [ENGINE_COUNT];
  logic [S_WIDTH-1:0]       phase_s [ENGINE_COUNT];
  logic [S_WIDTH-1:0]       phase_a [ENGINE_COUNT];
  logic [Q_WIDTH-1:0]       phase_s_q [ENGINE_COUNT];
  logic                     phase_a_zero [ENGINE_COUNT];
  logic [Y_WIDTH-1:0]       phase_a_y [ENGINE_COUNT];
  logic [E_WIDTH-1:0]       phase_a_e [ENGINE_COUNT];
  logic [Q_WIDTH-1:0]       phase_a_q [ENGINE_COUNT];
  logic [X_WIDTH-1:0]       phase_alpha_re [ENGINE_COUNT];
  logic [X_WIDTH-1:0]       phase_alpha_im [ENGINE_COUNT];
  logic [PG_WIDTH-1:0]      phase_pg_re [ENGINE_COUNT];
  logic [PG_WIDTH-1:0]      phase_pg_im [ENGINE_COUNT];
  logic [S_WIDTH-1:0]       phase_w [ENGINE_COUNT];
  logic [3:0][PG_WIDTH-1:0] vector_z_re [ENGINE_COUNT];
  logic [3:0][PG_WIDTH-1:0] vector_z_im [ENGINE_COUNT];
  logic [3:0]               vector_w_zero [ENGINE_COUNT];
  logic [3:0][Y_WIDTH-1:0]  vector_w_ys [ENGINE_COUNT];
  logic [3:0][E_WIDTH-1:0]  vector_w_e [ENGINE_COUNT];
  logic [3:0][U_WIDTH-1:0]  vector_u_re [ENGINE_COUNT];
  logic [3:0][U_WIDTH-1:0]  vector_u_im [ENGINE_COUNT];

  logic                     lane_update [ENGINE_COUNT];
  logic [3:0][U_WIDTH-1:0]  lane_u_re [ENGINE_COUNT];
  logic [3:0][U_WIDTH-1:0]  lane_u_im [ENGINE_COUNT];
  logic [3:0][D_WIDTH-1:0]  lane_b_re [ENGINE_COUNT];
  logic [3:0][D_WIDTH-1:0]  lane_b_im [ENGINE_COUNT];
  logic [3:0][X_WIDTH-1:0]  lane_y_re [ENGINE_COUNT];
  logic [3:0][X_WIDTH-1:0]  lane_y_im [ENGINE_COUNT];
  logic [3:0][L_WIDTH-1:0]  lane_result_re [ENGINE_COUNT];
  logic [3:0][L_WIDTH-1:0]  lane_result_im [ENGINE_COUNT];
  logic [3:0]               tree_mask [ENGINE_COUNT];
  logic [D_WIDTH-1:0]       tree_all_re [ENGINE_COUNT];
  logic [D_WIDTH-1:0]       tree_all_im [ENGINE_COUNT];
  logic [D_WIDTH-1:0]       tree_low_re [ENGINE_COUNT];
  logic [D_WIDTH-1:0]       tree_low_im [ENGINE_COUNT];
  logic [D_WIDTH-1:0]       tree_high_re [ENGINE_COUNT];
  logic [D_WIDTH-1:0]       tree_high_im [ENGINE_COUNT];

  // phase copies of the arithmetic units, whose stage clocks follow the issue slots
  logic [GROUP_SLOT-1:0] sumsq_select [ENGINE_COUNT];
  logic [GROUP_SLOT-1:0] root_select [ENGINE_COUNT];
  logic [GROUP_SLOT-1:0] phase_select [ENGINE_COUNT];
  logic [GROUP_SLOT-1:0] vector_select [ENGINE_COUNT];
  logic [GROUP_SLOT-1:0] lane_select [ENGINE_COUNT][4];
  logic [GROUP_SLOT-1:0] tree_select [ENGINE_COUNT];

  for (genvar e = 0; e < ENGINE_COUNT; e++) begin : g_select
    assign sumsq_select[e] = unit_phase[e][COPY_SUMSQ];
    assign root_select[e] = unit_phase[e][COPY_ROOT];
    assign phase_select[e] = unit_phase[e][COPY_PHASE];
    assign vector_select[e] = unit_phase[e][COPY_VECTOR];
    assign tree_select[e] = unit_phase[e][COPY_TREE];

    for (genvar i = 0; i < 4; i++) begin : g_lane
      assign lane_select[e][i] = unit_phase[e][COPY_LANE + i];
    end
  end

  // tone columns, held once for both groups
  function automatic int deepest();
    int depth = 0;
    for (int j = 0; j < 4; j++) begin
      depth = COL_IN_DEPTH[j] > depth ? COL_IN_DEPTH[j] : depth;
    end
    return depth;
  endfunction

  // with two engines, field j also feeds engine B's column (j + 2) mod 4, so it keeps the longer of the two lives
  function automatic int field_depth(int j);
    int partner = ENGINE_COUNT == 2 ? COL_IN_DEPTH[(j + 2) % 4] : 0;
    return COL_IN_DEPTH[j] > partner ? COL_IN_DEPTH[j] : partner;
  endfunction

  localparam int COLUMN_TAPS = deepest() + 1;
  localparam int EXPONENT_TAPS = tap(WRITE_R_T[3], -1) + 1;

  logic         load_swap;
  logic [127:0] column_taps [4][COLUMN_TAPS];
  logic [5:0]   exponent_taps [EXPONENT_TAPS];

  assign load_swap = ENGINE_COUNT == 1 && load_group;

  for (genvar j = 0; j < 4; j++) begin : g_column
    logic [3:0][31:0] load_column;
    logic [127:0]     taps [field_depth(j)+1];

    // the one engine runs group B in the order 2, 3, 0, 1
    for (genvar r = 0; r < 4; r++) begin : g_row
      assign load_column[r] = load_swap ? tone_rows[128*r + 32*((j + 2) % 4) +: 32]
                                        : tone_rows[128*r + 32*j +: 32];
    end

    qrd_context_field #(.WIDTH(128), .DEPTH(field_depth(j))) u_field (
      .clk (clk), .test_enable (test_enable), .load (phase_hot[slot_phase(-1)]),
      .data (load_column), .taps (taps)
    );

    for (genvar n = 0; n < COLUMN_TAPS; n++) begin : g_tap
      if (n <= field_depth(j)) begin : g_held
        assign column_taps[j][n] = taps[n];
      end else begin : g_empty
        assign column_taps[j][n] = '0;
      end
    end
  end

  qrd_context_field #(.WIDTH(6), .DEPTH(EXPONENT_TAPS - 1)) u_exponent (
    .clk (clk), .test_enable (test_enable), .load (phase_hot[slot_phase(-1)]),
    .data (tone_tag[9:4]), .taps (exponent_taps)
  );

  // working stores, with engine B on columns 2, 3, 0, 1
  for (genvar e = 0; e < ENGINE_COUNT; e++) begin : g_store
    logic [127:0] store_columns [4][COLUMN_TAPS];

    for (genvar j = 0; j < 4; j++) begin : g_order
      assign store_columns[j] = column_taps[e == 1 ? (j + 2) % 4 : j];
    end

    qrd_working_store #(.COLUMN_TAPS(COLUMN_TAPS), .EXPONENT_TAPS(EXPONENT_TAPS)) u_store (
      .clk            (clk),
      .test_enable    (test_enable),
      .unit_phase     (unit_phase[e]),
      .column_taps    (store_columns),
      .exponent_taps  (exponent_taps),
      .sumsq_x_re     (sumsq_x_re[e]),
      .sumsq_x_im     (sumsq_x_im[e]),
      .sumsq_mask     (sumsq_mask[e]),
      .sumsq_lead     (sumsq_lead[e]),
      .sumsq_s        (sumsq_s[e]),
      .sumsq_a        (sumsq_a[e]),
      .root_s         (root_s[e]),
      .root_zero      (root_zero[e]),
      .root_y         (root_y[e]),
      .root_e         (root_e[e]),
      .root_q         (root_q[e]),
      .root_ys        (root_ys[e]),
      .phase_x_re     (phase_x_re[e]),
      .phase_x_im     (phase_x_im[e]),
      .phase_s        (phase_s[e]),
      .phase_a        (phase_a[e]),
      .phase_s_q      (phase_s_q[e]),
      .phase_a_zero   (phase_a_zero[e]),
      .phase_a_y      (phase_a_y[e]),
      .phase_a_e      (phase_a_e[e]),
      .phase_a_q      (phase_a_q[e]),
      .phase_alpha_re (phase_alpha_re[e]),
      .phase_alpha_im (phase_alpha_im[e]),
      .phase_pg_re    (phase_pg_re[e]),
      .phase_pg_im    (phase_pg_im[e]),
      .phase_w        (phase_w[e]),
      .vector_z_re    (vector_z_re[e]),
      .vector_z_im    (vector_z_im[e]),
      .vector_w_zero  (vector_w_zero[e]),
      .vector_w_ys    (vector_w_ys[e]),
      .vector_w_e     (vector_w_e[e]),
      .vector_u_re    (vector_u_re[e]),
      .vector_u_im    (vector_u_im[e]),
      .lane_update    (lane_update[e]),
      .lane_u_re      (lane_u_re[e]),
      .lane_u_im      (lane_u_im[e]),
      .lane_b_re      (lane_b_re[e]),
      .lane_b_im      (lane_b_im[e]),
      .lane_y_re      (lane_y_re[e]),
      .lane_y_im      (lane_y_im[e]),
      .lane_result_re (lane_result_re[e]),
      .lane_result_im (lane_result_im[e]),
      .tree_mask      (tree_mask[e]),
      .tree_all_re    (tree_all_re[e]),
      .tree_all_im    (tree_all_im[e]),
      .tree_low_re    (tree_low_re[e]),
      .tree_low_im    (tree_low_im[e]),
      .tree_high_re   (tree_high_re[e]),
      .tree_high_im   (tree_high_im[e]),
      .word_select    (word_select[e]),
      .word_high      (word_high[e]),
      .word_data      (word_data[e])
    );
  end

  qrd_norm_unit #(.ENGINE_COUNT(ENGINE_COUNT)) u_norm (
    .clk          (clk),
    .test_enable  (test_enable),
    .sumsq_select (sumsq_select),
    .root_select  (root_select),
    .x_re         (sumsq_x_re),
    .x_im         (sumsq_x_im),
    .row_mask     (sumsq_mask),
    .lead_row     (sumsq_lead),
    .s            (sumsq_s),
    .a            (sumsq_a),
    .root_in      (root_s),
    .root_zero    (root_zero),
    .root_y       (root_y),
    .root_e       (root_e),
    .root_q       (root_q),
    .root_ys      (root_ys)
  );

  qrd_reflector_unit #(.ENGINE_COUNT(ENGINE_COUNT)) u_reflector (
    .clk           (clk),
    .test_enable   (test_enable),
    .phase_select  (phase_select),
    .vector_select (vector_select),
    .x_re          (phase_x_re),
    .x_im          (phase_x_im),
    .s             (phase_s),
    .a             (phase_a),
    .s_q           (phase_s_q),
    .a_zero        (phase_a_zero),
    .a_y           (phase_a_y),
    .a_e           (phase_a_e),
    .a_q           (phase_a_q),
    .alpha_re      (phase_alpha_re),
    .alpha_im      (phase_alpha_im),
    .pg_re         (phase_pg_re),
    .pg_im         (phase_pg_im),
    .w             (phase_w),
    .z_re          (vector_z_re),
    .z_im          (vector_z_im),
    .w_zero        (vector_w_zero),
    .w_ys          (vector_w_ys),
    .w_e           (vector_w_e),
    .u_re          (vector_u_re),
    .u_im          (vector_u_im)
  );

  qrd_update_array #(.ENGINE_COUNT(ENGINE_COUNT)) u_update (
    .clk         (clk),
    .test_enable (test_enable),
    .lane_select (lane_select),
    .tree_select (tree_select),
    .update      (lane_update),
    .u_re        (lane_u_re),
    .u_im        (lane_u_im),
    .b_re        (lane_b_re),
    .b_im        (lane_b_im),
    .y_re        (lane_y_re),
    .y_im        (lane_y_im),
    .result_re   (lane_result_re),
    .result_im   (lane_result_im),
    .row_mask    (tree_mask),
    .d_all_re    (tree_all_re),
    .d_all_im    (tree_all_im),
    .d_low_re    (tree_low_re),
    .d_low_im    (tree_low_im),
    .d_high_re   (tree_high_re),
    .d_high_im   (tree_high_im)
  );

  // word register j feeds R SRAM j and reflector SRAM 4+j
  if (ENGINE_COUNT == 2) begin : g_pair_ports
    logic [127:0] late_word [4];

    // engine B's words wait one cycle, as the sequencer delays their writes
    for (genvar j = 0; j < 4; j++) begin : g_late
      logic         late_clk;
      logic [127:0] word;

      qrd_clock_gate u_gate (
        .clk         (clk),
        .enable      ((wr_valid[j] && !wr_high[j]) || (wr_valid[4+j] && !wr_high[4+j])),
        .test_enable (test_enable),
        .gated_clk   (late_clk)
      );

      always_ff @(posedge late_clk) begin
        word <= word_data[1][j];
      end

      assign late_word[j] = word;
    end

    for (genvar k = 0; k < 8; k++) begin : g_port
      assign wr_data[k] = wr_high[k] ? late_word[k % 4] : word_data[0][k % 4];
    end
  end else begin : g_single_ports
    for (genvar k = 0; k < 8; k++) begin : g_port
      assign wr_data[k] = word_data[0][k % 4];
    end
  end

endmodule
