`timescale 1ns/1ps

module qrd_phase_tb;
  import qrd_pkg::*;

  localparam int INPUT_WIDTH = 184;
  localparam int OUTPUT_WIDTH = 160;

  logic clk = 1'b0;

  always #0.4165 clk = !clk;

  logic signed [X_WIDTH-1:0] x_re;
  logic signed [X_WIDTH-1:0] x_im;
  logic [S_WIDTH-1:0] s;
  logic [S_WIDTH-1:0] a;
  logic [Q_WIDTH-1:0] s_q;
  logic a_zero;
  logic [Y_WIDTH-1:0] a_y;
  logic signed [E_WIDTH-1:0] a_e;
  logic [Q_WIDTH-1:0] a_q;
  logic signed [P_WIDTH-1:0] phase_re;
  logic signed [P_WIDTH-1:0] phase_im;
  logic signed [X_WIDTH-1:0] alpha_re;
  logic signed [X_WIDTH-1:0] alpha_im;
  logic signed [PG_WIDTH-1:0] pg_re;
  logic signed [PG_WIDTH-1:0] pg_im;
  logic [S_WIDTH-1:0] w;

  qrd_phase u_phase (
    .clk      (clk),
    .x_re     (x_re),
    .x_im     (x_im),
    .s        (s),
    .a        (a),
    .s_q      (s_q),
    .a_zero   (a_zero),
    .a_y      (a_y),
    .a_e      (a_e),
    .a_q      (a_q),
    .phase_re (phase_re),
    .phase_im (phase_im),
    .alpha_re (alpha_re),
    .alpha_im (alpha_im),
    .pg_re    (pg_re),
    .pg_im    (pg_im),
    .w        (w)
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

    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/unit_phase.hex";
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "qrd_phase_tb FAIL cannot open %s", path);
    void'($fgets(line, file));
    while ($fscanf(file, "%h\n", value) == 1) vectors.push_back(value);
    $fclose(file);
    if (vectors.size() == 0) $fatal(1, "qrd_phase_tb FAIL no vectors");

    {x_re, x_im, s, a, s_q, a_zero, a_y, a_e, a_q} = '0;
    for (int cycle = 0; cycle < vectors.size() + PHASE_LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= PHASE_LATENCY) begin
        expected = vectors[cycle - PHASE_LATENCY][OUTPUT_WIDTH-1:0];
        actual = {phase_re, phase_im, alpha_re, alpha_im, pg_re, pg_im, w};
        if (actual !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch at vector %0d: inputs %h", cycle - PHASE_LATENCY, vectors[cycle - PHASE_LATENCY][INPUT_WIDTH+OUTPUT_WIDTH-1:OUTPUT_WIDTH]);
            $display("  output   %h", actual);
            $display("  expected %h", expected);
          end
        end
      end
      if (cycle < vectors.size()) {x_re, x_im, s, a, s_q, a_zero, a_y, a_e, a_q} = vectors[cycle][INPUT_WIDTH+OUTPUT_WIDTH-1:OUTPUT_WIDTH];
    end

    if (errors != 0) $fatal(1, "qrd_phase_tb FAIL %0d of %0d vectors", errors, vectors.size());
    $display("qrd_phase_tb PASS %0d vectors", vectors.size());
    $finish;
  end

endmodule
