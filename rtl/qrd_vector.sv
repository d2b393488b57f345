module qrd_vector
  import qrd_pkg::*;
#(
  parameter bit STAGE_CLOCKS = 1'b0
) (
  input  logic                        clk,
  input  logic [2:0]                  stage_clk,
  input  logic [3:0][PG_WIDTH-1:0]    z_re,
  input  logic [3:0][PG_WIDTH-1:0]    z_im,
  input  logic [3:0]                  w_zero,
  input  logic [3:0][Y_WIDTH-1:0]     w_ys,
  input  logic [3:0][E_WIDTH-1:0]     w_e,
  output logic [3:0][U_WIDTH-1:0]     u_re,
  output logic [3:0][U_WIDTH-1:0]     u_im
);

  // One clock a stage, gated by the engine's issue slots. On its own the unit runs every stage on clk.
  logic [2:0] clock;

  if (STAGE_CLOCKS) begin : g_stage_clocks
    logic unused;

    assign clock = stage_clk;
    assign unused = clk;
  end else begin : g_free_clock
    logic [2:0] unused;

    assign clock = {3{clk}};
    assign unused = stage_clk;
  end

  localparam int PRODUCT_WIDTH = PG_WIDTH + Y_WIDTH;
  localparam int U_LIMIT = (1 << (U_WIDTH - 1)) - 1;

  // operand registers, since the operands come through the store's select
  logic [3:0][PG_WIDTH-1:0] z_re_0;
  logic [3:0][PG_WIDTH-1:0] z_im_0;
  logic [3:0]               w_zero_0;
  logic [3:0][Y_WIDTH-1:0]  w_ys_0;
  logic [3:0][E_WIDTH-1:0]  w_e_0;

  always_ff @(posedge clock[0]) begin
    z_re_0 <= z_re;
    z_im_0 <= z_im;
    w_zero_0 <= w_zero;
    w_ys_0 <= w_ys;
    w_e_0 <= w_e;
  end

  // z * ys in two halves
  logic signed [PG_WIDTH+9:0] high_re_1 [4];
  logic signed [PG_WIDTH+9:0] high_im_1 [4];
  logic signed [PG_WIDTH+8:0] low_re_1 [4];
  logic signed [PG_WIDTH+8:0] low_im_1 [4];
  logic [3:0] zero_1;
  logic [4:0] shift_1 [4];

  always_ff @(posedge clock[1]) begin
    for (int lane = 0; lane < 4; lane++) begin
      high_re_1[lane] <= $signed(z_re_0[lane]) * $signed({1'b0, w_ys_0[lane][16:8]});
      high_im_1[lane] <= $signed(z_im_0[lane]) * $signed({1'b0, w_ys_0[lane][16:8]});
      low_re_1[lane] <= $signed(z_re_0[lane]) * $signed({1'b0, w_ys_0[lane][7:0]});
      low_im_1[lane] <= $signed(z_im_0[lane]) * $signed({1'b0, w_ys_0[lane][7:0]});
      shift_1[lane] <= 5'(6'sd16 - $signed(w_e_0[lane]));
    end
    zero_1 <= w_zero_0;
  end

  // sum, scale by 2^ew and saturate symmetrically
  function automatic logic [U_WIDTH-1:0] scale(input logic signed [PG_WIDTH+9:0] high,
                                               input logic signed [PG_WIDTH+8:0] low,
                                               input logic [4:0] shift);
    logic signed [PRODUCT_WIDTH-1:0] product;
    logic signed [PRODUCT_WIDTH-1:0] shifted;
    product = (PRODUCT_WIDTH'(high) <<< 8) + PRODUCT_WIDTH'(low);
    shifted = product >>> shift;
    if (shifted > PRODUCT_WIDTH'(U_LIMIT)) begin
      return U_WIDTH'(U_LIMIT);
    end
    if (shifted < -PRODUCT_WIDTH'(U_LIMIT)) begin
      return U_WIDTH'(-U_LIMIT);
    end
    return U_WIDTH'(shifted);
  endfunction

  always_ff @(posedge clock[2]) begin
    for (int lane = 0; lane < 4; lane++) begin
      u_re[lane] <= zero_1[lane] ? '0 : scale(high_re_1[lane], low_re_1[lane], shift_1[lane]);
      u_im[lane] <= zero_1[lane] ? '0 : scale(high_im_1[lane], low_im_1[lane], shift_1[lane]);
    end
  end

endmodule
