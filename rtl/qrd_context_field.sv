module qrd_context_field #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             load,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] taps [DEPTH+1]
);

  assign taps[0] = data;

  if (DEPTH == 0) begin : g_wire
    logic unused;

    assign unused = clk ^ test_enable ^ load;
  end else begin : g_chain
    logic             field_clk;
    logic [WIDTH-1:0] stage [DEPTH];

    // the whole chain moves once a slot, at the field's own write phase
    qrd_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      stage[0] <= data;
      for (int n = 1; n < DEPTH; n++) begin
        stage[n] <= stage[n-1];
      end
    end

    for (genvar n = 0; n < DEPTH; n++) begin : g_tap
      assign taps[n+1] = stage[n];
    end
  end

endmodule
