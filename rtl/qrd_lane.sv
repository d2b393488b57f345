module qrd_lane
  import qrd_pkg::*;
#(
  parameter bit STAGE_CLOCKS = 1'b0
) (
  input  logic                        clk,
  input  logic [3:0]                  stage_clk,
  input  logic [2:0]                  carry_clk,
  input  logic                        update,
  input  logic signed [U_WIDTH-1:0]   u_re,
  input  logic signed [U_WIDTH-1:0]   u_im,
  input  logic signed [D_WIDTH-1:0]   b_re,
  input  logic signed [D_WIDTH-1:0]   b_im,
  input  logic signed [X_WIDTH-1:0]   y_re,
  input  logic signed [X_WIDTH-1:0]   y_im,
  output logic signed [L_WIDTH-1:0]   result_re,
  output logic signed [L_WIDTH-1:0]   result_im
);

  localparam int SUM_WIDTH = U_WIDTH + D_WIDTH + 1;
  localparam int HALF_WIDTH = U_WIDTH + 13;
  localparam int P_FULL = SUM_WIDTH - 16;
  localparam int X_MAX = (1 << (X_WIDTH - 1)) - 1;

  // One clock a stage, gated by the engine's issue slots, and one for each stage of y, which only the
  // update issues use. On its own the lane runs every stage on clk.
  logic [3:0] clock;
  logic [2:0] carry_clock;

  if (STAGE_CLOCKS) begin : g_stage_clocks
    logic unused;

    assign clock = stage_clk;
    assign carry_clock = carry_clk;
    assign unused = clk;
  end else begin : g_free_clock
    logic [6:0] unused;

    assign clock = {4{clk}};
    assign carry_clock = {3{clk}};
    assign unused = {carry_clk, stage_clk};
  end

  // operand registers. u_im is stored with the sign that each part of the complex product takes
  // in the current mode, so that the second stage adds its two products in one tree.
  logic update_1;
  logic signed [U_WIDTH-1:0] u_re_1;
  logic signed [U_WIDTH:0]   u_im_re_1;
  logic signed [U_WIDTH:0]   u_im_im_1;
  logic signed [D_WIDTH-1:0] b_re_1;
  logic signed [D_WIDTH-1:0] b_im_1;
  logic signed [X_WIDTH-1:0] y_re_1;
  logic signed [X_WIDTH-1:0] y_im_1;

  always_ff @(posedge clock[0]) begin
    update_1 <= update;
    u_re_1 <= u_re;
    u_im_re_1 <= update ? -(U_WIDTH+1)'(u_im) : (U_WIDTH+1)'(u_im);
    u_im_im_1 <= update ? (U_WIDTH+1)'(u_im) : -(U_WIDTH+1)'(u_im);
    b_re_1 <= b_re;
    b_im_1 <= b_im;
  end

  always_ff @(posedge carry_clock[0]) begin
    y_re_1 <= y_re;
    y_im_1 <= y_im;
  end

  // each part of the product, split on the halves of b
  logic signed [D_WIDTH-11:0] b_re_high;
  logic signed [D_WIDTH-11:0] b_im_high;
  logic signed [10:0] b_re_low;
  logic signed [10:0] b_im_low;

  assign b_re_high = b_re_1[D_WIDTH-1:10];
  assign b_im_high = b_im_1[D_WIDTH-1:10];
  assign b_re_low = $signed({1'b0, b_re_1[9:0]});
  assign b_im_low = $signed({1'b0, b_im_1[9:0]});

  logic update_2;
  logic signed [X_WIDTH-1:0] y_re_2;
  logic signed [X_WIDTH-1:0] y_im_2;
  logic signed [HALF_WIDTH-1:0] re_high_2;
  logic signed [HALF_WIDTH-1:0] re_low_2;
  logic signed [HALF_WIDTH-1:0] im_high_2;
  logic signed [HALF_WIDTH-1:0] im_low_2;

  always_ff @(posedge carry_clock[1]) begin
    y_re_2 <= y_re_1;
    y_im_2 <= y_im_1;
  end

  always_ff @(posedge clock[1]) begin
    update_2 <= update_1;
    re_high_2 <= HALF_WIDTH'(u_re_1 * b_re_high) + HALF_WIDTH'(u_im_re_1 * b_im_high);
    re_low_2 <= HALF_WIDTH'(u_re_1 * b_re_low) + HALF_WIDTH'(u_im_re_1 * b_im_low);
    im_high_2 <= HALF_WIDTH'(u_re_1 * b_im_high) + HALF_WIDTH'(u_im_im_1 * b_re_high);
    im_low_2 <= HALF_WIDTH'(u_re_1 * b_im_low) + HALF_WIDTH'(u_im_im_1 * b_re_low);
  end

  // halves joined, with the rounding constant
  logic update_3;
  logic signed [X_WIDTH-1:0] y_re_3;
  logic signed [X_WIDTH-1:0] y_im_3;
  logic signed [P_FULL-1:0] product_re_3;
  logic signed [P_FULL-1:0] product_im_3;

  always_ff @(posedge carry_clock[2]) begin
    y_re_3 <= y_re_2;
    y_im_3 <= y_im_2;
  end

  always_ff @(posedge clock[2]) begin
    update_3 <= update_2;
    product_re_3 <= P_FULL'(((SUM_WIDTH'(re_high_2) <<< 10) + SUM_WIDTH'(re_low_2) + SUM_WIDTH'(1 << 15)) >>> 16);
    product_im_3 <= P_FULL'(((SUM_WIDTH'(im_high_2) <<< 10) + SUM_WIDTH'(im_low_2) + SUM_WIDTH'(1 << 15)) >>> 16);
  end

  // dot mode passes L, update mode gives sat20(y - P)
  function automatic logic signed [L_WIDTH-1:0] subtract(input logic signed [X_WIDTH-1:0] y,
                                                          input logic signed [P_FULL-1:0] product);
    logic signed [P_FULL:0] difference;
    difference = (P_FULL+1)'(y) - (P_FULL+1)'(product);
    if (difference > (P_FULL+1)'(X_MAX)) begin
      return L_WIDTH'(X_MAX);
    end
    if (difference < -(P_FULL+1)'(X_MAX + 1)) begin
      return L_WIDTH'(-(X_MAX + 1));
    end
    return L_WIDTH'(difference);
  endfunction

  always_ff @(posedge clock[3]) begin
    result_re <= update_3 ? subtract(y_re_3, product_re_3) : L_WIDTH'(product_re_3);
    result_im <= update_3 ? subtract(y_im_3, product_im_3) : L_WIDTH'(product_im_3);
  end

endmodule
