module tb_register_port;
  timeunit 1ns;
  timeprecision 1ps;

  import qrd_pkg::*;

  // minimum reset lengths at the pins
  localparam real RST_MIN_NS = 20.0;
  localparam real REG_RST_MIN_NS = 10.0;
  localparam int  ACK_TIMEOUT = 100;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_TONES_IN = 12'h00C;
  localparam logic [11:0] ADDR_TONES_OUT = 12'h010;
  localparam logic [11:0] ADDR_DROPPED = 12'h014;
  localparam logic [31:0] ID_VALUE = {16'h5152, 8'h05, 8'(LANES)};

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.4165 clk = !clk;

  initial begin
    #1.234;
    forever #1.6665 reg_clk = !reg_clk;
  end

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        tone_accepted = 1'b0;
  logic        beat_dropped = 1'b0;
  // the unpacker is aligned, so every drop here is a framing drop
  logic        unpacker_aligned = 1'b1;
  logic        framing_error = 1'b0;
  logic        lane_mismatch = 1'b0;
  logic [2:0]  tones_delivered = '0;

  logic        core_hold_n;
  logic        ingress_open;
  logic        egress_open;
  logic [3:0]  partition_rst_n;
  logic        west_rst_n;
  logic        east_rst_n;
  logic        register_rst_n;
  logic        reg_open;
  logic        front_end_rst_n;
  logic        request;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_data;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        ingress_enable;

  qrd_reset_control u_reset_control (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .scan_mode       (1'b0),
    .register_busy   (core_ack),
    .core_hold_n     (core_hold_n),
    .ingress_open    (ingress_open),
    .egress_open     (egress_open),
    .partition_rst_n (partition_rst_n),
    .west_rst_n      (west_rst_n),
    .east_rst_n      (east_rst_n),
    .register_rst_n  (register_rst_n),
    .reg_open        (reg_open),
    .front_end_rst_n (front_end_rst_n)
  );

  qrd_register_front_end u_front_end (
    .reg_clk      (reg_clk),
    .rst_n        (front_end_rst_n),
    .port_open    (reg_open),
    .scan_en      (1'b0),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .held_write   (held_write),
    .held_address (held_address),
    .held_data    (held_data),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata)
  );

  qrd_register_block u_register_block (
    .clk             (clk),
    .rst_n           (register_rst_n),
    .core_hold_n     (core_hold_n),
    .request         (request),
    .held_write      (held_write),
    .held_address    (held_address),
    .held_data       (held_data),
    .ack             (core_ack),
    .rdata           (core_rdata),
    .tone_accepted   (tone_accepted),
    .beat_dropped    (beat_dropped),
    .unpacker_aligned (unpacker_aligned),
    .framing_error   (framing_error),
    .lane_mismatch   (lane_mismatch),
    .tones_delivered (tones_delivered),
    .ingress_enable  (ingress_enable)
  );

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR %0t: %s", $realtime, message);
    errors++;
  endtask

  // port rules in the register clock domain
  int   reg_low_edges = 0;
  int   reg_high_edges = 100;
  logic last_ack = 1'b0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_edges <= reg_low_edges + 1;
      reg_high_edges <= 0;
      if (reg_low_edges >= 3 && reg_ack !== 1'b0) begin
        fail("reg_ack high during register reset");
      end
    end else begin
      reg_low_edges <= 0;
      reg_high_edges <= reg_high_edges + 1;
      if (reg_high_edges < 3 && reg_ack !== 1'b0) begin
        fail("reg_ack high right after register reset");
      end
    end
    if (reg_ack === 1'b1 && last_ack) begin
      fail("reg_ack longer than one cycle");
    end
    if (reg_ack === 1'b1 && !reg_req && reg_rst_n && reg_low_edges == 0) begin
      fail("reg_ack without a request");
    end
    last_ack <= reg_ack === 1'b1;
  end

  // ports of the core domain close within three edges of the pin
  int core_low_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges <= core_low_edges + 1;
      if (core_low_edges >= 3 && (ingress_open !== 1'b0 || egress_open !== 1'b0)) begin
        fail("core ports open during core reset");
      end
    end else begin
      core_low_edges <= 0;
    end
  end

  // core accesses, counted to prove each access is done once
  int core_accesses = 0;
  int accesses_before_reset = 0;
  bit logic_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (u_register_block.access && register_rst_n) begin
      core_accesses++;
      if (!logic_reset_seen) begin
        accesses_before_reset++;
      end
    end
    if (!register_rst_n) begin
      logic_reset_seen = 1'b1;
    end
  end

  // master
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit ok);
    int waited;
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    ok = 1'b0;
    read_data = 'x;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (reg_ack === 1'b1) begin
        ok = 1'b1;
        read_data = reg_rdata;
      end
    end while (!ok && waited < ACK_TIMEOUT && reg_rst_n);
    reg_req <= 1'b0;
    @(posedge reg_clk);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit          ok;
    access(1'b0, address, '0, data, ok);
    if (!ok) begin
      fail($sformatf("%s: no acknowledge", what));
    end else if (data !== value) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, data, value));
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit          ok;
    access(1'b1, address, value, data, ok);
    if (!ok) begin
      fail($sformatf("write of 0x%03h: no acknowledge", address));
    end
  endtask

  task automatic pulse(ref logic signal, input int count);
    repeat (count) begin
      @(negedge clk);
      signal = 1'b1;
      @(negedge clk);
      signal = 1'b0;
    end
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    #(RST_MIN_NS);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset();
    reg_rst_n = 1'b0;
    #(REG_RST_MIN_NS);
    reg_rst_n = 1'b1;
  endtask

  // wait until both ports are open again
  task automatic settle();
    while (!(reg_open === 1'b1 && ingress_open === 1'b1)) begin
      @(posedge clk);
    end
    @(posedge reg_clk);
  endtask

  initial begin
    logic [31:0] data;
    bit          ok;

    // power-on, both resets at their minimum length
    #0.3;
    fork
      core_reset();
      reg_reset();
    join
    settle();

    // map and reset values
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL reset value");
    expect_read(ADDR_STATUS, 32'h0, "STATUS reset value");
    expect_read(ADDR_TONES_IN, 32'h0, "TONES_IN reset value");
    expect_read(ADDR_TONES_OUT, 32'h0, "TONES_OUT reset value");
    expect_read(ADDR_DROPPED, 32'h0, "DROPPED_BEATS reset value");
    expect_read(12'h018, 32'h0, "unmapped address");
    write(ADDR_CONTROL, 32'hFFFF_FFF0);
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL cleared");
    if (ingress_enable !== 1'b0) begin
      fail("ingress_enable still set");
    end
    write(ADDR_CONTROL, 32'h1);
    write(ADDR_ID, 32'h0);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");

    // sticky flags and counters
    pulse(lane_mismatch, 1);
    pulse(framing_error, 2);
    expect_read(ADDR_STATUS, 32'h3, "STATUS flags");
    write(ADDR_STATUS, 32'h1);
    expect_read(ADDR_STATUS, 32'h2, "STATUS after clearing lane_mismatch");
    write(ADDR_STATUS, 32'h2);
    expect_read(ADDR_STATUS, 32'h0, "STATUS cleared");
    pulse(tone_accepted, 37);
    pulse(beat_dropped, 5);
    @(negedge clk);
    tones_delivered = 3'd4;
    @(negedge clk);
    tones_delivered = 3'd3;
    @(negedge clk);
    tones_delivered = 3'd0;
    expect_read(ADDR_TONES_IN, 32'd37, "TONES_IN");
    expect_read(ADDR_DROPPED, 32'd5, "DROPPED_BEATS");
    expect_read(ADDR_TONES_OUT, 32'd7, "TONES_OUT");

    // register reset at its minimum length in every cycle of a read
    pulse(lane_mismatch, 1);
    for (int offset = 0; offset < 24; offset++) begin
      fork
        access(1'b0, ADDR_STATUS, '0, data, ok);
        begin
          #(1.0 + offset * 1.6665);
          reg_reset();
        end
      join
      if (ok && data !== 32'h1) begin
        fail($sformatf("read cut by a register reset at %0d returned 0x%08h", offset, data));
      end
      @(posedge reg_clk);
      while (reg_rst_n !== 1'b1) begin
        @(posedge reg_clk);
      end
      expect_read(ADDR_ID, ID_VALUE, $sformatf("first access after a register reset at %0d", offset));
    end

    // core reset at its minimum length in every cycle of a write
    $display("core reset sweep from %0t", $realtime);
    for (int offset = 0; offset < 40; offset++) begin
      core_accesses = 0;
      accesses_before_reset = 0;
      logic_reset_seen = 1'b0;
      fork
        access(1'b1, ADDR_CONTROL, 32'h0, data, ok);
        begin
          #(0.5 + offset * 0.833);
          core_reset();
        end
      join
      if (!ok) begin
        fail($sformatf("write cut by a core reset at %0d never acknowledged", offset));
      end
      settle();
      if (core_accesses != 1) begin
        fail($sformatf("write cut by a core reset at %0d done %0d times", offset, core_accesses));
      end
      if (!logic_reset_seen) begin
        fail($sformatf("core reset at %0d never reached the logic", offset));
      end
      expect_read(ADDR_CONTROL, accesses_before_reset != 0 ? 32'h1 : 32'h0,
                  $sformatf("CONTROL after a core reset at %0d", offset));
      write(ADDR_CONTROL, 32'h1);
    end

    // both resets with the register reset at random offsets
    $display("double reset sweep from %0t", $realtime);
    for (int round = 0; round < 20; round++) begin
      pulse(tone_accepted, 3);
      fork
        access(1'b0, ADDR_TONES_IN, '0, data, ok);
        begin
          #(0.5 + round * 1.1);
          fork
            core_reset();
            begin
              #($urandom_range(3333) / 1000.0);
              reg_reset();
            end
          join
        end
      join
      settle();
      expect_read(ADDR_TONES_IN, 32'h0, $sformatf("TONES_IN after both resets, round %0d", round));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
