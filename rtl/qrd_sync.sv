module qrd_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit TEST_BYPASS = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bypass,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // rst_n is synchronous, tie it high where no reset is wanted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  // Test mode takes the input straight through. The input passes a gate of its
  // own that synthesis keeps, so that with bypass held low no path from the
  // raw input reaches past the synchronizer, as a mux merged into the logic
  // behind it would leave.
  if (TEST_BYPASS) begin : g_bypass
    logic [WIDTH-1:0] passed;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      (* keep *)
      AND2x2_ASAP7_75t_L u_bypass_gate (
        .A (d[i]),
        .B (bypass),
        .Y (passed[i])
      );
    end

    assign q = passed | (stage2 & {WIDTH{!bypass}});
  end else begin : g_plain
    logic unused_bypass;

    assign unused_bypass = bypass;
    assign q = stage2;
  end

endmodule
