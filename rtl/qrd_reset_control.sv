module qrd_reset_control (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       rst_n,
  input  logic       reg_rst_n,
  input  logic       scan_mode,
  input  logic       register_busy,
  output logic       core_hold_n,
  output logic       ingress_open,
  output logic       egress_open,
  output logic [3:0] partition_rst_n,
  output logic       west_rst_n,
  output logic       east_rst_n,
  output logic       register_rst_n,
  output logic       reg_open,
  output logic       front_end_rst_n
);

  // core domain
  qrd_sync u_core_sync (
    .clk    (clk),
    .rst_n  (1'b1),
    .bypass (scan_mode),
    .d      (rst_n),
    .q      (core_hold_n)
  );

  logic reset_stage;
  logic reset_tail;
  logic logic_in_reset;
  logic register_armed;

  always_ff @(posedge clk) begin
    reset_stage <= !core_hold_n;
    reset_tail <= reset_stage;
  end

  // every leaf holds reset for two cycles or more, so a partition that adds
  // a reset stage of its own still overlaps the top's reset by a cycle
  always_ff @(posedge clk) begin
    partition_rst_n <= {4{!(reset_stage || reset_tail)}};
    west_rst_n <= !(reset_stage || reset_tail);
    east_rst_n <= !(reset_stage || reset_tail);
    logic_in_reset <= reset_stage || reset_tail;
  end

  // the register block waits for its handshake to drain, so an access that
  // the core has performed is still acknowledged
  always_ff @(posedge clk) begin
    register_armed <= !core_hold_n && (register_armed || !register_busy);
    register_rst_n <= !register_armed;
  end

  // ports close before the logic resets and open after it leaves reset
  always_ff @(posedge clk) begin
    ingress_open <= core_hold_n && !reset_stage && !reset_tail && !logic_in_reset && !register_armed && register_rst_n;
    egress_open <= core_hold_n && !reset_stage && !reset_tail && !logic_in_reset;
  end

  // register clock domain
  logic reg_hold_n;
  logic reg_stage_n;

  qrd_sync u_reg_sync (
    .clk    (reg_clk),
    .rst_n  (1'b1),
    .bypass (scan_mode),
    .d      (reg_rst_n),
    .q      (reg_hold_n)
  );

  always_ff @(posedge reg_clk) begin
    reg_stage_n <= reg_hold_n;
    front_end_rst_n <= reg_stage_n;
    reg_open <= reg_hold_n && reg_stage_n && front_end_rst_n;
  end

endmodule
