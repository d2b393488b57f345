module qrd_register_front_end (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        held_write,
  output logic [11:0] held_address,
  output logic [31:0] held_data,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic ack_seen;
  logic ack_pulse;
  logic wait_for_drop;
  logic start;
  logic finish;

  qrd_sync #(
    .TEST_BYPASS (1'b0)
  ) u_ack_sync (
    .clk    (reg_clk),
    .rst_n  (rst_n),
    .bypass (1'b0),
    .d      (core_ack),
    .q      (ack_seen)
  );

  // a new request only from an idle handshake
  assign start = reg_req && port_open && !request && !ack_seen && !wait_for_drop;
  assign finish = request && ack_seen;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      ack_pulse <= 1'b0;
      wait_for_drop <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      ack_pulse <= finish;
      if (finish) begin
        wait_for_drop <= 1'b1;
      end else if (!reg_req) begin
        wait_for_drop <= 1'b0;
      end
      if (finish) begin
        reg_rdata <= core_rdata;
      end
    end
  end

  assign reg_ack = ack_pulse && port_open;

  // the held fields have no reset and load only from an idle handshake,
  // because the core may still be sampling them
  logic held_clk;

  qrd_clock_gate u_held_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= reg_we;
    held_address <= reg_addr;
    held_data <= reg_wdata;
  end

endmodule
