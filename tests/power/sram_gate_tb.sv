module sram_gate_tb;

  logic         clk = 1'b0;
  logic         enable = 1'b0;
  logic         test_enable = 1'b0;
  logic         write = 1'b0;
  logic [7:0]   address = '0;
  logic [127:0] write_data = '0;
  logic [127:0] read_data;
  int           errors = 0;

  qrd_sram_256x128 dut (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (enable),
    .write       (write),
    .address     (address),
    .write_data  (write_data),
    .read_data   (read_data)
  );

  always #0.5 clk = !clk;

  // rises of the SRAM's clock in each cycle, seen at the macro's pin
  int rises = 0;

  always @(posedge dut.u_ram.clk) rises++;

  task automatic expect_cycles(string name, int cycles, int expected);
    int start;
    start = rises;
    repeat (cycles) @(negedge clk);
    if (rises - start != expected) begin
      $display("ERROR: %s: %0d rises of the SRAM clock in %0d cycles, %0d expected", name, rises - start, cycles, expected);
      errors++;
    end else begin
      $display("sram gate %s: %0d rises in %0d cycles", name, rises - start, cycles);
    end
  endtask

  initial begin
    @(negedge clk);

    // idle, then one access in every third cycle
    expect_cycles("idle", 20, 0);
    fork
      expect_cycles("accesses", 30, 10);
      repeat (10) begin
        enable = 1'b1;
        write = 1'b1;
        address = address + 8'd1;
        write_data = {4{$urandom}};
        @(negedge clk);
        enable = 1'b0;
        write = 1'b0;
        repeat (2) @(negedge clk);
      end
    join

    // read data held while the clock is stopped
    enable = 1'b1;
    address = 8'd10;
    @(negedge clk);
    enable = 1'b0;
    address = 8'd3;
    write_data = '1;
    repeat (5) @(negedge clk);
    if (read_data !== dut.u_ram.mem[10]) begin
      $display("ERROR: read data changed while the SRAM was disabled");
      errors++;
    end

    // scan shift opens the gate in every cycle
    test_enable = 1'b1;
    expect_cycles("shift", 25, 25);
    test_enable = 1'b0;
    expect_cycles("after shift", 10, 0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
