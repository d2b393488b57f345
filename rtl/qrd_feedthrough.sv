module qrd_feedthrough
  import qrd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic [FT_WIDTH-1:0] ft_in,
  output logic [FT_WIDTH-1:0] ft_out
);

  // bit 0 of the bundle is its valid
  logic                bundle_valid;
  logic [FT_WIDTH-1:1] bundle_data;
  logic                bundle_clk;

  always_ff @(posedge clk) begin
    bundle_valid <= ft_in[0];
  end

  // The bundle also loads in the cycle after a word, so that it takes the
  // bus's idle value and then holds it, as an ungated station would.
  qrd_clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || ft_in[0] || bundle_valid),
    .test_enable (test_enable),
    .gated_clk   (bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    bundle_data <= ft_in[FT_WIDTH-1:1];
  end

  assign ft_out = {bundle_data, bundle_valid};

endmodule
