module scan_block_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // both clocks shift on one waveform
  logic       clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  always #5 clk = ~clk;

  charoite_qrd u_block (
    .clk               (clk),
    .rst_n             (1'b1),
    .ingress_valid     (1'b0),
    .ingress_ready     (),
    .ingress_data      (256'd0),
    .ingress_exponent  (6'd0),
    .ingress_first     (1'b0),
    .ingress_start     (1'b0),
    .ingress_last      (1'b0),
    .egress_valid      (),
    .egress_ready      (1'b0),
    .egress_data       (),
    .egress_lane_valid (),
    .egress_first      (),
    .egress_last       (),
    .reg_clk           (clk),
    .reg_rst_n         (1'b1),
    .reg_req           (1'b0),
    .reg_we            (1'b0),
    .reg_addr          (12'd0),
    .reg_wdata         (32'd0),
    .reg_ack           (),
    .reg_rdata         (),
    .scan_en           (1'b1),
    .scan_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  scan_pattern u_pattern (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
