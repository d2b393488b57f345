module qrd_reflector_unit
  import qrd_pkg::*;
#(
  parameter int ENGINE_COUNT = ENGINES
) (
  input  logic                      clk,

  input  logic [X_WIDTH-1:0]        x_re [ENGINE_COUNT],
  input  logic [X_WIDTH-1:0]        x_im [ENGINE_COUNT],
  input  logic [S_WIDTH-1:0]        s [ENGINE_COUNT],
  input  logic [S_WIDTH-1:0]        a [ENGINE_COUNT],
  input  logic [Q_WIDTH-1:0]        s_q [ENGINE_COUNT],
  input  logic                      a_zero [ENGINE_COUNT],
  input  logic [Y_WIDTH-1:0]        a_y [ENGINE_COUNT],
  input  logic [E_WIDTH-1:0]        a_e [ENGINE_COUNT],
  input  logic [Q_WIDTH-1:0]        a_q [ENGINE_COUNT],
  output logic [X_WIDTH-1:0]        alpha_re [ENGINE_COUNT],
  output logic [X_WIDTH-1:0]        alpha_im [ENGINE_COUNT],
  output logic [PG_WIDTH-1:0]       pg_re [ENGINE_COUNT],
  output logic [PG_WIDTH-1:0]       pg_im [ENGINE_COUNT],
  output logic [S_WIDTH-1:0]        w [ENGINE_COUNT],

  input  logic [3:0][PG_WIDTH-1:0]  z_re [ENGINE_COUNT],
  input  logic [3:0][PG_WIDTH-1:0]  z_im [ENGINE_COUNT],
  input  logic [3:0]                w_zero [ENGINE_COUNT],
  input  logic [3:0][Y_WIDTH-1:0]   w_ys [ENGINE_COUNT],
  input  logic [3:0][E_WIDTH-1:0]   w_e [ENGINE_COUNT],
  output logic [3:0][U_WIDTH-1:0]   u_re [ENGINE_COUNT],
  output logic [3:0][U_WIDTH-1:0]   u_im [ENGINE_COUNT]
);

  for (genvar e = 0; e < ENGINE_COUNT; e++) begin : g_engine
    logic [P_WIDTH-1:0] unused_phase_re;
    logic [P_WIDTH-1:0] unused_phase_im;

    qrd_phase u_phase (
      .clk      (clk),
      .x_re     (x_re[e]),
      .x_im     (x_im[e]),
      .s        (s[e]),
      .a        (a[e]),
      .s_q      (s_q[e]),
      .a_zero   (a_zero[e]),
      .a_y      (a_y[e]),
      .a_e      (a_e[e]),
      .a_q      (a_q[e]),
      .phase_re (unused_phase_re),
      .phase_im (unused_phase_im),
      .alpha_re (alpha_re[e]),
      .alpha_im (alpha_im[e]),
      .pg_re    (pg_re[e]),
      .pg_im    (pg_im[e]),
      .w        (w[e])
    );

    qrd_vector u_vector (
      .clk    (clk),
      .z_re   (z_re[e]),
      .z_im   (z_im[e]),
      .w_zero (w_zero[e]),
      .w_ys   (w_ys[e]),
      .w_e    (w_e[e]),
      .u_re   (u_re[e]),
      .u_im   (u_im[e])
    );
  end

endmodule
