module qrd_phase
  import qrd_pkg::*;
#(
  parameter bit STAGE_CLOCKS = 1'b0
) (
  input  logic                        clk,
  input  logic [5:0]                  stage_clk,
  input  logic signed [X_WIDTH-1:0]   x_re,
  input  logic signed [X_WIDTH-1:0]   x_im,
  input  logic [S_WIDTH-1:0]          s,
  input  logic [S_WIDTH-1:0]          a,
  input  logic [Q_WIDTH-1:0]          s_q,
  input  logic                        a_zero,
  input  logic [Y_WIDTH-1:0]          a_y,
  input  logic signed [E_WIDTH-1:0]   a_e,
  input  logic [Q_WIDTH-1:0]          a_q,
  output logic signed [P_WIDTH-1:0]   phase_re,
  output logic signed [P_WIDTH-1:0]   phase_im,
  output logic signed [X_WIDTH-1:0]   alpha_re,
  output logic signed [X_WIDTH-1:0]   alpha_im,
  output logic signed [PG_WIDTH-1:0]  pg_re,
  output logic signed [PG_WIDTH-1:0]  pg_im,
  output logic [S_WIDTH-1:0]          w
);

  // One clock a stage, gated by the engine's issue slots. On its own the unit runs every stage on clk.
  logic [5:0] clock;

  if (STAGE_CLOCKS) begin : g_stage_clocks
    logic unused;

    assign clock = stage_clk;
    assign unused = clk;
  end else begin : g_free_clock
    logic [5:0] unused;

    assign clock = {6{clk}};
    assign unused = stage_clk;
  end

  localparam int G_WIDTH = Q_WIDTH + 1;
  localparam int LEAD_WIDTH = X_WIDTH + Y_WIDTH;
  localparam int PRODUCT_WIDTH = P_WIDTH + G_WIDTH + 1;
  localparam int SQUARE_WIDTH = 2 * PG_WIDTH - 1;
  localparam int ENERGY_WIDTH = SQUARE_WIDTH + 2;

  // x_r0 * ya in two halves, g, and s - a
  logic signed [X_WIDTH+9:0] lead_high_re_1;
  logic signed [X_WIDTH+9:0] lead_high_im_1;
  logic signed [X_WIDTH+8:0] lead_low_re_1;
  logic signed [X_WIDTH+8:0] lead_low_im_1;
  logic [Q_WIDTH-1:0] norm_1;
  logic [G_WIDTH-1:0] sum_1;
  logic zero_1;
  logic [4:0] shift_1;
  logic [S_WIDTH-1:0] rest_1;

  always_ff @(posedge clock[0]) begin
    lead_high_re_1 <= x_re * $signed({1'b0, a_y[16:8]});
    lead_high_im_1 <= x_im * $signed({1'b0, a_y[16:8]});
    lead_low_re_1 <= x_re * $signed({1'b0, a_y[7:0]});
    lead_low_im_1 <= x_im * $signed({1'b0, a_y[7:0]});
    norm_1 <= s_q;
    sum_1 <= G_WIDTH'(s_q) + G_WIDTH'(a_q);
    zero_1 <= a_zero;
    shift_1 <= 5'(6'sd16 - a_e);
    rest_1 <= s - a;
  end

  // phase
  logic signed [LEAD_WIDTH-1:0] lead_re;
  logic signed [LEAD_WIDTH-1:0] lead_im;

  assign lead_re = (LEAD_WIDTH'(lead_high_re_1) <<< 8) + LEAD_WIDTH'(lead_low_re_1);
  assign lead_im = (LEAD_WIDTH'(lead_high_im_1) <<< 8) + LEAD_WIDTH'(lead_low_im_1);

  logic signed [P_WIDTH-1:0] phase_re_2;
  logic signed [P_WIDTH-1:0] phase_im_2;
  logic [Q_WIDTH-1:0] norm_2;
  logic [G_WIDTH-1:0] sum_2;
  logic [S_WIDTH-1:0] rest_2;

  always_ff @(posedge clock[1]) begin
    phase_re_2 <= zero_1 ? P_WIDTH'(1 << 16) : P_WIDTH'(lead_re >>> shift_1);
    phase_im_2 <= zero_1 ? '0 : P_WIDTH'(lead_im >>> shift_1);
    norm_2 <= norm_1;
    sum_2 <= sum_1;
    rest_2 <= rest_1;
  end

  // phase * nrm and phase * g in two halves
  logic signed [P_WIDTH+10:0] alpha_high_re_3;
  logic signed [P_WIDTH+10:0] alpha_high_im_3;
  logic signed [P_WIDTH+10:0] alpha_low_re_3;
  logic signed [P_WIDTH+10:0] alpha_low_im_3;
  logic signed [P_WIDTH+11:0] pg_high_re_3;
  logic signed [P_WIDTH+11:0] pg_high_im_3;
  logic signed [P_WIDTH+10:0] pg_low_re_3;
  logic signed [P_WIDTH+10:0] pg_low_im_3;
  logic signed [P_WIDTH-1:0] phase_re_3;
  logic signed [P_WIDTH-1:0] phase_im_3;
  logic [S_WIDTH-1:0] rest_3;

  always_ff @(posedge clock[2]) begin
    alpha_high_re_3 <= phase_re_2 * $signed({1'b0, norm_2[19:10]});
    alpha_high_im_3 <= phase_im_2 * $signed({1'b0, norm_2[19:10]});
    alpha_low_re_3 <= phase_re_2 * $signed({1'b0, norm_2[9:0]});
    alpha_low_im_3 <= phase_im_2 * $signed({1'b0, norm_2[9:0]});
    pg_high_re_3 <= phase_re_2 * $signed({1'b0, sum_2[20:10]});
    pg_high_im_3 <= phase_im_2 * $signed({1'b0, sum_2[20:10]});
    pg_low_re_3 <= phase_re_2 * $signed({1'b0, sum_2[9:0]});
    pg_low_im_3 <= phase_im_2 * $signed({1'b0, sum_2[9:0]});
    phase_re_3 <= phase_re_2;
    phase_im_3 <= phase_im_2;
    rest_3 <= rest_2;
  end

  // alpha = sat20(-(phase * nrm >> 16)), pg = phase * g >> 16
  logic signed [PRODUCT_WIDTH-1:0] alpha_product_re;
  logic signed [PRODUCT_WIDTH-1:0] alpha_product_im;
  logic signed [PRODUCT_WIDTH-1:0] pg_product_re;
  logic signed [PRODUCT_WIDTH-1:0] pg_product_im;

  assign alpha_product_re = (PRODUCT_WIDTH'(alpha_high_re_3) <<< 10) + PRODUCT_WIDTH'(alpha_low_re_3);
  assign alpha_product_im = (PRODUCT_WIDTH'(alpha_high_im_3) <<< 10) + PRODUCT_WIDTH'(alpha_low_im_3);
  assign pg_product_re = (PRODUCT_WIDTH'(pg_high_re_3) <<< 10) + PRODUCT_WIDTH'(pg_low_re_3);
  assign pg_product_im = (PRODUCT_WIDTH'(pg_high_im_3) <<< 10) + PRODUCT_WIDTH'(pg_low_im_3);

  function automatic logic signed [X_WIDTH-1:0] negate_saturate(input logic signed [PRODUCT_WIDTH-1:0] product);
    logic signed [PRODUCT_WIDTH-16:0] negated;
    negated = -(PRODUCT_WIDTH-15)'(product >>> 16);
    if (negated > (PRODUCT_WIDTH-15)'((1 << (X_WIDTH-1)) - 1)) begin
      return X_WIDTH'((1 << (X_WIDTH-1)) - 1);
    end
    if (negated < -(PRODUCT_WIDTH-15)'(1 << (X_WIDTH-1))) begin
      return X_WIDTH'(-(1 << (X_WIDTH-1)));
    end
    return X_WIDTH'(negated);
  endfunction

  logic signed [X_WIDTH-1:0] alpha_re_4;
  logic signed [X_WIDTH-1:0] alpha_im_4;
  logic signed [PG_WIDTH-1:0] pg_re_4;
  logic signed [PG_WIDTH-1:0] pg_im_4;
  logic signed [P_WIDTH-1:0] phase_re_4;
  logic signed [P_WIDTH-1:0] phase_im_4;
  logic [S_WIDTH-1:0] rest_4;

  always_ff @(posedge clock[3]) begin
    alpha_re_4 <= negate_saturate(alpha_product_re);
    alpha_im_4 <= negate_saturate(alpha_product_im);
    pg_re_4 <= PG_WIDTH'(pg_product_re >>> 16);
    pg_im_4 <= PG_WIDTH'(pg_product_im >>> 16);
    phase_re_4 <= phase_re_3;
    phase_im_4 <= phase_im_3;
    rest_4 <= rest_3;
  end

  // squares of pg
  logic [SQUARE_WIDTH-1:0] square_re_5;
  logic [SQUARE_WIDTH-1:0] square_im_5;
  logic signed [X_WIDTH-1:0] alpha_re_5;
  logic signed [X_WIDTH-1:0] alpha_im_5;
  logic signed [PG_WIDTH-1:0] pg_re_5;
  logic signed [PG_WIDTH-1:0] pg_im_5;
  logic signed [P_WIDTH-1:0] phase_re_5;
  logic signed [P_WIDTH-1:0] phase_im_5;
  logic [S_WIDTH-1:0] rest_5;

  always_ff @(posedge clock[4]) begin
    square_re_5 <= SQUARE_WIDTH'(pg_re_4 * pg_re_4);
    square_im_5 <= SQUARE_WIDTH'(pg_im_4 * pg_im_4);
    alpha_re_5 <= alpha_re_4;
    alpha_im_5 <= alpha_im_4;
    pg_re_5 <= pg_re_4;
    pg_im_5 <= pg_im_4;
    phase_re_5 <= phase_re_4;
    phase_im_5 <= phase_im_4;
    rest_5 <= rest_4;
  end

  // w = abs(pg)^2 + s - a, clamped to the s range
  logic [ENERGY_WIDTH-1:0] energy;

  assign energy = ENERGY_WIDTH'(square_re_5) + ENERGY_WIDTH'(square_im_5) + ENERGY_WIDTH'(rest_5);

  always_ff @(posedge clock[5]) begin
    alpha_re <= alpha_re_5;
    alpha_im <= alpha_im_5;
    pg_re <= pg_re_5;
    pg_im <= pg_im_5;
    phase_re <= phase_re_5;
    phase_im <= phase_im_5;
    w <= energy[ENERGY_WIDTH-1:S_WIDTH] != '0 ? '1 : energy[S_WIDTH-1:0];
  end

endmodule
