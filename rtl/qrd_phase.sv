module qrd_phase
  import qrd_pkg::*;
(
  input  logic                        clk,
  input  logic signed [X_WIDTH-1:0]   x_re,
  input  logic signed [X_WIDTH-1:0]   x_im,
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

  localparam int G_WIDTH = Q_WIDTH + 1;
  localparam int LEAD_WIDTH = X_WIDTH + Y_WIDTH;
  localparam int W_FULL = Q_WIDTH + G_WIDTH;
  localparam int PRODUCT_WIDTH = P_WIDTH + G_WIDTH + 1;

  // x_r0 * ya in two halves, and g
  logic signed [X_WIDTH+9:0] lead_high_re_1;
  logic signed [X_WIDTH+9:0] lead_high_im_1;
  logic signed [X_WIDTH+8:0] lead_low_re_1;
  logic signed [X_WIDTH+8:0] lead_low_im_1;
  logic [Q_WIDTH-1:0] norm_1;
  logic [G_WIDTH-1:0] sum_1;
  logic zero_1;
  logic [4:0] shift_1;

  always_ff @(posedge clk) begin
    lead_high_re_1 <= x_re * $signed({1'b0, a_y[16:8]});
    lead_high_im_1 <= x_im * $signed({1'b0, a_y[16:8]});
    lead_low_re_1 <= x_re * $signed({1'b0, a_y[7:0]});
    lead_low_im_1 <= x_im * $signed({1'b0, a_y[7:0]});
    norm_1 <= s_q;
    sum_1 <= G_WIDTH'(s_q) + G_WIDTH'(a_q);
    zero_1 <= a_zero;
    shift_1 <= 5'(6'sd16 - a_e);
  end

  // phase, and nrm * g in two halves
  logic signed [LEAD_WIDTH-1:0] lead_re;
  logic signed [LEAD_WIDTH-1:0] lead_im;

  assign lead_re = (LEAD_WIDTH'(lead_high_re_1) <<< 8) + LEAD_WIDTH'(lead_low_re_1);
  assign lead_im = (LEAD_WIDTH'(lead_high_im_1) <<< 8) + LEAD_WIDTH'(lead_low_im_1);

  logic signed [P_WIDTH-1:0] phase_re_2;
  logic signed [P_WIDTH-1:0] phase_im_2;
  logic [Q_WIDTH-1:0] norm_2;
  logic [G_WIDTH-1:0] sum_2;
  logic [Q_WIDTH+10:0] energy_high_2;
  logic [Q_WIDTH+9:0] energy_low_2;

  always_ff @(posedge clk) begin
    phase_re_2 <= zero_1 ? P_WIDTH'(1 << 16) : P_WIDTH'(lead_re >>> shift_1);
    phase_im_2 <= zero_1 ? '0 : P_WIDTH'(lead_im >>> shift_1);
    norm_2 <= norm_1;
    sum_2 <= sum_1;
    energy_high_2 <= norm_1 * sum_1[20:10];
    energy_low_2 <= norm_1 * sum_1[9:0];
  end

  // phase * nrm and phase * g in two halves, w
  logic [W_FULL-1:0] energy;

  assign energy = (W_FULL'(energy_high_2) << 10) + W_FULL'(energy_low_2);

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
  logic [S_WIDTH-1:0] w_3;

  always_ff @(posedge clk) begin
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
    w_3 <= energy[W_FULL-1:S_WIDTH] != '0 ? '1 : energy[S_WIDTH-1:0];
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

  always_ff @(posedge clk) begin
    alpha_re <= negate_saturate(alpha_product_re);
    alpha_im <= negate_saturate(alpha_product_im);
    pg_re <= PG_WIDTH'(pg_product_re >>> 16);
    pg_im <= PG_WIDTH'(pg_product_im >>> 16);
    phase_re <= phase_re_3;
    phase_im <= phase_im_3;
    w <= w_3;
  end

endmodule
