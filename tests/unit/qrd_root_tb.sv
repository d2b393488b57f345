`timescale 1ns/1ps

module qrd_root_tb;
  import qrd_pkg::*;

  localparam int WIDTH = 101;

  logic clk = 1'b0;

  always #0.4165 clk = !clk;

  logic [S_WIDTH-1:0] s;
  logic zero;
  logic [Y_WIDTH-1:0] y;
  logic signed [E_WIDTH-1:0] e;
  logic [Q_WIDTH-1:0] q;
  logic [Y_WIDTH-1:0] ys;

  qrd_root u_root (
    .clk  (clk),
    .s    (s),
    .zero (zero),
    .y    (y),
    .e    (e),
    .q    (q),
    .ys   (ys)
  );

  logic [WIDTH-1:0] vectors [$];
  logic [S_WIDTH-1:0] expected_s;
  logic expected_zero;
  logic [Y_WIDTH-1:0] expected_y;
  logic [E_WIDTH-1:0] expected_e;
  logic [Q_WIDTH-1:0] expected_q;
  logic [Y_WIDTH-1:0] expected_ys;
  int errors = 0;

  initial begin
    int file;
    string line;
    string path;
    logic [WIDTH-1:0] value;

    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/unit_root.hex";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "qrd_root_tb FAIL cannot open %s", path);
    void'($fgets(line, file));
    while ($fscanf(file, "%h\n", value) == 1) vectors.push_back(value);
    $fclose(file);
    if (vectors.size() == 0) $fatal(1, "qrd_root_tb FAIL no vectors");

    s = '0;
    for (int cycle = 0; cycle < vectors.size() + ROOT_LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= ROOT_LATENCY) begin
        {expected_s, expected_zero, expected_y, expected_e, expected_q, expected_ys} = vectors[cycle - ROOT_LATENCY];
        if ({zero, y, e, q, ys} !== {expected_zero, expected_y, expected_e, expected_q, expected_ys}) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch s %h: zero %b y %h e %h q %h ys %h, expected %b %h %h %h %h", expected_s,
                     zero, y, e, q, ys, expected_zero, expected_y, expected_e, expected_q, expected_ys);
          end
        end
      end
      if (cycle < vectors.size()) s = vectors[cycle][WIDTH-1 -: S_WIDTH];
    end

    if (errors != 0) $fatal(1, "qrd_root_tb FAIL %0d of %0d vectors", errors, vectors.size());
    $display("qrd_root_tb PASS %0d vectors", vectors.size());
    $finish;
  end

endmodule
