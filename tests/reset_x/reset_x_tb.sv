module reset_x_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_PS = 833;
  localparam int REG_CLK_PS = 3333;

  localparam int BURST_TONES = 5;
  localparam int QUADS = (BURST_TONES + 3) / 4;
  localparam int EGRESS_BEATS = 16 * QUADS;
  localparam int READY_TIMEOUT = 200;
  localparam int DRAIN_CYCLES = 600;
  localparam int TIMEOUT_PS = 5_000_000;
  localparam int MAX_ERRORS = 200;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_TONES_IN = 12'h00C;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic ingress_valid = 1'b0;
  wire ingress_ready;
  logic [255:0] ingress_data = '0;
  logic [5:0] ingress_exponent = '0;
  logic ingress_first = 1'b0;
  logic ingress_start = 1'b0;
  logic ingress_last = 1'b0;

  wire egress_valid;
  logic egress_ready = 1'b1;
  wire [511:0] egress_data;
  wire [3:0] egress_lane_valid;
  wire egress_first;
  wire egress_last;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  wire [7:0] scan_out;

  charoite_qrd dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .ingress_data(ingress_data),
    .ingress_exponent(ingress_exponent),
    .ingress_first(ingress_first),
    .ingress_start(ingress_start),
    .ingress_last(ingress_last),
    .egress_valid(egress_valid),
    .egress_ready(egress_ready),
    .egress_data(egress_data),
    .egress_lane_valid(egress_lane_valid),
    .egress_first(egress_first),
    .egress_last(egress_last),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  int core_reset_ps;
  int reg_reset_ps;
  int clk_phase_ps;
  int reg_clk_phase_ps;

  // each clock first rises at its phase, under one period, as if it had run before power-on,
  // so that runs can move the reset edges across both clock grids
  initial begin
    if (!$value$plusargs("clk_phase_ps=%d", clk_phase_ps)) clk_phase_ps = CLK_PS / 2;
    #(clk_phase_ps % CLK_PS);
    forever begin
      clk = 1'b1;
      #(CLK_PS / 2) clk = 1'b0;
      #(CLK_PS - CLK_PS / 2);
    end
  end

  initial begin
    if (!$value$plusargs("reg_clk_phase_ps=%d", reg_clk_phase_ps)) reg_clk_phase_ps = REG_CLK_PS / 2;
    #(reg_clk_phase_ps % REG_CLK_PS);
    forever begin
      reg_clk = 1'b1;
      #(REG_CLK_PS / 2) reg_clk = 1'b0;
      #(REG_CLK_PS - REG_CLK_PS / 2);
    end
  end

  bit core_checking = 1'b0;
  bit reg_checking = 1'b0;
  int errors = 0;
  int egress_beats = 0;
  int first_flags = 0;
  int last_flags = 0;
  int reg_acks = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("%0t ps: %s", $time, message);
    end
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // a reset that never clears the ports would keep the bench waiting for ingress_ready
  initial begin
    #(TIMEOUT_PS);
    fail("the run did not end in time");
    $display("BENCH FAIL");
    $finish;
  end

  // core outputs, sampled mid-cycle and at every edge
  task automatic check_core(input string where);
    if ($isunknown(ingress_ready)) fail($sformatf("ingress_ready is %b (%s)", ingress_ready, where));
    if ($isunknown(egress_valid)) fail($sformatf("egress_valid is %b (%s)", egress_valid, where));
    if ($isunknown(egress_lane_valid)) fail($sformatf("egress_lane_valid is %b (%s)", egress_lane_valid, where));
    if ($isunknown(egress_first)) fail($sformatf("egress_first is %b (%s)", egress_first, where));
    if ($isunknown(egress_last)) fail($sformatf("egress_last is %b (%s)", egress_last, where));
    if (egress_valid === 1'b1 && $isunknown(egress_data)) begin
      fail($sformatf("egress_data holds x or z with egress_valid (%s)", where));
    end
  endtask

  task automatic check_register(input string where);
    if ($isunknown(reg_ack)) fail($sformatf("reg_ack is %b (%s)", reg_ack, where));
    if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
      fail($sformatf("reg_rdata is %h with reg_ack (%s)", reg_rdata, where));
    end
  endtask

  always @(posedge clk) if (core_checking) check_core("clk rise");
  always @(negedge clk) if (core_checking) check_core("clk fall");
  always @(posedge reg_clk) if (reg_checking) check_register("reg_clk rise");
  always @(negedge reg_clk) if (reg_checking) check_register("reg_clk fall");

  // egress count and flags
  always @(posedge clk) begin
    if (core_checking && egress_valid === 1'b1 && egress_ready === 1'b1) begin
      if (egress_first === 1'b1) begin
        first_flags++;
        if (egress_beats != 0) fail($sformatf("egress_first on beat %0d", egress_beats));
      end
      if (egress_last === 1'b1) begin
        last_flags++;
        if (egress_beats != EGRESS_BEATS - 1) fail($sformatf("egress_last on beat %0d", egress_beats));
      end
      egress_beats++;
    end
  end

  always @(posedge reg_clk) if (reg_checking && reg_ack === 1'b1) reg_acks++;

  // one beat, held until taken
  task automatic send_beat(input logic [255:0] data, input logic first, input logic start, input logic last,
                           input logic [5:0] exponent);
    @(negedge clk);
    ingress_valid = 1'b1;
    ingress_data = data;
    ingress_first = first;
    ingress_start = start;
    ingress_last = last;
    ingress_exponent = exponent;
    do begin
      @(posedge clk);
    end while (ingress_ready !== 1'b1);
    @(negedge clk);
    ingress_valid = 1'b0;
    ingress_first = 1'b0;
    ingress_start = 1'b0;
    ingress_last = 1'b0;
  endtask

  task automatic send_burst();
    logic [255:0] data;
    for (int tone = 0; tone < BURST_TONES; tone++) begin
      for (int beat = 0; beat < 2; beat++) begin
        for (int word = 0; word < 8; word++) begin
          data[32 * word +: 32] = $urandom();
        end
        send_beat(data, beat == 0, tone == 0 && beat == 0, tone == BURST_TONES - 1 && beat == 1, 6'(tone));
      end
    end
  endtask

  // four-phase read, the request dropped after the acknowledge
  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    int waited = 0;
    @(posedge reg_clk);
    #(REG_CLK_PS / 4);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    value = 'x;
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        value = reg_rdata;
        break;
      end
      waited++;
      if (waited > 100) begin
        fail($sformatf("no reg_ack for a read of 0x%03h", address));
        break;
      end
    end
    #(REG_CLK_PS / 4);
    reg_req = 1'b0;
    repeat (8) @(posedge reg_clk);
  endtask

  initial begin
    logic [31:0] value;
    int waited;

    if (!$value$plusargs("core_reset_ns=%d", core_reset_ps)) core_reset_ps = 20;
    if (!$value$plusargs("reg_reset_ns=%d", reg_reset_ps)) reg_reset_ps = 10;
    core_reset_ps *= 1000;
    reg_reset_ps *= 1000;
    $display("core reset %0d ps, register reset %0d ps, first clock edges at %0d ps and %0d ps", core_reset_ps,
             reg_reset_ps, clk_phase_ps % CLK_PS, reg_clk_phase_ps % REG_CLK_PS);

    // a run that does not start from x proves nothing
    #1;
    $display("at power-on: ingress_ready %b, egress_valid %b, reg_ack %b", ingress_ready, egress_valid, reg_ack);
    if (!$isunknown({ingress_ready, egress_valid, egress_first, egress_last, reg_ack})) begin
      fail("every control output is known at power-on, so the simulator did not start from x");
    end

    // both pins are low from power-on and each is released after its own length
    fork
      begin
        #(reg_reset_ps - 1);
        reg_rst_n = 1'b1;
        reg_checking = 1'b1;
        check_register("register reset release");
      end
      begin
        #(core_reset_ps - 1);
        rst_n = 1'b1;
        core_checking = 1'b1;
        check_core("core reset release");
      end
    join

    // burst once the ingress port opens
    waited = 0;
    while (ingress_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (ingress_ready !== 1'b1) fail("ingress_ready never rose after the reset");
    $display("ingress open %0d cycles after the core reset release", waited);
    fork
      send_burst();
      reg_read(ADDR_ID, value);
    join
    if (value !== 32'h5152_0500 + qrd_pkg::LANES) fail($sformatf("ID read 0x%08h", value));

    repeat (DRAIN_CYCLES) @(posedge clk);
    reg_read(ADDR_TONES_IN, value);
    if (value !== BURST_TONES) fail($sformatf("TONES_IN read 0x%08h, expected %0d", value, BURST_TONES));

    if (egress_beats != EGRESS_BEATS) fail($sformatf("%0d egress beats, expected %0d", egress_beats, EGRESS_BEATS));
    if (first_flags != 1 || last_flags != 1) fail($sformatf("%0d egress_first and %0d egress_last", first_flags, last_flags));
    if (reg_acks != 2) fail($sformatf("%0d register acknowledges, expected 2", reg_acks));
    $display("%0d egress beats, %0d register acknowledges, %0d errors", egress_beats, reg_acks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
