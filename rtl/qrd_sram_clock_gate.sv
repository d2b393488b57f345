module qrd_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // the strongest gate of the kit, because it drives the SRAM's 25 fF clock
  // pin alone and no tree step resizes a clock gate
  ICGx8DC_ASAP7_75t_L u_cell (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
