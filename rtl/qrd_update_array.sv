module qrd_update_array
  import qrd_pkg::*;
#(
  parameter int ENGINE_COUNT = ENGINES
) (
  input  logic                     clk,

  input  logic                     update [ENGINE_COUNT],
  input  logic [3:0][U_WIDTH-1:0]  u_re [ENGINE_COUNT],
  input  logic [3:0][U_WIDTH-1:0]  u_im [ENGINE_COUNT],
  input  logic [3:0][D_WIDTH-1:0]  b_re [ENGINE_COUNT],
  input  logic [3:0][D_WIDTH-1:0]  b_im [ENGINE_COUNT],
  input  logic [3:0][X_WIDTH-1:0]  y_re [ENGINE_COUNT],
  input  logic [3:0][X_WIDTH-1:0]  y_im [ENGINE_COUNT],
  output logic [3:0][L_WIDTH-1:0]  result_re [ENGINE_COUNT],
  output logic [3:0][L_WIDTH-1:0]  result_im [ENGINE_COUNT],

  input  logic [3:0]               row_mask [ENGINE_COUNT],
  output logic [D_WIDTH-1:0]       d_all_re [ENGINE_COUNT],
  output logic [D_WIDTH-1:0]       d_all_im [ENGINE_COUNT],
  output logic [D_WIDTH-1:0]       d_low_re [ENGINE_COUNT],
  output logic [D_WIDTH-1:0]       d_low_im [ENGINE_COUNT],
  output logic [D_WIDTH-1:0]       d_high_re [ENGINE_COUNT],
  output logic [D_WIDTH-1:0]       d_high_im [ENGINE_COUNT]
);

  // four lanes and one adder tree an engine, lane i on row i
  for (genvar e = 0; e < ENGINE_COUNT; e++) begin : g_engine
    for (genvar i = 0; i < 4; i++) begin : g_lane
      qrd_lane u_lane (
        .clk       (clk),
        .update    (update[e]),
        .u_re      (u_re[e][i]),
        .u_im      (u_im[e][i]),
        .b_re      (b_re[e][i]),
        .b_im      (b_im[e][i]),
        .y_re      (y_re[e][i]),
        .y_im      (y_im[e][i]),
        .result_re (result_re[e][i]),
        .result_im (result_im[e][i])
      );
    end

    qrd_dot_tree u_tree (
      .clk       (clk),
      .l_re      (result_re[e]),
      .l_im      (result_im[e]),
      .row_mask  (row_mask[e]),
      .d_all_re  (d_all_re[e]),
      .d_all_im  (d_all_im[e]),
      .d_low_re  (d_low_re[e]),
      .d_low_im  (d_low_im[e]),
      .d_high_re (d_high_re[e]),
      .d_high_im (d_high_im[e])
    );
  end

endmodule
