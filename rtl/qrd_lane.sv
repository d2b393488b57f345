module qrd_lane
  import qrd_pkg::*;
(
  input  logic                        clk,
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

  localparam int HIGH_WIDTH = U_WIDTH + D_WIDTH - 10;
  localparam int LOW_WIDTH = U_WIDTH + 11;
  localparam int SUM_WIDTH = U_WIDTH + D_WIDTH + 1;
  localparam int P_FULL = SUM_WIDTH - 16;
  localparam int X_MAX = (1 << (X_WIDTH - 1)) - 1;

  // operand registers
  logic update_1;
  logic signed [U_WIDTH-1:0] u_re_1;
  logic signed [U_WIDTH-1:0] u_im_1;
  logic signed [D_WIDTH-1:0] b_re_1;
  logic signed [D_WIDTH-1:0] b_im_1;
  logic signed [X_WIDTH-1:0] y_re_1;
  logic signed [X_WIDTH-1:0] y_im_1;

  always_ff @(posedge clk) begin
    update_1 <= update;
    u_re_1 <= u_re;
    u_im_1 <= u_im;
    b_re_1 <= b_re;
    b_im_1 <= b_im;
    y_re_1 <= y_re;
    y_im_1 <= y_im;
  end

  // the four products, each split on the halves of b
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
  logic signed [HIGH_WIDTH-1:0] rr_high_2;
  logic signed [HIGH_WIDTH-1:0] ii_high_2;
  logic signed [HIGH_WIDTH-1:0] ri_high_2;
  logic signed [HIGH_WIDTH-1:0] ir_high_2;
  logic signed [LOW_WIDTH-1:0] rr_low_2;
  logic signed [LOW_WIDTH-1:0] ii_low_2;
  logic signed [LOW_WIDTH-1:0] ri_low_2;
  logic signed [LOW_WIDTH-1:0] ir_low_2;

  always_ff @(posedge clk) begin
    update_2 <= update_1;
    y_re_2 <= y_re_1;
    y_im_2 <= y_im_1;
    rr_high_2 <= u_re_1 * b_re_high;
    ii_high_2 <= u_im_1 * b_im_high;
    ri_high_2 <= u_re_1 * b_im_high;
    ir_high_2 <= u_im_1 * b_re_high;
    rr_low_2 <= u_re_1 * b_re_low;
    ii_low_2 <= u_im_1 * b_im_low;
    ri_low_2 <= u_re_1 * b_im_low;
    ir_low_2 <= u_im_1 * b_re_low;
  end

  // complex sum with the rounding constant, signs set by the mode
  logic signed [SUM_WIDTH-1:0] rr;
  logic signed [SUM_WIDTH-1:0] ii;
  logic signed [SUM_WIDTH-1:0] ri;
  logic signed [SUM_WIDTH-1:0] ir;

  assign rr = (SUM_WIDTH'(rr_high_2) <<< 10) + SUM_WIDTH'(rr_low_2);
  assign ii = (SUM_WIDTH'(ii_high_2) <<< 10) + SUM_WIDTH'(ii_low_2);
  assign ri = (SUM_WIDTH'(ri_high_2) <<< 10) + SUM_WIDTH'(ri_low_2);
  assign ir = (SUM_WIDTH'(ir_high_2) <<< 10) + SUM_WIDTH'(ir_low_2);

  logic update_3;
  logic signed [X_WIDTH-1:0] y_re_3;
  logic signed [X_WIDTH-1:0] y_im_3;
  logic signed [P_FULL-1:0] product_re_3;
  logic signed [P_FULL-1:0] product_im_3;

  always_ff @(posedge clk) begin
    update_3 <= update_2;
    y_re_3 <= y_re_2;
    y_im_3 <= y_im_2;
    if (update_2) begin
      product_re_3 <= P_FULL'((rr - ii + SUM_WIDTH'(1 << 15)) >>> 16);
      product_im_3 <= P_FULL'((ri + ir + SUM_WIDTH'(1 << 15)) >>> 16);
    end else begin
      product_re_3 <= P_FULL'((rr + ii + SUM_WIDTH'(1 << 15)) >>> 16);
      product_im_3 <= P_FULL'((ri - ir + SUM_WIDTH'(1 << 15)) >>> 16);
    end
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

  always_ff @(posedge clk) begin
    result_re <= update_3 ? subtract(y_re_3, product_re_3) : L_WIDTH'(product_re_3);
    result_im <= update_3 ? subtract(y_im_3, product_im_3) : L_WIDTH'(product_im_3);
  end

endmodule
