module qrd_exponent_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic        beat_ready,
  input  logic        beat_second,
  input  logic [5:0]  beat_exponent,
  input  logic        beat_start,
  input  logic        beat_last,
  input  logic        fill_bank,
  input  logic [7:0]  fill_position,
  input  logic        read_bank,
  input  logic [5:0]  read_quad,
  output logic [7:0]  read_tone [4]
);

  // a row holds a quad as four {end, start, exponent} fields, and the staging
  // row is copied whole after every tone, so no row needs a hold path
  logic [7:0] staging [4];
  logic       row_write;
  logic [6:0] row_index;
  logic [1:0] slot;

  assign slot = fill_position[1:0];

  // a tone kept after one that ended its burst with ingress_last opens a new
  // burst, so a cut partial tone or a dropped beat leaves the flag as it was
  logic previous_ended;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_ended <= 1'b0;
    end else if (beat_valid && beat_ready && beat_second) begin
      previous_ended <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        staging[p] <= '0;
      end
      row_write <= 1'b0;
      row_index <= '0;
    end else begin
      if (beat_valid && beat_ready && !beat_second) begin
        staging[slot] <= {1'b0, beat_start || previous_ended, beat_exponent};
      end
      if (beat_valid && beat_ready && beat_second) begin
        staging[slot][7] <= beat_last;
      end
      row_write <= beat_valid && beat_ready && beat_second;
      row_index <= {fill_bank, fill_position[7:2]};
    end
  end

  // rows
  logic [31:0] row [128];
  logic [31:0] row_input;

  assign row_input = rst_n ? {staging[3], staging[2], staging[1], staging[0]} : '0;

  for (genvar i = 0; i < 128; i++) begin : g_row
    logic row_clk;

    qrd_clock_gate u_gate (
      .clk         (clk),
      .enable      ((row_write && row_index == i[6:0]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [31:0] value;

    always_ff @(posedge row_clk) begin
      value <= row_input;
    end

    assign row[i] = value;
  end

  // read port
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      read_tone[p] <= row[{read_bank, read_quad}][8*p +: 8];
    end
  end

endmodule
