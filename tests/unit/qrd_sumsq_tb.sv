`timescale 1ns/1ps

module qrd_sumsq_tb;
  import qrd_pkg::*;

  localparam int INPUT_WIDTH = 166;
  localparam int OUTPUT_WIDTH = 80;

  logic clk = 1'b0;

  always #0.4165 clk = !clk;

  logic [3:0][X_WIDTH-1:0] x_re;
  logic [3:0][X_WIDTH-1:0] x_im;
  logic [3:0] row_mask;
  logic [1:0] lead_row;
  logic [S_WIDTH-1:0] s;
  logic [S_WIDTH-1:0] a;

  qrd_sumsq u_sumsq (
    .clk      (clk),
    .x_re     (x_re),
    .x_im     (x_im),
    .row_mask (row_mask),
    .lead_row (lead_row),
    .s        (s),
    .a        (a)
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

    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/unit_sumsq.hex";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "qrd_sumsq_tb FAIL cannot open %s", path);
    void'($fgets(line, file));
    while ($fscanf(file, "%h\n", value) == 1) vectors.push_back(value);
    $fclose(file);
    if (vectors.size() == 0) $fatal(1, "qrd_sumsq_tb FAIL no vectors");

    {x_re, x_im, row_mask, lead_row} = '0;
    for (int cycle = 0; cycle < vectors.size() + SUMSQ_LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= SUMSQ_LATENCY) begin
        expected = vectors[cycle - SUMSQ_LATENCY][OUTPUT_WIDTH-1:0];
        actual = {s, a};
        if (actual !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch at vector %0d: inputs %h", cycle - SUMSQ_LATENCY, vectors[cycle - SUMSQ_LATENCY][INPUT_WIDTH+OUTPUT_WIDTH-1:OUTPUT_WIDTH]);
            $display("  output   %h", actual);
            $display("  expected %h", expected);
          end
        end
      end
      if (cycle < vectors.size()) {x_re, x_im, row_mask, lead_row} = vectors[cycle][INPUT_WIDTH+OUTPUT_WIDTH-1:OUTPUT_WIDTH];
    end

    if (errors != 0) $fatal(1, "qrd_sumsq_tb FAIL %0d of %0d vectors", errors, vectors.size());
    $display("qrd_sumsq_tb PASS %0d vectors", vectors.size());
    $finish;
  end

endmodule
