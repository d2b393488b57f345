module qrd_feedthrough
  import qrd_pkg::*;
(
  input  logic                clk,
  input  logic [FT_WIDTH-1:0] ft_in,
  output logic [FT_WIDTH-1:0] ft_out
);

  always_ff @(posedge clk) begin
    ft_out <= ft_in;
  end

endmodule
