module scan_partition_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  always #5 clk = ~clk;

  qrd_partition u_partition (
    .clk           (clk),
    .rst_n         (1'b1),
    .in_valid      (1'b0),
    .in_data       (128'd0),
    .in_tag        (14'd0),
    .out_valid     (),
    .out_data      (),
    .out_tag       (),
    .out_advance   (1'b0),
    .ft_in         (143'd0),
    .ft_out        (),
    .credit_return (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_pattern u_pattern (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
