module qrd_sumsq
  import qrd_pkg::*;
#(
  parameter bit STAGE_CLOCKS = 1'b0
) (
  input  logic                           clk,
  input  logic [2:0]                     stage_clk,
  input  logic [3:0][X_WIDTH-1:0]        x_re,
  input  logic [3:0][X_WIDTH-1:0]        x_im,
  input  logic [3:0]                     row_mask,
  input  logic [1:0]                     lead_row,
  output logic [S_WIDTH-1:0]             s,
  output logic [S_WIDTH-1:0]             a
);

  localparam int SQUARE_WIDTH = 2 * X_WIDTH - 1;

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

  // operand registers, since the operands come through the store's select
  logic [3:0][X_WIDTH-1:0] x_re_0;
  logic [3:0][X_WIDTH-1:0] x_im_0;
  logic [3:0] row_mask_0;
  logic [1:0] lead_row_0;

  always_ff @(posedge clock[0]) begin
    x_re_0 <= x_re;
    x_im_0 <= x_im;
    row_mask_0 <= row_mask;
    lead_row_0 <= lead_row;
  end

  // squares of every component
  logic [3:0][SQUARE_WIDTH-1:0] square_re;
  logic [3:0][SQUARE_WIDTH-1:0] square_im;
  logic [3:0] row_mask_1;
  logic [1:0] lead_row_1;

  always_ff @(posedge clock[1]) begin
    for (int row = 0; row < 4; row++) begin
      square_re[row] <= SQUARE_WIDTH'($signed(x_re_0[row]) * $signed(x_re_0[row]));
      square_im[row] <= SQUARE_WIDTH'($signed(x_im_0[row]) * $signed(x_im_0[row]));
    end
    row_mask_1 <= row_mask_0;
    lead_row_1 <= lead_row_0;
  end

  // the mask clears single squares, so the eight terms add in one tree
  logic [S_WIDTH+1:0] total;
  logic [S_WIDTH-1:0] lead;
  logic [SQUARE_WIDTH-1:0] term_re [4];
  logic [SQUARE_WIDTH-1:0] term_im [4];

  always_comb begin
    total = '0;
    for (int row = 0; row < 4; row++) begin
      term_re[row] = row_mask_1[row] ? square_re[row] : '0;
      term_im[row] = row_mask_1[row] ? square_im[row] : '0;
      total = total + (S_WIDTH+2)'(term_re[row]) + (S_WIDTH+2)'(term_im[row]);
    end
  end

  assign lead = S_WIDTH'(square_re[lead_row_1]) + S_WIDTH'(square_im[lead_row_1]);

  always_ff @(posedge clock[2]) begin
    s <= total[S_WIDTH+1:S_WIDTH] != 2'b00 ? '1 : total[S_WIDTH-1:0];
    a <= lead;
  end

endmodule
