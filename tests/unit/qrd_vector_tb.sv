`timescale 1ns/1ps

module qrd_vector_tb;
  import qrd_pkg::*;

  localparam int INPUT_WIDTH = 272;
  localparam int OUTPUT_WIDTH = 144;

  logic clk = 1'b0;

  always #0.4165 clk = !clk;

  logic [3:0][PG_WIDTH-1:0] z_re;
  logic [3:0][PG_WIDTH-1:0] z_im;
  logic [3:0] w_zero;
  logic [3:0][Y_WIDTH-1:0] w_ys;
  logic [3:0][E_WIDTH-1:0] w_e;
  logic [3:0][U_WIDTH-1:0] u_re;
  logic [3:0][U_WIDTH-1:0] u_im;

  qrd_vector u_vector (
    .clk    (clk),
    .z_re   (z_re),
    .z_im   (z_im),
    .w_zero (w_zero),
    .w_ys   (w_ys),
    .w_e    (w_e),
    .u_re   (u_re),
    .u_im   (u_im)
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

    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/unit_vector.hex";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "qrd_vector_tb FAIL cannot open %s", path);
    void'($fgets(line, file));
    while ($fscanf(file, "%h\n", value) == 1) vectors.push_back(value);
    $fclose(file);
    if (vectors.size() == 0) $fatal(1, "qrd_vector_tb FAIL no vectors");

    {z_re, z_im, w_zero, w_ys, w_e} = '0;
    for (int cycle = 0; cycle < vectors.size() + VECTOR_LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= VECTOR_LATENCY) begin
        expected = vectors[cycle - VECTOR_LATENCY][OUTPUT_WIDTH-1:0];
        actual = {u_re, u_im};
        if (actual !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch at vector %0d: inputs %h", cycle - VECTOR_LATENCY, vectors[cycle - VECTOR_LATENCY][INPUT_WIDTH+OUTPUT_WIDTH-1:OUTPUT_WIDTH]);
            $display("  output   %h", actual);
            $display("  expected %h", expected);
          end
        end
      end
      if (cycle < vectors.size()) {z_re, z_im, w_zero, w_ys, w_e} = vectors[cycle][INPUT_WIDTH+OUTPUT_WIDTH-1:OUTPUT_WIDTH];
    end

    if (errors != 0) $fatal(1, "qrd_vector_tb FAIL %0d of %0d vectors", errors, vectors.size());
    $display("qrd_vector_tb PASS %0d vectors", vectors.size());
    $finish;
  end

endmodule
