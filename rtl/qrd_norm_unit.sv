module qrd_norm_unit
  import qrd_pkg::*;
#(
  parameter int ENGINE_COUNT = ENGINES
) (
  input  logic                     clk,

  input  logic [3:0][X_WIDTH-1:0]  x_re [ENGINE_COUNT],
  input  logic [3:0][X_WIDTH-1:0]  x_im [ENGINE_COUNT],
  input  logic [3:0]               row_mask [ENGINE_COUNT],
  input  logic [1:0]               lead_row [ENGINE_COUNT],
  output logic [S_WIDTH-1:0]       s [ENGINE_COUNT],
  output logic [S_WIDTH-1:0]       a [ENGINE_COUNT],

  input  logic [S_WIDTH-1:0]       root_in [ENGINE_COUNT],
  output logic                     root_zero [ENGINE_COUNT],
  output logic [Y_WIDTH-1:0]       root_y [ENGINE_COUNT],
  output logic [E_WIDTH-1:0]       root_e [ENGINE_COUNT],
  output logic [Q_WIDTH-1:0]       root_q [ENGINE_COUNT],
  output logic [Y_WIDTH-1:0]       root_ys [ENGINE_COUNT]
);

  for (genvar e = 0; e < ENGINE_COUNT; e++) begin : g_engine
    qrd_sumsq u_sumsq (
      .clk      (clk),
      .x_re     (x_re[e]),
      .x_im     (x_im[e]),
      .row_mask (row_mask[e]),
      .lead_row (lead_row[e]),
      .s        (s[e]),
      .a        (a[e])
    );

    qrd_root u_root (
      .clk  (clk),
      .s    (root_in[e]),
      .zero (root_zero[e]),
      .y    (root_y[e]),
      .e    (root_e[e]),
      .q    (root_q[e]),
      .ys   (root_ys[e])
    );
  end

endmodule
