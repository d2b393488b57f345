`timescale 1ns/1ps

module qrd_lane_tb;
  import qrd_pkg::*;

  localparam int INPUT_WIDTH = 119;
  localparam int OUTPUT_WIDTH = 46;

  logic clk = 1'b0;

  always #0.4165 clk = !clk;

  logic update;
  logic signed [U_WIDTH-1:0] u_re;
  logic signed [U_WIDTH-1:0] u_im;
  logic signed [D_WIDTH-1:0] b_re;
  logic signed [D_WIDTH-1:0] b_im;
  logic signed [X_WIDTH-1:0] y_re;
  logic signed [X_WIDTH-1:0] y_im;
  logic signed [L_WIDTH-1:0] result_re;
  logic signed [L_WIDTH-1:0] result_im;

  qrd_lane u_lane (
    .clk       (clk),
    .update    (update),
    .u_re      (u_re),
    .u_im      (u_im),
    .b_re      (b_re),
    .b_im      (b_im),
    .y_re      (y_re),
    .y_im      (y_im),
    .result_re (result_re),
    .result_im (result_im)
  );

  logic [INPUT_WIDTH+OUTPUT_WIDTH-1:0] vectors [$];
  logic [OUTPUT_WIDTH-1:0] expected;
  logic [OUTPUT_WIDTH-1:0] actual;
  int errors = 0;

  initial begin
    int file;
    string line;
    string path;
    logic [INPUT_WIDTH+OUTPUT_WIDTH-1:0] value;

    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/unit_lane.hex";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "qrd_lane_tb FAIL cannot open %s", path);
    void'($fgets(line, file));
    while ($fscanf(file, "%h\n", value) == 1) vectors.push_back(value);
    $fclose(file);
    if (vectors.size() == 0) $fatal(1, "qrd_lane_tb FAIL no vectors");

    {update, u_re, u_im, b_re, b_im, y_re, y_im} = '0;
    for (int cycle = 0; cycle < vectors.size() + LANE_LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LANE_LATENCY) begin
        expected = vectors[cycle - LANE_LATENCY][OUTPUT_WIDTH-1:0];
        actual = {result_re, result_im};
        if (actual !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch at vector %0d: inputs %h", cycle - LANE_LATENCY, vectors[cycle - LANE_LATENCY][INPUT_WIDTH+OUTPUT_WIDTH-1:OUTPUT_WIDTH]);
            $display("  output   %h", actual);
            $display("  expected %h", expected);
          end
        end
      end
      if (cycle < vectors.size()) {update, u_re, u_im, b_re, b_im, y_re, y_im} = vectors[cycle][INPUT_WIDTH+OUTPUT_WIDTH-1:OUTPUT_WIDTH];
    end

    if (errors != 0) $fatal(1, "qrd_lane_tb FAIL %0d of %0d vectors", errors, vectors.size());
    $display("qrd_lane_tb PASS %0d vectors", vectors.size());
    $finish;
  end

endmodule
