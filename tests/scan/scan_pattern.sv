module scan_pattern #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  int unsigned delay [CHAINS];
  logic        invert [CHAINS];
  int unsigned checked [CHAINS];
  int unsigned wrong [CHAINS];
  int unsigned pattern_length;
  int unsigned longest;
  int unsigned errors;
  logic [CHAINS-1:0] sent [$];

  initial begin
    scan_in = '0;
    pattern_length = 100;
    void'($value$plusargs("pattern=%d", pattern_length));

    // chain lengths in shift cycles and their inversion
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned inverted;
      if (!$value$plusargs($sformatf("delay_%0d=%%d", chain), delay[chain])) begin
        $fatal(1, "no +delay_%0d", chain);
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), inverted)) begin
        $fatal(1, "no +invert_%0d", chain);
      end
      invert[chain] = inverted[0];
      checked[chain] = 0;
      wrong[chain] = 0;
      if (delay[chain] > longest) begin
        longest = delay[chain];
      end
    end

    // Each bit is driven 2 ns after a rising edge and read 8 ns after one,
    // clear of the lockup latches, which move on the falling edge.
    errors = 0;
    for (int unsigned cycle = 0; cycle < longest + pattern_length; cycle++) begin
      @(posedge clk);
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom_range(1, 0));
      end
      sent.push_back(scan_in);
      #6;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= delay[chain] && cycle < delay[chain] + pattern_length) begin
          logic expected;
          expected = sent[cycle - delay[chain]][chain] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 3) begin
              $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d cycles, %s, %0d of %0d bits wrong", chain, delay[chain],
               invert[chain] ? "inverted" : "not inverted", wrong[chain], checked[chain]);
      errors += wrong[chain];
    end
    if (errors != 0) begin
      $error("%0d scan bits wrong", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
