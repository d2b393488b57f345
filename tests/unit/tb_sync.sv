`timescale 1ns/1ps

module tb_sync;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       bypass = 1'b0;
  logic [3:0] d = '0;
  logic [3:0] q;
  logic [3:0] history [3];
  int         errors = 0;

  always #0.4165 clk = !clk;

  qrd_sync #(.WIDTH(4), .RESET_VALUE(4'b1010)) dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .bypass (bypass),
    .d      (d),
    .q      (q)
  );

  task automatic check(logic condition, string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  initial begin
    // reset loads the reset value into both stages
    d <= 4'b0101;
    repeat (3) @(posedge clk);
    #0.1;
    check(q === 4'b1010, $sformatf("reset value %b", q));

    // two edges from input to output
    rst_n <= 1'b1;
    for (int k = 0; k < 40; k++) begin
      @(posedge clk);
      history[2] = history[1];
      history[1] = history[0];
      history[0] = d;
      d <= 4'($urandom);
      #0.1;
      if (k >= 2) begin
        check(q === history[1], $sformatf("q %b, expected %b", q, history[1]));
      end
    end

    // bypass passes the input straight through
    bypass <= 1'b1;
    for (int k = 0; k < 8; k++) begin
      @(posedge clk);
      d <= 4'($urandom);
      #0.1;
      check(q === d, $sformatf("bypass q %b, d %b", q, d));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
