module qrd_root
  import qrd_pkg::*;
#(
  parameter bit STAGE_CLOCKS = 1'b0
) (
  input  logic                clk,
  input  logic [6:0]          stage_clk,
  input  logic [S_WIDTH-1:0]  s,
  output logic                zero,
  output logic [Y_WIDTH-1:0]  y,
  output logic signed [E_WIDTH-1:0] e,
  output logic [Q_WIDTH-1:0]  q,
  output logic [Y_WIDTH-1:0]  ys
);

  // One clock a stage, gated by the engine's issue slots. On its own the unit runs every stage on clk.
  logic [6:0] clock;

  if (STAGE_CLOCKS) begin : g_stage_clocks
    logic unused;

    assign clock = stage_clk;
    assign unused = clk;
  end else begin : g_free_clock
    logic [6:0] unused;

    assign clock = {7{clk}};
    assign unused = stage_clk;
  end

  // normalize by an even shift
  logic [4:0] pair_zeros;
  logic [17:0] normalized;

  always_comb begin
    pair_zeros = 5'd19;
    for (int pair = 18; pair >= 0; pair--) begin
      if (s[S_WIDTH-1-2*pair -: 2] != 2'b00) begin
        pair_zeros = 5'(pair);
      end
    end
  end

  assign normalized = 18'((s << {pair_zeros, 1'b0}) >> 22);

  logic zero_1;
  logic [4:0] half_shift_1;
  logic [17:0] mantissa_1;

  always_ff @(posedge clock[0]) begin
    zero_1 <= s == '0;
    half_shift_1 <= pair_zeros;
    mantissa_1 <= normalized;
  end

  // seed lookup
  logic zero_2;
  logic [4:0] half_shift_2;
  logic [17:0] mantissa_2;
  logic [15:0] seed_2;
  logic [17:0] square_2;
  logic [24:0] square_scaled_2;

  always_ff @(posedge clock[1]) begin
    zero_2 <= zero_1;
    half_shift_2 <= half_shift_1;
    mantissa_2 <= mantissa_1;
    seed_2 <= qrd_root_seed_pkg::seed(mantissa_1[17:11]);
    square_2 <= qrd_root_seed_pkg::seed_square(mantissa_1[17:11]);
    square_scaled_2 <= qrd_root_seed_pkg::seed_square_scaled(mantissa_1[17:11]);
  end

  // newton correction t3 = 3 - m y0^2, with the index part of m from the table
  logic [17:0] square_product;
  logic [17:0] correction;

  assign square_product = 18'(({square_scaled_2, 11'b0} + 36'(mantissa_2[10:0] * square_2)) >> 18);
  assign correction = 18'(196608 - {2'b0, square_product});

  logic zero_3;
  logic [4:0] half_shift_3;
  logic [17:0] mantissa_3;
  logic [15:0] seed_3;
  logic [17:0] correction_3;

  always_ff @(posedge clock[2]) begin
    zero_3 <= zero_2;
    half_shift_3 <= half_shift_2;
    mantissa_3 <= mantissa_2;
    seed_3 <= seed_2;
    correction_3 <= correction;
  end

  // y0 * t3 in two halves
  logic zero_4;
  logic [4:0] half_shift_4;
  logic [17:0] mantissa_4;
  logic [24:0] newton_high_4;
  logic [24:0] newton_low_4;

  always_ff @(posedge clock[3]) begin
    zero_4 <= zero_3;
    half_shift_4 <= half_shift_3;
    mantissa_4 <= mantissa_3;
    newton_high_4 <= seed_3 * correction_3[17:9];
    newton_low_4 <= seed_3 * correction_3[8:0];
  end

  // y0 * t3 stays below 2^34, so the clamp to 2^17 - 1 never acts
  logic [Y_WIDTH-1:0] inverse;

  assign inverse = Y_WIDTH'(({newton_high_4, 9'b0} + 34'(newton_low_4)) >> 17);

  logic zero_5;
  logic [4:0] half_shift_5;
  logic [17:0] mantissa_5;
  logic [Y_WIDTH-1:0] inverse_5;

  always_ff @(posedge clock[4]) begin
    zero_5 <= zero_4;
    half_shift_5 <= half_shift_4;
    mantissa_5 <= mantissa_4;
    inverse_5 <= inverse;
  end

  // mh * y in two halves, and y * sqrt(2)
  localparam int SCALED_WIDTH = 2 * Y_WIDTH;

  logic zero_6;
  logic [4:0] half_shift_6;
  logic [Y_WIDTH-1:0] inverse_6;
  logic [25:0] root_high_6;
  logic [26:0] root_low_6;
  logic [Y_WIDTH-1:0] scaled_6;

  // y never exceeds 65530, so the rounded product stays below 2^17
  always_ff @(posedge clock[5]) begin
    zero_6 <= zero_5;
    half_shift_6 <= half_shift_5;
    inverse_6 <= inverse_5;
    root_high_6 <= mantissa_5 * inverse_5[16:9];
    root_low_6 <= mantissa_5 * inverse_5[8:0];
    scaled_6 <= Y_WIDTH'((SCALED_WIDTH'(inverse_5) * SCALED_WIDTH'(SQRT2_Q16) + SCALED_WIDTH'(1 << 15)) >> 16);
  end

  logic [Q_WIDTH-1:0] root;

  assign root = Q_WIDTH'(({root_high_6, 9'b0} + 35'(root_low_6)) >> (6'd13 + {1'b0, half_shift_6}));

  always_ff @(posedge clock[6]) begin
    zero <= zero_6;
    y <= zero_6 ? '0 : inverse_6;
    e <= zero_6 ? '0 : E_WIDTH'(signed'({1'b0, half_shift_6}) - 3);
    q <= zero_6 ? '0 : root;
    ys <= zero_6 ? '0 : scaled_6;
  end

endmodule
