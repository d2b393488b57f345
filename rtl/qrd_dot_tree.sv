module qrd_dot_tree
  import qrd_pkg::*;
#(
  parameter bit STAGE_CLOCKS = 1'b0
) (
  input  logic                        clk,
  input  logic                        all_clk,
  input  logic                        pair_clk,
  input  logic [3:0][L_WIDTH-1:0]     l_re,
  input  logic [3:0][L_WIDTH-1:0]     l_im,
  input  logic [3:0]                  row_mask,
  output logic signed [D_WIDTH-1:0]   d_all_re,
  output logic signed [D_WIDTH-1:0]   d_all_im,
  output logic signed [D_WIDTH-1:0]   d_low_re,
  output logic signed [D_WIDTH-1:0]   d_low_im,
  output logic signed [D_WIDTH-1:0]   d_high_re,
  output logic signed [D_WIDTH-1:0]   d_high_im
);

  localparam int SUM_WIDTH = L_WIDTH + 2;
  localparam int D_MAX = (1 << (D_WIDTH - 1)) - 1;

  function automatic logic signed [D_WIDTH-1:0] saturate(input logic signed [SUM_WIDTH-1:0] sum);
    if (sum > SUM_WIDTH'(D_MAX)) begin
      return D_WIDTH'(D_MAX);
    end
    if (sum < -SUM_WIDTH'(D_MAX + 1)) begin
      return D_WIDTH'(-(D_MAX + 1));
    end
    return D_WIDTH'(sum);
  endfunction

  function automatic logic signed [SUM_WIDTH-1:0] lane(input logic [L_WIDTH-1:0] value, input logic enable);
    return enable ? SUM_WIDTH'($signed(value)) : '0;
  endfunction

  logic signed [SUM_WIDTH-1:0] all_re;
  logic signed [SUM_WIDTH-1:0] all_im;
  logic signed [SUM_WIDTH-1:0] low_re;
  logic signed [SUM_WIDTH-1:0] low_im;
  logic signed [SUM_WIDTH-1:0] high_re;
  logic signed [SUM_WIDTH-1:0] high_im;

  // the lane pairs are not masked, the packed issues use all four lanes
  assign all_re = lane(l_re[0], row_mask[0]) + lane(l_re[1], row_mask[1]) + lane(l_re[2], row_mask[2]) + lane(l_re[3], row_mask[3]);
  assign all_im = lane(l_im[0], row_mask[0]) + lane(l_im[1], row_mask[1]) + lane(l_im[2], row_mask[2]) + lane(l_im[3], row_mask[3]);
  assign low_re = lane(l_re[0], 1'b1) + lane(l_re[1], 1'b1);
  assign low_im = lane(l_im[0], 1'b1) + lane(l_im[1], 1'b1);
  assign high_re = lane(l_re[2], 1'b1) + lane(l_re[3], 1'b1);
  assign high_im = lane(l_im[2], 1'b1) + lane(l_im[3], 1'b1);

  // The pair sums feed only the packed issue, so they have a clock of their own. On its own the tree
  // runs both on clk.
  logic all_clock;
  logic pair_clock;

  if (STAGE_CLOCKS) begin : g_stage_clocks
    logic unused;

    assign all_clock = all_clk;
    assign pair_clock = pair_clk;
    assign unused = clk;
  end else begin : g_free_clock
    logic [1:0] unused;

    assign all_clock = clk;
    assign pair_clock = clk;
    assign unused = {all_clk, pair_clk};
  end

  always_ff @(posedge all_clock) begin
    d_all_re <= saturate(all_re);
    d_all_im <= saturate(all_im);
  end

  always_ff @(posedge pair_clock) begin
    d_low_re <= saturate(low_re);
    d_low_im <= saturate(low_im);
    d_high_re <= saturate(high_re);
    d_high_im <= saturate(high_im);
  end

endmodule
