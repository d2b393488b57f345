`timescale 1ns/1ps

module qrd_dot_tree_tb;
  import qrd_pkg::*;

  localparam int INPUT_WIDTH = 188;
  localparam int OUTPUT_WIDTH = 126;

  logic clk = 1'b0;

  always #0.4165 clk = !clk;

  logic [3:0][L_WIDTH-1:0] l_re;
  logic [3:0][L_WIDTH-1:0] l_im;
  logic [3:0] row_mask;
  logic signed [D_WIDTH-1:0] d_all_re;
  logic signed [D_WIDTH-1:0] d_all_im;
  logic signed [D_WIDTH-1:0] d_low_re;
  logic signed [D_WIDTH-1:0] d_low_im;
  logic signed [D_WIDTH-1:0] d_high_re;
  logic signed [D_WIDTH-1:0] d_high_im;

  qrd_dot_tree u_tree (
    .clk       (clk),
    .l_re      (l_re),
    .l_im      (l_im),
    .row_mask  (row_mask),
    .d_all_re  (d_all_re),
    .d_all_im  (d_all_im),
    .d_low_re  (d_low_re),
    .d_low_im  (d_low_im),
    .d_high_re (d_high_re),
    .d_high_im (d_high_im)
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

    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/unit_dot_tree.hex";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "qrd_dot_tree_tb FAIL cannot open %s", path);
    void'($fgets(line, file));
    while ($fscanf(file, "%h\n", value) == 1) vectors.push_back(value);
    $fclose(file);
    if (vectors.size() == 0) $fatal(1, "qrd_dot_tree_tb FAIL no vectors");

    {l_re, l_im, row_mask} = '0;
    for (int cycle = 0; cycle < vectors.size() + TREE_LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= TREE_LATENCY) begin
        expected = vectors[cycle - TREE_LATENCY][OUTPUT_WIDTH-1:0];
        actual = {d_all_re, d_all_im, d_low_re, d_low_im, d_high_re, d_high_im};
        if (actual !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch at vector %0d: inputs %h", cycle - TREE_LATENCY, vectors[cycle - TREE_LATENCY][INPUT_WIDTH+OUTPUT_WIDTH-1:OUTPUT_WIDTH]);
            $display("  output   %h", actual);
            $display("  expected %h", expected);
          end
        end
      end
      if (cycle < vectors.size()) {l_re, l_im, row_mask} = vectors[cycle][INPUT_WIDTH+OUTPUT_WIDTH-1:OUTPUT_WIDTH];
    end

    if (errors != 0) $fatal(1, "qrd_dot_tree_tb FAIL %0d of %0d vectors", errors, vectors.size());
    $display("qrd_dot_tree_tb PASS %0d vectors", vectors.size());
    $finish;
  end

endmodule
