module ingress_stop_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import qrd_pkg::LANES;

  localparam int CLK_HIGH_PS = 416;
  localparam int CLK_LOW_PS = 417;
  localparam int REG_HIGH_PS = 1666;
  localparam int REG_LOW_PS = 1667;
  localparam int DRIVE_PS = 100;
  localparam int REG_DRIVE_PS = 200;

  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_TONES_IN = 12'h00C;
  localparam logic [11:0] ADDR_TONES_OUT = 12'h010;

  // vector file, 21 lines a tone
  localparam int TONE_LINES = 21;
  localparam int TONES = 512;

  // the random tones of the set, so that no real lane carries zero words
  localparam int FIRST_VECTOR = 100;

  // cycles from the source stop to the CONTROL write, and from there to the
  // counter reads
  localparam int ENABLE_WAIT = 5000;
  localparam int DRAIN_WAIT = 20000;

  localparam int BEAT_TIMEOUT = 2000;
  localparam int QUAD_TIMEOUT = 2000;
  localparam int REG_TIMEOUT = 400;
  localparam longint WATCHDOG_CYCLES = 120000;

  typedef struct {
    int vector;
    int tones;
    bit first;
    bit last;
    string label;
  } quad_t;

  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;

  logic ingress_valid;
  wire ingress_ready;
  logic [255:0] ingress_data;
  logic [5:0] ingress_exponent;
  logic ingress_first;
  logic ingress_start;
  logic ingress_last;

  wire egress_valid;
  logic egress_ready;
  wire [511:0] egress_data;
  wire [3:0] egress_lane_valid;
  wire egress_first;
  wire egress_last;

  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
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
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  logic [127:0] vector_mem [TONE_LINES * TONES];
  string scenario;
  int errors;
  longint cycle;
  bit ingress_taken;
  quad_t expected [$];
  int scenario_quads;
  int egress_word;
  bit quad_failed;
  bit stray_reported;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  function automatic void give_up(string message);
    fail(message);
    $display("BENCH FAIL: %0d errors, stopped at cycle %0d", errors, cycle);
    $finish;
  endfunction

  // vectors
  function automatic logic [127:0] tone_row(int vector, int row);
    return vector_mem[vector * TONE_LINES + row];
  endfunction

  function automatic logic [5:0] tone_exponent(int vector);
    return vector_mem[vector * TONE_LINES + 4][5:0];
  endfunction

  function automatic logic [127:0] tone_word(int vector, int word);
    return vector_mem[vector * TONE_LINES + 5 + word];
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    #(CLK_LOW_PS + 1);
    forever begin
      clk = 1'b1;
      #(CLK_HIGH_PS);
      clk = 1'b0;
      #(CLK_LOW_PS);
    end
  end

  initial begin
    reg_clk = 1'b0;
    #1111;
    forever begin
      reg_clk = 1'b1;
      #(REG_HIGH_PS);
      reg_clk = 1'b0;
      #(REG_LOW_PS);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    ingress_taken = ingress_valid && ingress_ready === 1'b1;
    if (cycle >= WATCHDOG_CYCLES) begin
      give_up($sformatf("%s: time-out, the bench is still running after %0d cycles", scenario, cycle));
    end
  end

  // ingress source, one beat a cycle while ingress_ready is high
  task automatic send_burst(int first_vector, int tones, bit start, bit last);
    int waited;
    for (int t = 0; t < tones; t++) begin
      for (int b = 0; b < 2; b++) begin
        ingress_valid = 1'b1;
        ingress_data = {tone_row(first_vector + t, 2 * b + 1), tone_row(first_vector + t, 2 * b)};
        ingress_exponent = (b == 0) ? tone_exponent(first_vector + t) : 6'h0;
        ingress_first = (b == 0);
        ingress_start = start && b == 0 && t == 0;
        ingress_last = last && b == 1 && t == tones - 1;
        waited = 0;
        do begin
          @(posedge clk);
          #(DRIVE_PS);
          waited++;
          if (waited > BEAT_TIMEOUT) begin
            give_up($sformatf("%s: time-out, beat %0d of vector %0d not taken in %0d cycles", scenario, b, first_vector + t, BEAT_TIMEOUT));
          end
        end while (!ingress_taken);
      end
    end
    ingress_valid = 1'b0;
    ingress_first = 1'b0;
    ingress_start = 1'b0;
    ingress_last = 1'b0;
  endtask

  // expected egress, quad by quad
  function automatic void expect_quad(int vector, int tones, bit first, bit last);
    quad_t quad;
    scenario_quads++;
    quad.vector = vector;
    quad.tones = tones;
    quad.first = first;
    quad.last = last;
    quad.label = $sformatf("quad %0d (vectors %0d to %0d, egress_lane_valid %b", scenario_quads, vector, vector + tones - 1, lane_mask(tones));
    if (first) begin
      quad.label = {quad.label, ", first"};
    end
    if (last) begin
      quad.label = {quad.label, ", last"};
    end
    quad.label = {quad.label, ")"};
    expected.push_back(quad);
  endfunction

  function automatic logic [3:0] lane_mask(int tones);
    return 4'((1 << tones) - 1);
  endfunction

  // a quad's first mismatch is reported, and the rest of that quad is not
  function automatic void check_beat();
    quad_t quad;
    logic [127:0] word;
    string problem;
    if (expected.size() == 0) begin
      if (!stray_reported) begin
        fail($sformatf("%s: egress beat %0d with no quad expected (egress_lane_valid %b, egress_first %b, egress_last %b)",
                       scenario, egress_word, egress_lane_valid, egress_first, egress_last));
      end
      stray_reported = 1'b1;
      egress_word = (egress_word + 1) % 16;
      return;
    end
    quad = expected[0];
    problem = "";
    if (egress_lane_valid !== lane_mask(quad.tones)) begin
      problem = $sformatf("egress_lane_valid %b", egress_lane_valid);
    end
    else if (egress_first !== (egress_word == 0 && quad.first)) begin
      problem = $sformatf("egress_first %b", egress_first);
    end
    else if (egress_last !== (egress_word == 15 && quad.last)) begin
      problem = $sformatf("egress_last %b", egress_last);
    end
    else begin
      for (int p = 0; p < 4; p++) begin
        word = (p < quad.tones) ? tone_word(quad.vector + p, egress_word) : '0;
        if (problem == "" && egress_data[128 * p +: 128] !== word) begin
          problem = $sformatf("lane %0d carries %h, expected %h", p, egress_data[128 * p +: 128], word);
        end
      end
    end
    if (problem != "" && !quad_failed) begin
      fail($sformatf("%s %s, beat %0d: %s", scenario, quad.label, egress_word, problem));
      quad_failed = 1'b1;
    end
    if (egress_word == 15) begin
      void'(expected.pop_front());
      quad_failed = 1'b0;
    end
    egress_word = (egress_word + 1) % 16;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      egress_word = 0;
    end
    else if (egress_valid === 1'b1 && egress_ready) begin
      check_beat();
    end
  end

  // register port
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    read_data = 'x;
    @(posedge reg_clk);
    #(REG_DRIVE_PS);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        give_up($sformatf("%s: time-out, no reg_ack for an access to 0x%03h in %0d reg_clk cycles", scenario, address, REG_TIMEOUT));
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    #(REG_DRIVE_PS);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic write_control(logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, ADDR_CONTROL, value, unused);
  endtask

  task automatic expect_counters(int tones);
    logic [31:0] tones_in;
    logic [31:0] tones_out;
    reg_access(1'b0, ADDR_TONES_IN, '0, tones_in);
    reg_access(1'b0, ADDR_TONES_OUT, '0, tones_out);
    $display("%s: TONES_IN %0d, TONES_OUT %0d", scenario, tones_in, tones_out);
    if (tones_in !== 32'(tones)) begin
      fail($sformatf("%s: TONES_IN reads %0d, expected %0d", scenario, tones_in, tones));
    end
    if (tones_out !== 32'(tones)) begin
      fail($sformatf("%s: TONES_OUT reads %0d, expected %0d, so %0d accepted tones were never delivered",
                     scenario, tones_out, tones, tones_in - tones_out));
    end
  endtask

  // quads still expected are reported by name and dropped, so that the next
  // scenario is judged on its own quads
  task automatic close_scenario();
    if (egress_word != 0) begin
      fail($sformatf("%s: egress stopped after beat %0d of a quad", scenario, egress_word - 1));
    end
    if (expected.size() == 1) begin
      fail($sformatf("%s: 1 of %0d quads never left, %s", scenario, scenario_quads, expected[0].label));
    end
    else if (expected.size() > 1) begin
      fail($sformatf("%s: %0d of %0d quads never left, %s to %s", scenario, expected.size(), scenario_quads,
                     expected[0].label, expected[expected.size() - 1].label));
    end
    expected.delete();
    stray_reported = 1'b0;
  endtask

  task automatic wait_delivered(int limit);
    int waited;
    waited = 0;
    while (expected.size() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() > 0) begin
      fail($sformatf("%s: time-out, %0d quads still expected %0d cycles after the last tone", scenario, expected.size(), limit));
    end
  endtask

  task automatic open_scenario(string name, string description);
    scenario = name;
    scenario_quads = 0;
    $display("%s at cycle %0d: %s", name, cycle, description);
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(DRIVE_PS);
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #(DRIVE_PS);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #(DRIVE_PS);
  endtask

  // scenarios, with every quad expected before its tones are sent
  task automatic scenario_stalled_burst();
    int vector;
    open_scenario("scenario A", "64 tones with ingress_last and 6 tones without it behind a stalled egress, ingress disabled");
    vector = FIRST_VECTOR;
    for (int q = 0; q < 16; q++) begin
      expect_quad(vector + 4 * q, 4, q == 0, q == 15);
    end
    expect_quad(vector + 64, 4, 1'b1, 1'b0);
    expect_quad(vector + 68, 2, 1'b0, 1'b0);
    egress_ready = 1'b0;
    send_burst(vector, 64, 1'b1, 1'b1);
    send_burst(vector + 64, 6, 1'b1, 1'b0);
    egress_ready = 1'b1;
    repeat (ENABLE_WAIT) @(posedge clk);
    write_control(32'h0);
    repeat (DRAIN_WAIT) @(posedge clk);
    expect_counters(70);
    close_scenario();
  endtask

  task automatic scenario_burst_resumed();
    int vector;
    open_scenario("scenario B", "ingress enabled again, the same burst goes on for 3 tones and ends");
    vector = FIRST_VECTOR + 70;
    expect_quad(vector, 3, 1'b0, 1'b1);
    write_control(32'h1);
    send_burst(vector, 3, 1'b0, 1'b1);
    wait_delivered(QUAD_TIMEOUT);
    repeat (200) @(posedge clk);
    expect_counters(73);
    close_scenario();
  endtask

  // At full rate the banks grow, and the last one passes several multiples
  // of four while the other still drains. CONTROL is written some 370 cycles
  // (190 at 8 lanes) before that bank has drained, so the close must wait.
  task automatic scenario_draining_bank();
    int vector;
    open_scenario("scenario C", "after a core reset, 151 tones without ingress_last, ingress disabled as the source stops");
    vector = FIRST_VECTOR + 73;
    for (int q = 0; q < 37; q++) begin
      expect_quad(vector + 4 * q, 4, q == 0, 1'b0);
    end
    expect_quad(vector + 148, 3, 1'b0, 1'b0);
    core_reset();
    send_burst(vector, 151, 1'b1, 1'b0);
    write_control(32'h0);
    repeat (DRAIN_WAIT) @(posedge clk);
    expect_counters(151);
    close_scenario();
  endtask

  // The first tone after a core reset starts every partition's schedule,
  // the three padding lanes of a one-tone burst included.
  task automatic scenario_short_first_burst();
    int vector;
    open_scenario("scenario D", "after a core reset, a first burst of one tone, ingress disabled");
    vector = FIRST_VECTOR + 224;
    expect_quad(vector, 1, 1'b1, 1'b1);
    expect_quad(vector + 1, 2, 1'b1, 1'b0);
    core_reset();
    write_control(32'h1);
    send_burst(vector, 1, 1'b1, 1'b1);
    send_burst(vector + 1, 2, 1'b1, 1'b0);
    write_control(32'h0);
    repeat (DRAIN_WAIT) @(posedge clk);
    expect_counters(3);
    close_scenario();
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    scenario = "reset";
    scenario_quads = 0;
    egress_word = 0;
    quad_failed = 1'b0;
    stray_reported = 1'b0;
    ingress_taken = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    ingress_valid = 1'b0;
    ingress_data = '0;
    ingress_exponent = '0;
    ingress_first = 1'b0;
    ingress_start = 1'b0;
    ingress_last = 1'b0;
    egress_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    $readmemh("tests/cases/tones.hex", vector_mem);
    if ($isunknown(tone_word(TONES - 1, 15))) begin
      give_up("tests/cases/tones.hex holds fewer than 512 tones");
    end

    // core and register reset
    #(100 * (CLK_HIGH_PS + CLK_LOW_PS));
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #(DRIVE_PS);
    $display("ingress stop bench, LANES = %0d", LANES);

    scenario_stalled_burst();
    scenario_burst_resumed();
    scenario_draining_bank();
    scenario_short_first_burst();

    $display("%0d cycles, %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
