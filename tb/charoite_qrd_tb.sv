module charoite_qrd_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import qrd_pkg::LANES;
  import qrd_pkg::TONE_INTERVAL;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_TONES_IN = 12'h00C;
  localparam logic [11:0] ADDR_TONES_OUT = 12'h010;
  localparam logic [11:0] ADDR_DROPPED = 12'h014;
  localparam logic [31:0] ID_VALUE = {16'h5152, 8'h05, 8'(LANES)};

  // reset sequence in edges of the own clock, from the first edge that sees the pin
  localparam int CORE_OPEN_EDGES = 3;
  localparam int REG_OPEN_EDGES = 3;
  localparam int CORE_REOPEN_EDGES = 6;
  localparam int REG_REOPEN_EDGES = 5;

  // test mode takes each pin straight past its two synchronizer stages, so
  // every step of both sequences comes two edges earlier
  localparam int BYPASS_EDGES = 2;

  // minimum reset lengths, 8 T_clk + 4 T_reg and 4 T_clk + 2 T_reg
  localparam int RST_MIN_CLK = 8;
  localparam int RST_MIN_REG_CLK = 4;
  localparam int REG_RST_MIN_CLK = 4;
  localparam int REG_RST_MIN_REG_CLK = 2;

  // the core reset sweep starts its register access from 30 cycles after the
  // pin falls, past the release, to 17 cycles before it
  localparam int CORE_ACCESS_LEAD = 30;

  // vector file, 21 lines a tone
  localparam int TONE_LINES = 21;
  localparam int MAX_TONES = 1024;

  // throughput windows start once the partitions' pipelines have filled
  localparam int FILL_QUADS = 4;

  // drops swept across the edge at which a STATUS access is performed, in clk
  // edges from the first one after the request is taken
  localparam int MEET_FIRST = -1;
  localparam int MEET_LAST = 8;

  // edge R + 2, on which the core performs every access, read or write
  localparam int ACCESS_EDGE = 2;
  localparam int WRITE_WATCH_EDGES = 40;
  localparam int NO_EDGE = -100;

  localparam int REG_TIMEOUT = 400;
  localparam int REG_DRIVE_PS = 200;

  // idle latency after a core reset, from beat 0 of the first tone to the first
  // egress beat when the eight beats of the first quad come on consecutive edges.
  // A later last beat of the first quad moves the egress beat with it.
  localparam int IDLE_LATENCY = 190;
  localparam int QUAD_BEATS = 8;

  // gaps from the opening of the ingress port to the first tone that the
  // reset runs cover
  localparam int LATENCY_GAPS = 2 * TONE_INTERVAL + 1;
  localparam int PORT_OPEN_TIMEOUT = 2000;

  // tones held behind a stalled egress once ingress stops: every result slot,
  // one full bank, and a closed bank of one quad or more that has no credit left
  localparam int RESULT_SLOTS = 128;
  localparam int BANK_TONES = 256;
  localparam int STALL_TONES_MIN = 4 * RESULT_SLOTS + BANK_TONES + 4;
  localparam int STALL_TONES_MAX = 4 * RESULT_SLOTS + 2 * BANK_TONES;

  typedef struct packed {
    logic [15:0] vector;
    logic index;
    logic first;
    logic start;
    logic last;
  } beat_t;

  typedef struct packed {
    logic [3:0] valid;
    logic [3:0][15:0] vector;
    logic burst_start;
    logic burst_end;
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

  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  int seed;
  real period_ns;
  int clk_high_ps;
  int clk_low_ps;
  int reg_half_ps;
  int errors;
  int max_errors;
  bit trace;
  longint tones_checked;
  longint cycle;
  bit started;

  logic [127:0] vector_mem [TONE_LINES * MAX_TONES];
  int tone_count;
  int next_vector;
  string vector_file;

  beat_t ingress_queue [$];
  beat_t ingress_current;
  int ingress_gap_percent;
  longint ingress_accepted;
  logic last_accepted_index;

  bit unpack_synced;
  bit unpack_beat1;
  beat_t unpack_beat0;
  bit previous_ended;
  quad_t building;
  int building_count;
  quad_t quad_queue [$];
  int egress_word;

  // quads seen at egress as F (egress_first), L (egress_last) and lane_valid
  string egress_shapes;
  bit shape_first;
  longint tones_in_mark;
  longint dropped_mark;
  longint framing_mark;
  longint align_drop_mark;

  longint tones_in_count;
  longint tones_out_count;
  longint dropped_count;
  longint framing_count;
  longint align_drop_count;
  longint last_drop_cycle;
  longint quad_done_cycle [$];
  longint quad_done_tones [$];

  int ready_mode;
  int ready_percent;
  int ready_percent_list [4] = '{50, 20, 85, 95};
  bit ready_pattern [$];

  bit core_reset_window;
  int core_assert_edges;
  int core_release_edges;
  bit reg_reset_window;
  int reg_assert_edges;
  int reg_release_edges;

  bit last_egress_stall;
  logic [511:0] last_egress_data;
  logic [3:0] last_egress_lane_valid;
  logic last_egress_first;
  logic last_egress_last;

  bit reg_busy;
  int reg_acks;
  bit reg_last_ack_sample;

  bit counter_reads_on;
  int counter_reads;

  logic [519:0] clk_outputs_after_edge;
  logic [32:0] reg_outputs_after_edge;

  time core_fall_time;
  time core_rise_time;
  longint tones_in_at_fall;
  bit expect_burst_start;
  int quads_since_reset;
  longint quads_begun;

  time reg_request_time;
  time reg_ack_time;
  time clk_rise_time;

  // idle latency
  bit latency_open;
  bit latency_in_burst;
  bit latency_held;
  int latency_beats;
  longint latency_port_open;
  longint latency_first;
  longint latency_mark;
  int latency_count;
  int latency_target;
  bit latency_gap_seen [LATENCY_GAPS];

  // error reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0t ps): %s", cycle, $time, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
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

  task automatic load_vectors();
    for (int i = 0; i < TONE_LINES * MAX_TONES; i++) begin
      vector_mem[i] = '1;
    end
    $readmemh(vector_file, vector_mem);
    tone_count = 0;
    while (tone_count < MAX_TONES && vector_mem[tone_count * TONE_LINES + 4][127:6] == '0) begin
      tone_count++;
    end
    if (tone_count < 16) begin
      fail($sformatf("only %0d tones read from %s", tone_count, vector_file));
    end
  endtask

  function automatic int take_vector();
    int vector;
    vector = next_vector;
    next_vector = (next_vector + 1) % tone_count;
    return vector;
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    #(clk_low_ps + 1);
    forever begin
      clk = 1'b1;
      #(clk_high_ps);
      clk = 1'b0;
      #(clk_low_ps);
    end
  end

  initial begin
    reg_clk = 1'b0;
    #1111;
    forever begin
      reg_clk = 1'b1;
      #(reg_half_ps);
      reg_clk = 1'b0;
      #(3333 - reg_half_ps);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_rise_time <= $time;
  end

  // ingress stream
  task automatic queue_burst(int tones, bit terminated = 1'b1, bit opened = 1'b1);
    beat_t beat;
    for (int t = 0; t < tones; t++) begin
      beat.vector = 16'(take_vector());
      beat.index = 1'b0;
      beat.first = 1'b1;
      beat.start = opened && (t == 0);
      beat.last = 1'b0;
      ingress_queue.push_back(beat);
      beat.index = 1'b1;
      beat.first = 1'b0;
      beat.start = 1'b0;
      beat.last = terminated && (t == tones - 1);
      ingress_queue.push_back(beat);
    end
  endtask

  task automatic queue_stray_beats(int count);
    beat_t beat;
    for (int b = 0; b < count; b++) begin
      beat.vector = 16'(take_vector());
      beat.index = 1'(b);
      beat.first = (b % 2 == 0);
      beat.start = 1'b0;
      beat.last = 1'b0;
      ingress_queue.push_back(beat);
    end
  endtask

  // rest of a burst cut by a core reset
  task automatic queue_burst_tail(int tones, bit half_tone);
    beat_t beat;
    if (half_tone) begin
      beat.vector = 16'(take_vector());
      beat.index = 1'b1;
      beat.first = 1'b0;
      beat.start = 1'b0;
      beat.last = (tones == 0);
      ingress_queue.push_back(beat);
    end
    queue_burst(tones, 1'b1, 1'b0);
  endtask

  // ingress_last on beat 0 is ignored by the unpacker
  task automatic queue_tone(bit start, bit last, bit beat0_last = 1'b0);
    beat_t beat;
    beat.vector = 16'(take_vector());
    beat.index = 1'b0;
    beat.first = 1'b1;
    beat.start = start;
    beat.last = beat0_last;
    ingress_queue.push_back(beat);
    beat.index = 1'b1;
    beat.first = 1'b0;
    beat.start = 1'b0;
    beat.last = last;
    ingress_queue.push_back(beat);
  endtask

  task automatic queue_beat(bit index, bit first, bit start, bit last);
    beat_t beat;
    beat.vector = 16'(take_vector());
    beat.index = index;
    beat.first = first;
    beat.start = start;
    beat.last = last;
    ingress_queue.push_back(beat);
  endtask

  task automatic present_beat(beat_t beat);
    ingress_valid <= 1'b1;
    if (beat.index) begin
      ingress_data <= {tone_row(beat.vector, 3), tone_row(beat.vector, 2)};
    end
    else begin
      ingress_data <= {tone_row(beat.vector, 1), tone_row(beat.vector, 0)};
    end
    ingress_exponent <= beat.index ? 6'h0 : tone_exponent(beat.vector);
    ingress_first <= beat.first;
    ingress_start <= beat.start;
    ingress_last <= beat.last;
    ingress_current <= beat;
  endtask

  always @(posedge clk) begin
    if (started) begin
      if (ingress_valid && ingress_ready) begin
        model_ingress(ingress_current);
        if (ingress_queue.size() > 0) begin
          void'(ingress_queue.pop_front());
        end
        ingress_accepted++;
        last_accepted_index <= ingress_current.index;
      end
      if (ingress_queue.size() > 0 && (ingress_valid && !ingress_ready || $urandom_range(99) >= ingress_gap_percent)) begin
        present_beat(ingress_queue[0]);
      end
      else begin
        ingress_valid <= 1'b0;
        ingress_first <= 1'b0;
        ingress_start <= 1'b0;
        ingress_last <= 1'b0;
      end
    end
  end

  // reference unpacker and quad builder
  function automatic void close_quad();
    quad_queue.push_back(building);
    building = '0;
    building_count = 0;
  endfunction

  // a tone kept after one whose beat 1 carried ingress_last opens a burst
  function automatic void add_tone(beat_t beat0, beat_t beat1);
    if (building_count == 0) begin
      building.burst_start = beat0.start || previous_ended;
    end
    building.valid[building_count] = 1'b1;
    building.vector[building_count] = beat0.vector;
    building_count++;
    tones_in_count++;
    previous_ended = beat1.last;
    if (beat1.last) begin
      building.burst_end = 1'b1;
      close_quad();
    end
    else if (building_count == 4) begin
      close_quad();
    end
  endfunction

  // A beat 0 with ingress_start closes a bank that holds tones as it is kept.
  // The bank stays closed when that tone is then cut, so the tone that
  // replaces it goes to lane 0 with its own start flag.
  function automatic void open_tone(beat_t beat);
    if (beat.start && building_count != 0) begin
      close_quad();
    end
    unpack_beat0 = beat;
    unpack_beat1 = 1'b1;
  endfunction

  function automatic void model_ingress(beat_t beat);
    if (trace) begin
      $display("trace cycle %0d: beat %0d of vector %0d accepted, first %b start %b last %b, %0d tones in", cycle, beat.index, beat.vector, beat.first, beat.start, beat.last, tones_in_count);
    end
    if (core_reset_window) begin
      return;
    end
    if (!unpack_synced) begin
      if (!(beat.start && beat.first)) begin
        align_drop_count++;
        last_drop_cycle = cycle;
        return;
      end
      unpack_synced = 1'b1;
    end
    if (!unpack_beat1) begin
      if (beat.first) begin
        open_tone(beat);
      end
      else begin
        dropped_count++;
        framing_count++;
        last_drop_cycle = cycle;
      end
    end
    else if (beat.first) begin
      dropped_count++;
      framing_count++;
      last_drop_cycle = cycle;
      open_tone(beat);
    end
    else begin
      unpack_beat1 = 1'b0;
      add_tone(unpack_beat0, beat);
    end
  endfunction

  function automatic void flush_model();
    quad_queue.delete();
    building = '0;
    building_count = 0;
    egress_word = 0;
    unpack_synced = 1'b0;
    unpack_beat1 = 1'b0;
    previous_ended = 1'b0;
    tones_in_count = 0;
    tones_out_count = 0;
    dropped_count = 0;
    framing_count = 0;
    align_drop_count = 0;
    quads_since_reset = 0;
    egress_shapes = "";
    tones_in_mark = 0;
    dropped_mark = 0;
    framing_mark = 0;
    align_drop_mark = 0;
  endfunction

  // egress ready
  always @(posedge clk) begin
    if (!started) begin
      egress_ready <= 1'b1;
    end
    else if (ready_mode == 1 && ready_pattern.size() > 0) begin
      egress_ready <= ready_pattern.pop_front();
    end
    else if (ready_mode == 2) begin
      egress_ready <= ($urandom_range(99) < ready_percent);
    end
    else if (ready_mode == 3) begin
      egress_ready <= 1'b0;
    end
    else begin
      egress_ready <= 1'b1;
    end
  end

  // egress checker
  task automatic check_egress_beat();
    quad_t quad;
    logic [127:0] expected;
    if (expect_burst_start) begin
      expect_burst_start = 1'b0;
      if (egress_first !== 1'b1) begin
        fail("first egress beat after a core reset without egress_first");
      end
    end
    if (quad_queue.size() == 0) begin
      fail($sformatf("egress beat with no tone expected (lane_valid %b first %b last %b)", egress_lane_valid, egress_first, egress_last));
      return;
    end
    quad = quad_queue[0];
    if (egress_word == 0) begin
      quads_begun++;
      shape_first = egress_first;
    end
    if (egress_word == 15) begin
      egress_shapes = {egress_shapes, egress_shapes.len() > 0 ? " " : "", shape_first ? "F" : "-", egress_last ? "L" : "-", $sformatf("%b", egress_lane_valid)};
    end
    if (egress_lane_valid !== quad.valid) begin
      fail($sformatf("quad beat %0d: egress_lane_valid %b, expected %b", egress_word, egress_lane_valid, quad.valid));
    end
    for (int p = 0; p < 4; p++) begin
      expected = quad.valid[p] ? tone_word(int'(quad.vector[p]), egress_word) : '0;
      if (egress_data[128 * p +: 128] !== expected) begin
        fail($sformatf("quad beat %0d lane %0d (vector %0d): data %h, expected %h", egress_word, p, quad.vector[p], egress_data[128 * p +: 128], expected));
      end
    end
    if (egress_first !== (egress_word == 0 && quad.burst_start)) begin
      fail($sformatf("quad beat %0d: egress_first %b, expected %b", egress_word, egress_first, egress_word == 0 && quad.burst_start));
    end
    if (egress_last !== (egress_word == 15 && quad.burst_end)) begin
      fail($sformatf("quad beat %0d: egress_last %b, expected %b", egress_word, egress_last, egress_word == 15 && quad.burst_end));
    end
    if (egress_word == 15) begin
      void'(quad_queue.pop_front());
      egress_word = 0;
      tones_out_count += $countones(quad.valid);
      tones_checked += $countones(quad.valid);
      quad_done_cycle.push_back(cycle);
      quad_done_tones.push_back(tones_out_count);
      quads_since_reset++;
    end
    else begin
      egress_word++;
    end
  endtask

  always @(posedge clk) begin
    if (started) begin
      if ($isunknown(egress_valid) || $isunknown(ingress_ready)) begin
        fail("ingress_ready or egress_valid unknown");
      end
      if ($isunknown({egress_lane_valid, egress_first, egress_last})) begin
        fail("egress flags unknown");
      end
      if (last_egress_stall && !core_reset_window && rst_n) begin
        if (egress_valid !== 1'b1) begin
          fail("egress_valid dropped before the beat was taken");
        end
        else if (egress_data !== last_egress_data || egress_lane_valid !== last_egress_lane_valid || egress_first !== last_egress_first || egress_last !== last_egress_last) begin
          fail("egress beat changed while stalled");
        end
      end
      last_egress_stall <= egress_valid === 1'b1 && egress_ready === 1'b0;
      last_egress_data <= egress_data;
      last_egress_lane_valid <= egress_lane_valid;
      last_egress_first <= egress_first;
      last_egress_last <= egress_last;
      if (egress_valid === 1'b1 && egress_ready === 1'b1) begin
        check_egress_beat();
      end
    end
  end

  // idle latency after power-on and every core reset, where egress_ready is
  // high from the last beat of the first quad to the first egress beat
  always @(posedge clk) begin
    longint expected;
    longint gap;
    if (started && rst_n) begin
      if (latency_open && latency_port_open < 0 && ingress_ready === 1'b1) begin
        latency_port_open = cycle;
      end
      if (latency_open && ingress_valid && ingress_ready) begin
        if (ingress_current.start && ingress_current.first && !latency_in_burst) begin
          latency_in_burst = 1'b1;
          latency_beats = 0;
          latency_first = cycle;
        end
        if (latency_in_burst) begin
          latency_beats++;
          if (latency_beats == QUAD_BEATS || ingress_current.last) begin
            latency_mark = cycle;
            latency_held = 1'b1;
            latency_open = 1'b0;
          end
        end
      end
      if (latency_mark >= 0 && egress_ready !== 1'b1) begin
        latency_held = 1'b0;
      end
      if (latency_mark >= 0 && egress_valid === 1'b1) begin
        expected = IDLE_LATENCY - (QUAD_BEATS - 1) + (latency_mark - latency_first);
        gap = latency_first - latency_port_open;
        if (latency_held) begin
          if (cycle - latency_first != expected) begin
            fail($sformatf("first egress beat %0d cycles after the first tone, which came %0d cycles after the ingress port opened, expected %0d",
                           cycle - latency_first, gap, expected));
          end
          latency_count++;
          if (gap < LATENCY_GAPS) begin
            latency_gap_seen[gap] = 1'b1;
          end
        end
        if (latency_target >= 0 && (!latency_held || gap != latency_target)) begin
          fail($sformatf("latency check aimed at a first tone %0d cycles after the port opened ran at %0d cycles, egress_ready held %b",
                         latency_target, gap, latency_held));
        end
        latency_mark = -1;
        latency_target = -1;
      end
    end
  end

  // an output may change only on a rising edge of its own clock, so its value
  // just before an edge must equal its value just after the edge before
  always @(posedge clk) begin
    if (started && {ingress_ready, egress_valid, egress_data, egress_lane_valid, egress_first, egress_last} !== clk_outputs_after_edge) begin
      fail("an ingress or egress output changed between rising edges of clk");
    end
    #1;
    clk_outputs_after_edge = {ingress_ready, egress_valid, egress_data, egress_lane_valid, egress_first, egress_last};
  end

  always @(posedge reg_clk) begin
    if (started && {reg_ack, reg_rdata} !== reg_outputs_after_edge) begin
      fail("reg_ack or reg_rdata changed between rising edges of reg_clk");
    end
    #1;
    reg_outputs_after_edge = {reg_ack, reg_rdata};
  end

  // scan_mode changes only while both resets have long been released
  int core_open_edges;
  int core_reopen_edges;
  int reg_open_edges;
  int reg_reopen_edges;

  assign core_open_edges = scan_mode ? CORE_OPEN_EDGES - BYPASS_EDGES : CORE_OPEN_EDGES;
  assign core_reopen_edges = scan_mode ? CORE_REOPEN_EDGES - BYPASS_EDGES : CORE_REOPEN_EDGES;
  assign reg_open_edges = scan_mode ? REG_OPEN_EDGES - BYPASS_EDGES : REG_OPEN_EDGES;
  assign reg_reopen_edges = scan_mode ? REG_REOPEN_EDGES - BYPASS_EDGES : REG_REOPEN_EDGES;

  // port closure around core reset
  always @(posedge clk) begin
    if (!rst_n) begin
      core_assert_edges <= core_assert_edges + 1;
      core_release_edges <= 0;
      if (core_assert_edges >= core_open_edges) begin
        if (ingress_ready !== 1'b0) begin
          fail($sformatf("ingress_ready high %0d edges into core reset, scan_mode %b", core_assert_edges + 1, scan_mode));
        end
        if (egress_valid !== 1'b0) begin
          fail($sformatf("egress_valid high %0d edges into core reset, scan_mode %b", core_assert_edges + 1, scan_mode));
        end
      end
    end
    else begin
      core_assert_edges <= 0;
      if (core_release_edges < 1000) begin
        core_release_edges <= core_release_edges + 1;
      end
      if (core_reset_window && core_release_edges < core_reopen_edges) begin
        if (ingress_ready !== 1'b0 || egress_valid !== 1'b0) begin
          fail($sformatf("core port open %0d edges after reset release, scan_mode %b", core_release_edges + 1, scan_mode));
        end
      end
      if (core_reset_window && core_release_edges == core_reopen_edges - 1) begin
        core_reset_window <= 1'b0;
      end
    end
  end

  // port closure around register reset, and the acknowledge rules
  always @(posedge reg_clk) begin
    if (started) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end
      if (reg_ack === 1'b1) begin
        if (!reg_req && reg_rst_n && reg_assert_edges == 0) begin
          fail("reg_ack without a request");
        end
        if (reg_last_ack_sample) begin
          fail("reg_ack longer than one reg_clk cycle");
        end
        if ($isunknown(reg_rdata)) begin
          fail("reg_rdata unknown with reg_ack");
        end
      end
    end
    reg_last_ack_sample <= reg_ack === 1'b1;
    if (!reg_rst_n) begin
      reg_assert_edges <= reg_assert_edges + 1;
      reg_release_edges <= 0;
      if (reg_assert_edges >= reg_open_edges && reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack high %0d edges into register reset, scan_mode %b", reg_assert_edges + 1, scan_mode));
      end
    end
    else begin
      reg_assert_edges <= 0;
      if (reg_release_edges < 1000) begin
        reg_release_edges <= reg_release_edges + 1;
      end
      if (reg_reset_window && reg_release_edges < reg_reopen_edges && reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack high %0d edges after register reset release, scan_mode %b", reg_release_edges + 1, scan_mode));
      end
      if (reg_reset_window && reg_release_edges == reg_reopen_edges - 1) begin
        reg_reset_window <= 1'b0;
      end
    end
  end

  // register master. The access fields need only be stable while reg_req is
  // high, so between accesses they carry a write of 0 to CONTROL, which stops
  // ingress if it is ever performed.
  function automatic void drive_idle_fields();
    reg_we = 1'b1;
    reg_addr = ADDR_CONTROL;
    reg_wdata = 32'h0;
  endfunction

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data, output bit ok, input bit hold = 1'b0);
    int waited;
    ok = 1'b0;
    read_data = '0;
    while (reg_busy) begin
      @(posedge reg_clk);
    end
    reg_busy = 1'b1;
    @(posedge reg_clk);
    while (!reg_rst_n) begin
      @(posedge reg_clk);
    end

    // drive just after the edge, since a task of an initial block has no nonblocking update
    #(REG_DRIVE_PS);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_request_time = $time;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n && !hold) begin
        break;
      end
      if (reg_ack === 1'b1) begin
        reg_ack_time = $time;
        read_data = reg_rdata;
        if (write && reg_rdata !== '0) begin
          fail($sformatf("reg_rdata 0x%08h with the acknowledge of a write to 0x%03h", reg_rdata, address));
        end
        reg_acks++;
        ok = 1'b1;
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for an access (write %0d) to 0x%03h after %0d reg_clk cycles", write, address, waited));
        break;
      end
    end
    #(REG_DRIVE_PS);
    reg_req = 1'b0;
    drive_idle_fields();
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    reg_access(1'b1, address, data, unused, ok);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit ok;
    reg_access(1'b0, address, '0, value, ok);
    if (ok && value !== expected) begin
      fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  // CONTROL is put back to 1 after a wrong read, so that ingress goes on
  task automatic expect_control(input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit ok;
    reg_access(1'b0, ADDR_CONTROL, '0, value, ok);
    if (ok && value !== expected) begin
      fail($sformatf("%s: CONTROL read 0x%08h, expected 0x%08h", what, value, expected));
    end
    if (ok && value !== 32'h1) begin
      reg_write(ADDR_CONTROL, 32'h1);
    end
  endtask

  // counter read bounded by the bench counts at the request and at the acknowledge
  task automatic check_counter(input logic [11:0] address, input string name);
    longint low;
    longint high;
    logic [31:0] value;
    bit ok;
    low = (address == ADDR_TONES_IN) ? tones_in_count : tones_out_count;
    reg_access(1'b0, address, '0, value, ok);
    high = (address == ADDR_TONES_IN) ? tones_in_count : tones_out_count;
    if (ok) begin
      counter_reads++;
      if (longint'(value) < low || longint'(value) > high) begin
        fail($sformatf("%s read %0d during traffic, bench count %0d to %0d", name, value, low, high));
      end
    end
  endtask

  // waits
  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ingress_empty();
    int waited;
    waited = 0;
    while (ingress_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        fail("ingress never drained");
        return;
      end
    end
  endtask

  task automatic wait_quads(int count);
    int waited;
    waited = 0;
    while (quads_since_reset < count) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("only %0d quads delivered since the last reset, waiting for %0d", quads_since_reset, count));
        return;
      end
    end
  endtask

  task automatic wait_quad_begin();
    longint begun;
    int waited;
    begun = quads_begun;
    waited = 0;
    while (quads_begun == begun) begin
      @(posedge clk);
      waited++;
      if (waited > 4 * TONE_INTERVAL) begin
        fail("no quad began at egress in steady traffic");
        return;
      end
    end
  endtask

  task automatic wait_drained(int limit);
    int idle;
    wait_ingress_empty();
    idle = 0;
    while (quad_queue.size() > 0 || building_count > 0 || idle < 64) begin
      @(posedge clk);
      if (quad_queue.size() > 0 || building_count > 0) begin
        idle = 0;
        limit--;
        if (limit <= 0) begin
          fail($sformatf("%0d quads still expected at egress, %0d tones unquadded", quad_queue.size(), building_count));
          quad_queue.delete();
          return;
        end
      end
      else begin
        idle++;
      end
    end
  endtask

  // idle latency
  function automatic void arm_latency();
    latency_open = 1'b1;
    latency_in_burst = 1'b0;
    latency_port_open = -1;
    latency_first = -1;
    latency_mark = -1;
    latency_target = -1;
  endfunction

  // the first burst after a core reset, with beat 0 of its first tone taken
  // gap cycles after the ingress port opens. Stray beats, dropped as the rest
  // of a cut burst would be, lead it. Call it before the port opens.
  task automatic queue_after_reset(int gap, int tones);
    int stray;
    int waited;
    latency_target = gap;
    if (gap < QUAD_BEATS) begin
      stray = gap;
    end
    else begin

      // at most gap - 2 stray beats fit ahead of the tone, because the wait
      // below cannot be negative
      stray = $urandom_range((gap - 2 < QUAD_BEATS - 1) ? gap - 2 : QUAD_BEATS - 1);
      waited = 0;
      while (ingress_ready !== 1'b1) begin
        @(posedge clk);
        waited++;
        if (waited > PORT_OPEN_TIMEOUT) begin
          fail("ingress port still closed after a core reset");
          return;
        end
      end

      // queue off the edge, so that the driver presents the first beat on the next one
      wait_clk(gap - stray - 2);
      #1;
    end
    queue_burst_tail(stray / 2, stray % 2 == 1);
    queue_burst(tones);
  endtask

  // the seen gaps are cleared after the check, so that a second sweep in the
  // same run is judged on its own resets
  task automatic check_latency_gaps(int first_gap, int last_gap, int step);
    for (int gap = first_gap; gap <= last_gap; gap += step) begin
      if (!latency_gap_seen[gap]) begin
        fail($sformatf("no idle latency checked with the first tone %0d cycles after the ingress port opened", gap));
      end
    end
    foreach (latency_gap_seen[gap]) begin
      latency_gap_seen[gap] = 1'b0;
    end
  endtask

  // resets
  task automatic core_reset(int clk_cycles, int reg_cycles);
    rst_n = 1'b0;
    core_fall_time = $time;
    core_reset_window = 1'b1;
    tones_in_at_fall = tones_in_count;
    #(clk_cycles * (clk_high_ps + clk_low_ps) + reg_cycles * 3333);
    rst_n = 1'b1;
    core_rise_time = $time;
    flush_model();
    expect_burst_start = 1'b1;
    if (latency_target >= 0) begin
      fail($sformatf("latency check aimed at a first tone %0d cycles after the port opened did not run before the next reset", latency_target));
    end
    arm_latency();
  endtask

  task automatic reg_reset(int clk_cycles, int reg_cycles);
    reg_rst_n = 1'b0;
    reg_reset_window = 1'b1;
    #(clk_cycles * (clk_high_ps + clk_low_ps) + reg_cycles * 3333);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_reset(int offset_ps, int gap = -1);
    fork
      begin
        core_reset(RST_MIN_CLK, RST_MIN_REG_CLK);
        if (gap >= 0) begin
          ingress_queue.delete();
          queue_after_reset(gap, 1 + $urandom_range(8));
        end
      end
      begin
        #(offset_ps);
        reg_reset(REG_RST_MIN_CLK, REG_RST_MIN_REG_CLK);
      end
    join
  endtask

  // async pin change at a point off both clock edges
  task automatic settle_off_edge();
    @(posedge clk);
    #(clk_high_ps / 2 + $urandom_range(clk_high_ps / 4));
  endtask

  // final register state. align_drop is expected where a beat was dropped
  // before alignment since the last core reset or the last clear.
  task automatic final_checks(bit framing_expected);
    wait_drained(20000);
    reg_expect(ADDR_STATUS, {29'b0, align_drop_count != align_drop_mark, framing_expected, 1'b0}, "STATUS at the end");
    reg_expect(ADDR_TONES_IN, 32'(tones_in_count), "TONES_IN at the end");
    reg_expect(ADDR_TONES_OUT, 32'(tones_out_count), "TONES_OUT at the end");
    reg_expect(ADDR_DROPPED, 32'(dropped_count), "DROPPED_BEATS at the end");
  endtask

  // quads at egress since the last call, as F (egress_first on beat 0),
  // L (egress_last on beat 15) and egress_lane_valid
  task automatic expect_quads(string expected, string what, bit drain = 1'b1);
    if (drain) begin
      wait_drained(20000);
    end
    if (egress_shapes != expected) begin
      fail($sformatf("%s: quads \"%s\" at egress, expected \"%s\"", what, egress_shapes, expected));
    end
    egress_shapes = "";
  endtask

  // bench counts since the last call against the case, then the registers
  // against the bench counts. Dropped beats are framing drops, and
  // align_dropped counts the drops before alignment. A flag is cleared once it
  // is checked.
  task automatic expect_counts(string what, int tones, int dropped, bit framing, int align_dropped = 0);
    logic [31:0] flags;
    if (tones_in_count - tones_in_mark != tones || dropped_count - dropped_mark != dropped || (framing_count != framing_mark) != framing
        || align_drop_count - align_drop_mark != align_dropped) begin
      fail($sformatf("%s: bench counted %0d tones in, %0d framing drops, %0d framing errors and %0d drops before alignment, expected %0d, %0d, %0d and %0d", what,
                     tones_in_count - tones_in_mark, dropped_count - dropped_mark, framing_count - framing_mark, align_drop_count - align_drop_mark,
                     tones, dropped, framing, align_dropped));
    end
    flags = {29'b0, align_dropped != 0, framing, 1'b0};
    reg_expect(ADDR_STATUS, flags, {what, ", STATUS"});
    reg_expect(ADDR_TONES_IN, 32'(tones_in_count), {what, ", TONES_IN"});
    reg_expect(ADDR_TONES_OUT, 32'(tones_out_count), {what, ", TONES_OUT"});
    reg_expect(ADDR_DROPPED, 32'(dropped_count), {what, ", DROPPED_BEATS"});
    if (flags != 0) begin
      reg_write(ADDR_STATUS, flags);
    end
    tones_in_mark = tones_in_count;
    dropped_mark = dropped_count;
    framing_mark = framing_count;
    align_drop_mark = align_drop_count;
  endtask

  // also names the first gaps longer than a quad, to place a shortfall
  function automatic real rate_between(int first_quad, int last_quad);
    int shown;
    shown = 0;
    for (int q = first_quad + 1; q <= last_quad && shown < 4; q++) begin
      if (quad_done_cycle[q] - quad_done_cycle[q - 1] > TONE_INTERVAL) begin
        $display("quad %0d ends at cycle %0d, %0d cycles after the one before", q, quad_done_cycle[q], quad_done_cycle[q] - quad_done_cycle[q - 1]);
        shown++;
      end
    end
    return real'(quad_done_cycle[last_quad] - quad_done_cycle[first_quad]) / real'(quad_done_tones[last_quad] - quad_done_tones[first_quad]);
  endfunction

  // tests
  task automatic test_workload();
    real rate;
    int first_quad;
    int first_vector;
    longint window_first;
    longint window_last;
    longint ingress_last_cycle;
    longint ingress_beats;
    longint egress_beats;
    longint full_beats;
    longint full_rate_cycles;
    first_vector = next_vector;
    queue_burst(768);
    queue_burst(512);
    counter_reads_on = 1'b1;
    window_first = -1;
    window_last = -1;
    ingress_last_cycle = -1;
    ingress_beats = 0;
    egress_beats = 0;
    full_beats = 0;
    fork
      begin
        while (counter_reads_on) begin
          check_counter(ADDR_TONES_IN, "TONES_IN");
          check_counter(ADDR_TONES_OUT, "TONES_OUT");
        end
      end
      begin
        wait_drained(20000);
        counter_reads_on = 1'b0;
      end

      // port activity, from the first ingress beat to the last egress beat
      begin
        while (counter_reads_on) begin
          @(posedge clk);
          if (ingress_valid === 1'b1 && ingress_ready === 1'b1) begin
            if (window_first < 0) begin
              window_first = cycle;
            end
            ingress_last_cycle = cycle;
            ingress_beats++;
          end
          if (egress_valid === 1'b1 && egress_ready === 1'b1) begin
            window_last = cycle;
            egress_beats++;
            if (egress_lane_valid === 4'hF) begin
              full_beats++;
            end
          end
        end
      end
    join
    if (counter_reads < 8) begin
      fail($sformatf("only %0d counter reads during traffic", counter_reads));
    end
    first_quad = 4 * FILL_QUADS;
    if (quad_done_cycle.size() < first_quad + 64) begin
      fail($sformatf("only %0d quads delivered", quad_done_cycle.size()));
      return;
    end
    rate = rate_between(first_quad, quad_done_cycle.size() - 1);
    $display("workload: %0d tones delivered, %0d counter reads, %.3f cycles per tone from quad %0d", tones_out_count, counter_reads, rate, first_quad);

    // a quad that ends TONE_INTERVAL cycles after the one before covers that many cycles at full rate
    full_rate_cycles = 0;
    for (int q = 1; q < quad_done_cycle.size(); q++) begin
      if (quad_done_cycle[q] - quad_done_cycle[q - 1] == TONE_INTERVAL) begin
        full_rate_cycles += TONE_INTERVAL;
      end
    end
    $display("workload: vectors from %0d, cycles %0d to %0d (%0d), %0d ingress beats up to cycle %0d, %0d egress beats (%.2f %% of the cycles, %0d with four real tones), full rate over %.2f %% of the cycles",
             first_vector, window_first, window_last, window_last - window_first + 1, ingress_beats, ingress_last_cycle, egress_beats,
             100.0 * real'(egress_beats) / real'(window_last - window_first + 1), full_beats,
             100.0 * real'(full_rate_cycles) / real'(window_last - window_first + 1));
    $display("FIGURE cycles_per_tone %.3f", rate);
    final_checks(1'b0);
  endtask

  task automatic test_stalls();
    int high;
    queue_burst(300);
    ready_mode = 1;
    wait_clk(300);
    for (int length = 1; length <= 17; length++) begin
      for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
        high = 1 + $urandom_range(20);
        for (int i = 0; i < length; i++) begin
          ready_pattern.push_back(1'b0);
        end
        for (int i = 0; i < high; i++) begin
          ready_pattern.push_back(1'b1);
        end
      end
    end
    while (ready_pattern.size() > 0) begin
      @(posedge clk);
    end
    ready_mode = 2;
    foreach (ready_percent_list[i]) begin
      ready_percent = ready_percent_list[i];
      wait_clk(400);
    end
    ready_mode = 0;
    queue_burst(9);
    final_checks(1'b0);
  endtask

  task automatic test_bursts_long();
    real rate;
    for (int b = 0; b < 3; b++) begin
      queue_burst(1596);
    end
    wait_drained(40000);
    rate = rate_between(FILL_QUADS, quad_done_cycle.size() - 1);
    $display("bursts of 1596: %0d tones, %.4f cycles per tone from quad %0d on", tones_out_count, rate, FILL_QUADS);
    if (rate > real'(TONE_INTERVAL) / 4.0) begin
      fail($sformatf("back-to-back bursts of 1596 tones: %.4f cycles per tone, expected %.1f", rate, real'(TONE_INTERVAL) / 4.0));
    end
    final_checks(1'b0);
  endtask

  task automatic test_bursts_short();
    real rate;
    for (int b = 0; b < 6; b++) begin
      queue_burst(260);
    end
    wait_drained(40000);
    rate = rate_between(FILL_QUADS, quad_done_cycle.size() - 1);
    $display("bursts of 260: %0d tones, %.4f cycles per tone from quad %0d on", tones_out_count, rate, FILL_QUADS);
    if (rate > real'(TONE_INTERVAL) / 4.0) begin
      fail($sformatf("back-to-back bursts of 260 tones: %.4f cycles per tone, expected %.1f", rate, real'(TONE_INTERVAL) / 4.0));
    end
    for (int length = 1; length <= 9; length++) begin
      queue_burst(length);
    end
    wait_drained(20000);
    ingress_gap_percent = 60;
    for (int length = 9; length >= 1; length--) begin
      queue_burst(length);
      wait_clk($urandom_range(200));
    end

    // short bursts back to back over more than every result slot, so that
    // burst boundaries fall on each slot's tag
    ingress_gap_percent = 0;
    for (int b = 0; b < 100; b++) begin
      queue_burst($urandom_range(9, 1));
    end
    final_checks(1'b0);
  endtask

  // a register access that starts lead cycles before a core reset, or -lead
  // cycles after the pin falls. An access acknowledged before the pin rises was
  // performed before the reset, and one acknowledged later after it.
  task automatic core_reset_access(int lead, bit write, int gap = -1);
    logic [31:0] value;
    bit ok;
    longint low;
    longint high;
    time request_time;
    time ack_time;
    low = tones_in_count;
    high = 0;
    fork
      begin
        if (lead < 0) begin
          wait_clk(-lead);
        end
        if (write) begin
          reg_access(1'b1, ADDR_CONTROL, 32'h0, value, ok);
        end
        else begin
          reg_access(1'b0, ADDR_TONES_IN, '0, value, ok);
        end
        high = tones_in_count;
      end
      begin
        if (lead > 0) begin
          wait_clk(lead);
        end
        #($urandom_range(clk_high_ps + clk_low_ps - 20) + 10);
        core_reset(RST_MIN_CLK, RST_MIN_REG_CLK);
        if (gap >= 0) begin
          ingress_queue.delete();
          queue_after_reset(gap, 1 + $urandom_range(8));
        end
      end
    join
    if (!ok) begin
      return;
    end
    request_time = reg_request_time;
    ack_time = reg_ack_time;
    if (request_time > core_fall_time && ack_time < core_rise_time) begin
      fail($sformatf("access requested %0d ps into a core reset acknowledged before the reset ended", request_time - core_fall_time));
    end

    // the reset clears a write performed before it
    if (write) begin
      if (ack_time < core_rise_time) begin
        expect_control(32'h1, "write of 0 acknowledged before a core reset ended");
      end
      else begin
        expect_control(32'h0, "write of 0 acknowledged after a core reset");
      end
      return;
    end

    // a counter read returns the count before the reset or the count since it
    if (ack_time >= core_fall_time && ack_time < core_rise_time) begin
      high = tones_in_at_fall + 1;
    end
    else if (ack_time >= core_rise_time) begin
      low = 0;
    end
    if (longint'(value) < low || longint'(value) > high) begin
      fail($sformatf("TONES_IN read %0d around a core reset (acknowledged %0d ps after the pin fell, reset %0d ps long), expected %0d to %0d", value, ack_time - core_fall_time, core_rise_time - core_fall_time, low, high));
    end
  endtask

  // a write cut by a register reset, then the next access raised in the first
  // register cycle after it. Neither may be performed with fields of the other
  // or with the idle fields, which would clear CONTROL or STATUS.
  task automatic register_reset_access(int offset);
    logic [31:0] value;
    bit ok;
    fork
      begin
        reg_access(1'b1, ADDR_CONTROL, 32'hFFFF_FFFF, value, ok, offset % 2 == 1);
        if (offset % 4 < 2) begin
          reg_access(1'b1, ADDR_STATUS, 32'h0, value, ok);
        end
        else begin
          reg_access(1'b0, ADDR_STATUS, '0, value, ok);
          if (ok && value !== 32'h2) begin
            fail($sformatf("STATUS read 0x%08h after a register reset, expected 0x00000002", value));
          end
        end
      end
      begin
        wait_clk(offset);
        #($urandom_range(clk_high_ps + clk_low_ps - 20) + 10);
        reg_reset(REG_RST_MIN_CLK, REG_RST_MIN_REG_CLK);
      end
    join
    expect_control(32'h1, "register reset between two accesses");
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after a register reset between two accesses");
  endtask

  // reset sweeps, each reset in mid-burst with a register access in flight
  task automatic reset_sweep(int kind, int offsets, int step);
    logic [31:0] value;
    bit ok;
    longint reference;
    for (int offset = 0; offset < offsets; offset += step) begin
      reference = ingress_accepted + 20;
      queue_burst(40);
      while (ingress_accepted < reference) begin
        @(posedge clk);
      end
      // reads leave ingress on, so those resets take a first burst at a set gap
      if (kind == 0) begin
        core_reset_access(offset - CORE_ACCESS_LEAD, offset % 2 == 0, (offset % 2 == 1) ? offset : -1);
      end
      else if (kind == 1) begin
        register_reset_access(offset);
      end
      else begin

        // the core pin falls up to 16 ns after the request rises and the register
        // pin up to 24 ns after that, so the register reset also cuts requests
        // that wait through the core reset
        fork
          begin
            reg_access(1'b0, ADDR_CONTROL, '0, value, ok);
            if (ok && value !== 32'h1) begin
              fail($sformatf("CONTROL read around a reset gave 0x%08h", value));
            end
          end
          begin
            @(posedge reg_req);
            #((offset % 8) * 2000 + $urandom_range(2000));
            both_reset((offset / 8) * 4000 + $urandom_range(4000), offset);
          end
        join

        // a request cut by the register reset may still be performed after the
        // core reset, but only as the read that it was
        expect_control(32'h1, "both resets during a read");
      end
      if (kind == 0 && offset % 2 == 0) begin
        ingress_queue.delete();
        queue_burst_tail($urandom_range(3), $urandom_range(1));
        queue_burst(1 + $urandom_range(8));
      end
      fork
        reg_expect(ADDR_ID, ID_VALUE, "first access after a reset");
        wait_drained(20000);
      join
    end
  endtask

  task automatic test_reset_core();
    reset_sweep(0, 48, 1);
    final_checks(1'b0);
    check_latency_gaps(1, 47, 2);
  endtask

  task automatic test_reset_reg();

    // a stray beat 1 sets STATUS.framing_error, so that a stray write of 1 shows
    queue_burst(2);
    queue_burst_tail(0, 1'b1);
    queue_burst(2);
    wait_drained(20000);
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after a stray beat 1");

    reset_sweep(1, 40, 1);
    final_checks(1'b1);
  endtask

  task automatic test_reset_both();
    reset_sweep(2, 48, 1);
    final_checks(1'b0);
    check_latency_gaps(0, 47, 1);
  endtask

  // egress stalled for longer than every result slot takes to fill, with
  // ingress offering beats throughout
  task automatic test_stall_long();
    longint accepted;
    longint stall_start;
    queue_burst(STALL_TONES_MAX + 80);
    ready_mode = 3;
    stall_start = cycle;
    wait_clk(RESULT_SLOTS * TONE_INTERVAL + 4 * BANK_TONES);
    accepted = ingress_accepted;
    wait_clk(1000);
    $display("long stall: %0d beats accepted before ingress stopped, egress_ready low for %0d cycles", accepted, cycle - stall_start);
    if (ingress_accepted != accepted) begin
      fail($sformatf("%0d beats accepted in the last 1000 cycles of a long egress stall", ingress_accepted - accepted));
    end
    if (accepted < 2 * STALL_TONES_MIN || accepted > 2 * STALL_TONES_MAX + 2) begin
      fail($sformatf("%0d beats accepted during a long egress stall, expected %0d to %0d", accepted, 2 * STALL_TONES_MIN, 2 * STALL_TONES_MAX + 2));
    end
    ready_mode = 2;
    ready_percent = 70;
    wait_drained(40000);

    // every result slot full again, then a core reset and traffic through all slots
    queue_burst(4 * RESULT_SLOTS + 40);
    ready_mode = 3;
    wait_clk(RESULT_SLOTS * TONE_INTERVAL + 400);
    settle_off_edge();
    core_reset(RST_MIN_CLK, RST_MIN_REG_CLK);
    ingress_queue.delete();
    ready_mode = 2;
    ready_percent = 60;
    queue_burst(4 * RESULT_SLOTS + 8);
    wait_drained(40000);
    ready_mode = 0;
    final_checks(1'b0);
  endtask

  // core resets in steady traffic at every cycle of a tone interval, while
  // tones are being written, completed and read in every partition. The first
  // burst after each reset starts at a gap of its own after the port opens.
  task automatic test_reset_busy();
    queue_burst(100);
    for (int offset = 0; offset < TONE_INTERVAL; offset++) begin
      wait_quads(17);
      wait_quad_begin();
      wait_clk(offset);
      #($urandom_range(clk_high_ps + clk_low_ps - 20) + 10);
      core_reset(RST_MIN_CLK, RST_MIN_REG_CLK);
      ingress_queue.delete();
      queue_after_reset(2 * TONE_INTERVAL - offset, 100);
    end
    final_checks(1'b0);
    check_latency_gaps(TONE_INTERVAL + 1, 2 * TONE_INTERVAL, 1);
  endtask

  // delay from now to a point at least 300 ps clear of every rising reg_clk
  // edge, because in test mode reg_rst_n goes straight into reg_clk flops
  function automatic int clear_of_reg_edges(int delay);
    int phase;
    phase = int'((longint'($time) + delay - 1111) % 3333);
    if (phase < 300) begin
      return delay + 300 - phase;
    end
    if (phase > 3033) begin
      return delay + 3633 - phase;
    end
    return delay;
  endfunction

  // register resets at every point of a read in test mode. A cut read may be
  // performed, but only as the read that it was.
  task automatic test_mode_register_resets();
    logic [31:0] value;
    bit ok;
    for (int offset = 0; offset < 32; offset++) begin
      fork
        begin
          reg_access(1'b0, ADDR_ID, '0, value, ok);
          if (ok && value !== ID_VALUE) begin
            fail($sformatf("ID read 0x%08h around a register reset in test mode", value));
          end
        end
        begin
          @(posedge reg_req);
          wait_clk(offset);
          #(clear_of_reg_edges($urandom_range(800)));
          reg_reset(REG_RST_MIN_CLK, REG_RST_MIN_REG_CLK);
        end
      join
      reg_expect(ADDR_ID, ID_VALUE, "first access after a register reset in test mode");
      expect_control(32'h1, "register reset in test mode during a read");
    end
  endtask

  // resets with the egress FIFO full, the last three rounds and a register
  // reset sweep in test mode
  task automatic test_reset_full();
    for (int round = 0; round < 9; round++) begin
      scan_mode = (round >= 6);
      queue_burst(64);
      ready_mode = 3;
      wait_clk(400 + $urandom_range(100));
      settle_off_edge();
      if (round % 3 == 0) begin
        core_reset(RST_MIN_CLK, RST_MIN_REG_CLK);
      end
      else if (round % 3 == 1) begin
        if (scan_mode) begin
          #(clear_of_reg_edges(0));
        end
        fork
          reg_reset(REG_RST_MIN_CLK, REG_RST_MIN_REG_CLK);
          reg_expect(ADDR_ID, ID_VALUE, "read during a register reset");
        join
        ready_mode = 0;
        wait_drained(20000);
        continue;
      end
      else begin
        both_reset(scan_mode ? clear_of_reg_edges($urandom_range(3333)) : $urandom_range(3333));
      end
      ingress_queue.delete();
      ready_mode = 2;
      ready_percent = 70;
      queue_burst(5 + $urandom_range(12));
      reg_expect(ADDR_ID, ID_VALUE, "first access after a reset");
      wait_drained(20000);
      ready_mode = 0;
    end
    test_mode_register_resets();
    scan_mode = 1'b0;
    final_checks(1'b0);
  endtask

  task automatic test_registers();
    longint accepted_before;
    beat_t beat;
    logic [11:0] unused_addresses [6] = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC};

    // reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL reset value");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS reset value");
    reg_expect(ADDR_TONES_IN, 32'h0, "TONES_IN reset value");
    reg_expect(ADDR_TONES_OUT, 32'h0, "TONES_OUT reset value");
    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED_BEATS reset value");

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_TONES_IN, 32'h1234_5678);
    reg_write(ADDR_TONES_OUT, 32'h1234_5678);
    reg_write(ADDR_DROPPED, 32'h1234_5678);
    reg_expect(ADDR_TONES_IN, 32'h0, "TONES_IN after a write");
    reg_expect(ADDR_TONES_OUT, 32'h0, "TONES_OUT after a write");
    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED_BEATS after a write");

    // the two low address bits are ignored
    reg_expect(12'h001, ID_VALUE, "ID at byte address 0x001");
    reg_expect(12'h00B, 32'h0, "STATUS at byte address 0x00b");
    reg_expect(12'h006, 32'h1, "CONTROL at byte address 0x006");

    // control
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after writing 0xfffffffe");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after writing 0xffffffff");

    // unused addresses
    foreach (unused_addresses[i]) begin
      reg_write(unused_addresses[i], 32'hA5A5_5A5A);
      reg_expect(unused_addresses[i], 32'h0, "unused address");
    end
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after writes to unused addresses");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after writes to unused addresses");

    // beats before the first ingress_start set align_drop and are not counted
    queue_stray_beats(3);
    queue_burst(6);
    wait_drained(20000);
    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED_BEATS after stray beats");
    reg_expect(ADDR_TONES_IN, 32'(tones_in_count), "TONES_IN after a burst");
    reg_expect(ADDR_TONES_OUT, 32'(tones_out_count), "TONES_OUT after a burst");
    reg_expect(ADDR_STATUS, 32'h4, "STATUS after stray beats before a start");
    clear_align_drop();
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after writing 1 to align_drop");

    // ingress_enable low stops ingress at a tone boundary
    queue_burst(200);
    wait_clk(50);
    reg_write(ADDR_CONTROL, 32'h0);
    wait_clk(4);
    accepted_before = ingress_accepted;
    wait_clk(600);
    if (ingress_accepted > accepted_before + 1) begin
      fail($sformatf("%0d beats accepted after ingress_enable was cleared", ingress_accepted - accepted_before));
    end
    if (last_accepted_index !== 1'b1) begin
      fail("ingress stopped between the beats of a tone");
    end
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after clearing ingress_enable");
    reg_write(ADDR_CONTROL, 32'h1);
    wait_drained(20000);

    // a new burst after an unterminated one starts in lane 0
    queue_burst(6, 1'b0);
    queue_burst(3);
    wait_drained(20000);

    // an unterminated burst, framing errors, then a new burst started in place of beat 1
    queue_burst(5, 1'b0);
    wait_ingress_empty();
    beat.vector = 16'(take_vector());
    beat.index = 1'b1;
    beat.first = 1'b0;
    beat.start = 1'b0;
    beat.last = 1'b0;
    ingress_queue.push_back(beat);
    beat.index = 1'b0;
    beat.first = 1'b1;
    ingress_queue.push_back(beat);
    beat.vector = 16'(take_vector());
    ingress_queue.push_back(beat);
    beat.vector = 16'(take_vector());
    beat.start = 1'b1;
    ingress_queue.push_back(beat);
    beat.index = 1'b1;
    beat.first = 1'b0;
    beat.start = 1'b0;
    beat.last = 1'b1;
    ingress_queue.push_back(beat);
    wait_drained(20000);
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after framing errors");
    reg_write(ADDR_STATUS, 32'h1);
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after writing 1 to lane_mismatch");
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after writing 0");
    reg_write(ADDR_STATUS, 32'h2);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after writing 1 to framing_error");
    if (framing_count != 3) begin
      fail($sformatf("bench framing sequence gave %0d framing errors", framing_count));
    end
    final_checks(1'b0);
  endtask

  // tones after a burst that ended with ingress_last open a burst of their own
  task automatic test_bursts_after_last();

    // back to back, with short last quads
    queue_burst(6);
    queue_burst(5, 1'b1, 1'b0);
    queue_burst(3, 1'b1, 1'b0);
    expect_quads("F-1111 -L0011 F-1111 -L0001 FL0111", "back to back without ingress_start");
    expect_counts("back to back without ingress_start", 14, 0, 1'b0);

    // after an idle gap
    queue_burst(3);
    wait_drained(20000);
    wait_clk(300);
    queue_burst(4, 1'b1, 1'b0);
    expect_quads("FL0111 FL1111", "after an idle gap");
    expect_counts("after an idle gap", 7, 0, 1'b0);

    // egress stalls and ingress gaps
    ready_mode = 2;
    ready_percent = 30;
    ingress_gap_percent = 50;
    queue_burst(5);
    queue_burst(6, 1'b1, 1'b0);
    queue_burst(2, 1'b1, 1'b0);
    expect_quads("F-1111 -L0001 F-1111 -L0011 FL0011", "with egress stalls");
    ready_mode = 0;
    ingress_gap_percent = 0;
    expect_counts("with egress stalls", 13, 0, 1'b0);

    // one-tone bursts
    queue_burst(1);
    for (int b = 0; b < 3; b++) begin
      queue_burst(1, 1'b1, 1'b0);
    end
    expect_quads("FL0001 FL0001 FL0001 FL0001", "one-tone bursts");
    expect_counts("one-tone bursts", 4, 0, 1'b0);

    // ingress_last on beat 0 neither ends a burst nor opens the next
    queue_tone(1'b1, 1'b0, 1'b1);
    queue_tone(1'b0, 1'b0, 1'b1);
    queue_tone(1'b0, 1'b1);
    queue_tone(1'b0, 1'b0, 1'b1);
    queue_tone(1'b0, 1'b1);
    expect_quads("FL0111 FL0011", "ingress_last on beat 0");
    expect_counts("ingress_last on beat 0", 5, 0, 1'b0);

    // ingress_start on the first tone after the end, then on a later tone
    queue_burst(2);
    queue_burst(3);
    queue_burst(2, 1'b0, 1'b0);
    queue_burst(3);
    expect_quads("FL0011 FL0111 F-0011 FL0111", "ingress_start after ingress_last");
    expect_counts("ingress_start after ingress_last", 10, 0, 1'b0);
    final_checks(1'b0);
  endtask

  // framing errors on the first tone after ingress_last, and a start tone cut
  task automatic test_framing_after_last();

    // beat 0 cut by another beat 0, whose tone opens the burst
    queue_burst(2);
    queue_beat(1'b0, 1'b1, 1'b0, 1'b0);
    queue_tone(1'b0, 1'b0);
    queue_tone(1'b0, 1'b1);
    expect_quads("FL0011 FL0011", "beat 0 cut after ingress_last");
    expect_counts("beat 0 cut after ingress_last", 4, 1, 1'b1);

    // the same with ingress_last on the beat 0 that cuts
    queue_burst(2);
    queue_beat(1'b0, 1'b1, 1'b0, 1'b0);
    queue_tone(1'b0, 1'b0, 1'b1);
    queue_tone(1'b0, 1'b1);
    expect_quads("FL0011 FL0011", "beat 0 with ingress_last cut after ingress_last");
    expect_counts("beat 0 with ingress_last cut after ingress_last", 4, 1, 1'b1);

    // a beat without ingress_first where beat 0 is expected
    queue_burst(2);
    queue_beat(1'b1, 1'b0, 1'b0, 1'b0);
    queue_tone(1'b0, 1'b1);
    expect_quads("FL0011 FL0001", "stray beat 1 after ingress_last");
    expect_counts("stray beat 1 after ingress_last", 3, 1, 1'b1);

    // A start tone cut in an unterminated burst leaves its bank closed, so
    // the tone that replaces it goes to lane 0 without egress_first.
    queue_burst(5, 1'b0);
    queue_beat(1'b0, 1'b1, 1'b1, 1'b0);
    queue_tone(1'b0, 1'b1);
    expect_quads("F-1111 --0001 -L0001", "start tone cut in an unterminated burst");
    expect_counts("start tone cut in an unterminated burst", 6, 1, 1'b1);

    // the same right after ingress_last, where the tone that replaces it opens the burst
    queue_burst(2);
    queue_beat(1'b0, 1'b1, 1'b1, 1'b0);
    queue_tone(1'b0, 1'b1);
    expect_quads("FL0011 FL0001", "start tone cut after ingress_last");
    expect_counts("start tone cut after ingress_last", 3, 1, 1'b1);
    final_checks(1'b0);
  endtask

  // ingress_enable low after ingress_last, and raised again
  task automatic test_enable_after_last();
    longint accepted_before;
    beat_t beat;

    // across the gap between two bursts
    queue_burst(3);
    wait_ingress_empty();
    reg_write(ADDR_CONTROL, 32'h0);
    wait_clk(20);
    accepted_before = ingress_accepted;
    queue_burst(5, 1'b1, 1'b0);
    wait_clk(600);
    if (ingress_accepted != accepted_before) begin
      fail($sformatf("%0d beats accepted with ingress_enable low", ingress_accepted - accepted_before));
    end
    expect_quads("FL0111", "ingress_enable low after ingress_last", 1'b0);
    reg_write(ADDR_CONTROL, 32'h1);
    expect_quads("F-1111 -L0001", "ingress_enable raised after ingress_last");
    expect_counts("ingress_enable low between bursts", 8, 0, 1'b0);

    // The write of 0 falls between the beats of the tone with ingress_last.
    // That tone completes, and its bank closes without a next tone.
    queue_tone(1'b1, 1'b0);
    beat.vector = 16'(take_vector());
    beat.index = 1'b0;
    beat.first = 1'b1;
    beat.start = 1'b0;
    beat.last = 1'b0;
    ingress_queue.push_back(beat);
    wait_ingress_empty();
    reg_write(ADDR_CONTROL, 32'h0);
    wait_clk(20);
    accepted_before = ingress_accepted;
    beat.index = 1'b1;
    beat.first = 1'b0;
    beat.last = 1'b1;
    ingress_queue.push_back(beat);
    queue_burst(3, 1'b1, 1'b0);
    wait_clk(600);
    if (ingress_accepted != accepted_before + 1) begin
      fail($sformatf("%0d beats accepted after ingress_enable was cleared inside a tone, expected 1", ingress_accepted - accepted_before));
    end
    expect_quads("FL0011", "ingress_enable cleared inside the tone with ingress_last", 1'b0);
    reg_write(ADDR_CONTROL, 32'h1);
    expect_quads("FL0111", "ingress_enable raised after the tone with ingress_last");
    expect_counts("ingress_enable cleared inside the tone with ingress_last", 5, 0, 1'b0);
    final_checks(1'b0);
  endtask

  // A core reset after ingress_last leaves the unpacker unaligned, so the
  // bursts up to the next ingress_start are dropped.
  task automatic test_reset_after_last();
    beat_t beat;

    // minimum reset between two bursts
    queue_burst(3);
    expect_quads("FL0111", "burst before a core reset");
    expect_counts("burst before a core reset", 3, 0, 1'b0);
    settle_off_edge();
    core_reset(RST_MIN_CLK, RST_MIN_REG_CLK);
    queue_burst(4, 1'b1, 1'b0);
    wait_ingress_empty();
    wait_clk(400);
    expect_quads("", "burst without ingress_start after a core reset", 1'b0);
    expect_counts("burst without ingress_start after a core reset", 0, 0, 1'b0, 8);
    queue_burst(3);
    queue_burst(2, 1'b1, 1'b0);
    expect_quads("FL0111 FL0011", "bursts after a core reset between bursts");
    expect_counts("bursts after a core reset between bursts", 5, 0, 1'b0);

    // minimum reset between the beats of the tone with ingress_last
    queue_tone(1'b1, 1'b0);
    queue_tone(1'b0, 1'b0);
    beat.vector = 16'(take_vector());
    beat.index = 1'b0;
    beat.first = 1'b1;
    beat.start = 1'b0;
    beat.last = 1'b0;
    ingress_queue.push_back(beat);
    wait_ingress_empty();
    wait_clk(10);
    settle_off_edge();
    core_reset(RST_MIN_CLK, RST_MIN_REG_CLK);
    beat.index = 1'b1;
    beat.first = 1'b0;
    beat.last = 1'b1;
    ingress_queue.push_back(beat);
    queue_burst(4, 1'b1, 1'b0);
    wait_ingress_empty();
    wait_clk(400);
    expect_quads("", "burst without ingress_start after a core reset inside a tone", 1'b0);
    expect_counts("burst without ingress_start after a core reset inside a tone", 0, 0, 1'b0, 9);
    queue_burst(3);
    queue_burst(2, 1'b1, 1'b0);
    expect_quads("FL0111 FL0011", "bursts after a core reset inside a tone");
    expect_counts("bursts after a core reset inside a tone", 5, 0, 1'b0);

    // ingress_start without ingress_first does not align the unpacker
    settle_off_edge();
    core_reset(RST_MIN_CLK, RST_MIN_REG_CLK);
    queue_beat(1'b1, 1'b0, 1'b1, 1'b0);
    queue_tone(1'b0, 1'b1);
    wait_ingress_empty();
    wait_clk(400);
    expect_quads("", "ingress_start without ingress_first after a core reset", 1'b0);
    expect_counts("ingress_start without ingress_first after a core reset", 0, 0, 1'b0, 3);
    queue_burst(3);
    queue_burst(1, 1'b1, 1'b0);
    expect_quads("FL0111 FL0001", "bursts after ingress_start without ingress_first");
    expect_counts("bursts after ingress_start without ingress_first", 4, 0, 1'b0);
    final_checks(1'b0);
  endtask

  function automatic string edge_name(int offset);
    return $sformatf("R%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  task automatic clear_align_drop();
    reg_write(ADDR_STATUS, 32'h4);
    align_drop_mark = align_drop_count;
  endtask

  // wait for a reg_clk edge from which the next four stay 100 ps or more
  // from every clk edge, so that a request raised now crosses on a known edge
  task automatic wait_clear_phase();
    int period;
    longint apart;
    bit clear;
    period = clk_high_ps + clk_low_ps;
    for (int waited = 0; waited < 5000; waited++) begin
      @(posedge reg_clk);
      clear = 1'b1;
      for (int k = 0; k < 4; k++) begin
        apart = (longint'($time - clk_rise_time) + k * 3333) % period;
        if (apart < 100 || apart > period - 100) begin
          clear = 1'b0;
        end
      end
      if (clear) begin
        return;
      end
    end
    fail("reg_clk edges never clear of clk edges");
  endtask

  // edge R of the request that is being raised, returned on the first clk edge
  // after reg_req rises
  task automatic request_edge(output longint first);
    int period;
    int lead;
    time sample;
    period = clk_high_ps + clk_low_ps;
    @(posedge reg_req);
    sample = $time - REG_DRIVE_PS + 3333;
    @(posedge clk);
    lead = 1;
    while ($time + lead * period < sample) begin
      lead++;
    end
    first = cycle + lead;
  endtask

  // A register access with one beat 1 offered so that it is dropped at clk
  // edge R + offset, where R is the first clk edge after the reg_clk edge that
  // follows the request. The core performs the access at R + ACCESS_EDGE.
  task automatic access_against_drop(bit write, logic [11:0] address, logic [31:0] data, int offset, output logic [31:0] value);
    bit ok;
    int lead;
    longint first;
    longint planned;
    planned = -1;
    wait_clear_phase();
    fork
      reg_access(write, address, data, value, ok);
      begin
        request_edge(first);
        lead = int'(first - cycle);
        if (lead + offset < 2) begin
          fail($sformatf("drop at %s planned too early", edge_name(offset)));
        end
        else begin
          planned = first + offset;
          wait_clk(lead + offset - 2);
          #1;
          queue_beat(1'b1, 1'b0, 1'b0, 1'b0);
        end
      end
    join
    wait_clk(4);
    if (last_drop_cycle != planned) begin
      fail($sformatf("beat planned for a drop at cycle %0d dropped at cycle %0d", planned, last_drop_cycle));
    end
  endtask

  // A write to CONTROL with the request timing of access_against_drop, on an
  // idle ingress port. ingress_ready takes the new enable one edge after the
  // write is performed, so the first clk edge that samples it comes two edges
  // after the write. The edge of the write is returned from R.
  task automatic control_write_edge(bit enable, output int written);
    logic [31:0] value;
    bit ok;
    longint first;
    written = NO_EDGE;
    if (ingress_ready !== !enable || ingress_queue.size() > 0) begin
      fail($sformatf("ingress port not idle with ingress_ready %b before a write of %0d to CONTROL", ingress_ready, enable));
      return;
    end
    wait_clear_phase();
    fork
      reg_access(1'b1, ADDR_CONTROL, 32'(enable), value, ok);
      begin
        request_edge(first);
        while (ingress_ready !== enable && cycle < first + WRITE_WATCH_EDGES) begin
          @(posedge clk);
        end
        if (ingress_ready === enable) begin
          written = int'(cycle - first) - 2;
        end
      end
    join
    if (written == NO_EDGE) begin
      fail($sformatf("ingress_ready never followed a write of %0d to CONTROL", enable));
    end
    else if (written != ACCESS_EDGE) begin
      fail($sformatf("ingress_ready puts a write of %0d to CONTROL at %s, the access rule at %s", enable, edge_name(written), edge_name(ACCESS_EDGE)));
    end
  endtask

  // Reads sweep a drop before alignment across the edge p at which STATUS is
  // read, and see it up to p - 2. Clears sweep it across the edge w at which
  // the write is performed, where a drop at w - 1 sets the flag on the edge
  // that clears it. The flag alone cannot tell a write at w whose set wins
  // from a write at w - 1 whose clear wins, so w is taken from CONTROL writes
  // with the same request timing, which show at ingress_ready. Both p and w
  // must be R + 2, as the access rule gives for every address.
  task automatic align_drop_meeting(output int performed);
    logic [31:0] value;
    bit seen [MEET_FIRST:MEET_LAST];
    bit kept [MEET_FIRST:MEET_LAST];
    string seen_pattern;
    string kept_pattern;
    int last_seen;
    int written;
    int reopened;
    bit ok;
    performed = -1;
    seen_pattern = "";
    kept_pattern = "";

    // the write edge, seen at the ingress port
    control_write_edge(1'b0, written);
    control_write_edge(1'b1, reopened);
    if (written != reopened) begin
      fail($sformatf("writes of 0 and 1 to CONTROL performed at %s and %s", edge_name(written), edge_name(reopened)));
    end
    if (written == NO_EDGE) begin
      written = ACCESS_EDGE;
    end

    for (int offset = MEET_FIRST; offset <= MEET_LAST; offset++) begin
      clear_align_drop();
      reg_expect(ADDR_STATUS, 32'h0, "STATUS before a read against a drop");
      access_against_drop(1'b0, ADDR_STATUS, '0, offset, value);
      if (value !== 32'h0 && value !== 32'h4) begin
        fail($sformatf("STATUS read 0x%08h against a drop at %s", value, edge_name(offset)));
      end
      seen[offset] = value[2];
      reg_expect(ADDR_STATUS, 32'h4, "STATUS after a read against a drop");

      clear_align_drop();
      reg_expect(ADDR_STATUS, 32'h0, "STATUS before a clear against a drop");
      access_against_drop(1'b1, ADDR_STATUS, 32'h4, offset, value);
      reg_access(1'b0, ADDR_STATUS, '0, value, ok);
      if (value !== 32'h0 && value !== 32'h4) begin
        fail($sformatf("STATUS 0x%08h after a clear against a drop at %s", value, edge_name(offset)));
      end
      kept[offset] = value[2];
      seen_pattern = {seen_pattern, seen[offset] ? "1" : "0"};
      kept_pattern = {kept_pattern, kept[offset] ? "1" : "0"};
    end
    $display("align_drop: drops at %s to %s, seen by a read %s, left set by a clear %s", edge_name(MEET_FIRST), edge_name(MEET_LAST), seen_pattern, kept_pattern);

    last_seen = MEET_FIRST - 1;
    for (int offset = MEET_FIRST; offset <= MEET_LAST; offset++) begin
      if (seen[offset]) begin
        last_seen = offset;
      end
    end
    for (int offset = MEET_FIRST; offset <= last_seen; offset++) begin
      if (!seen[offset]) begin
        fail($sformatf("STATUS read missed a drop at %s but saw the one at %s", edge_name(offset), edge_name(last_seen)));
      end
    end
    if (last_seen < MEET_FIRST || last_seen == MEET_LAST) begin
      fail($sformatf("STATUS reads against drops from %s to %s saw %s of them", edge_name(MEET_FIRST), edge_name(MEET_LAST), last_seen < MEET_FIRST ? "none" : "all"));
      return;
    end
    performed = last_seen + 2;
    if (performed != ACCESS_EDGE) begin
      fail($sformatf("STATUS read performed at %s, the access rule gives %s", edge_name(performed), edge_name(ACCESS_EDGE)));
    end
    for (int offset = MEET_FIRST; offset <= MEET_LAST; offset++) begin
      if (offset == written - 1 && !kept[offset]) begin
        fail($sformatf("a drop at %s set align_drop on the edge %s of a clear, and the clear won", edge_name(offset), edge_name(written)));
      end
      else if (offset < written - 1 && kept[offset]) begin
        fail($sformatf("align_drop set by a drop at %s survived a clear at %s", edge_name(offset), edge_name(written)));
      end
      else if (offset > written - 1 && !kept[offset]) begin
        fail($sformatf("align_drop set by a drop at %s lost to a clear at %s", edge_name(offset), edge_name(written)));
      end
    end
    $display("align_drop: STATUS read at %s, CONTROL written at %s and %s, so a clear at %s, where a drop at %s sets the flag",
             edge_name(performed), edge_name(written), edge_name(reopened), edge_name(written), edge_name(written - 1));
  endtask

  // STATUS.align_drop and DROPPED_BEATS against drops before and after alignment
  task automatic test_align_drop();
    logic [31:0] value;
    longint dropped_before;
    longint align_before;
    int performed;

    // reset values, with the unpacker not yet aligned
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS reset value");
    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED_BEATS reset value");

    // drops before alignment
    queue_stray_beats(5);
    wait_ingress_empty();
    wait_clk(4);
    if (align_drop_count != 5) begin
      fail($sformatf("bench dropped %0d stray beats before alignment, expected 5", align_drop_count));
    end
    reg_expect(ADDR_STATUS, 32'h4, "STATUS after drops before alignment");
    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED_BEATS after drops before alignment");
    reg_expect(ADDR_TONES_IN, 32'h0, "TONES_IN after drops before alignment");

    // writes that leave the flag, then the clear
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 32'h4, "STATUS after writing 0");
    reg_write(ADDR_STATUS, 32'h3);
    reg_expect(ADDR_STATUS, 32'h4, "STATUS after writing 1 to lane_mismatch and framing_error");
    reg_write(ADDR_STATUS, 32'hFFFF_FFF8);
    reg_expect(ADDR_STATUS, 32'h4, "STATUS after writing 1 to bits 31:3");
    clear_align_drop();
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after writing 1 to align_drop");

    // set and clear in one cycle
    align_drop_meeting(performed);

    // a drop directly ahead of the aligning beat
    clear_align_drop();
    reg_expect(ADDR_STATUS, 32'h0, "STATUS before the aligning burst");
    align_before = align_drop_count;
    queue_beat(1'b0, 1'b1, 1'b0, 1'b0);
    queue_burst(3);
    expect_quads("FL0111", "burst after a drop directly ahead of it");
    if (align_drop_count != align_before + 1 || dropped_count != 0 || tones_in_count != 3) begin
      fail($sformatf("bench counted %0d drops before alignment, %0d framing drops and %0d tones for a drop ahead of the aligning beat",
                     align_drop_count - align_before, dropped_count, tones_in_count));
    end
    reg_expect(ADDR_STATUS, 32'h4, "STATUS after a drop directly ahead of the aligning beat");
    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED_BEATS after a drop directly ahead of the aligning beat");
    reg_expect(ADDR_TONES_IN, 32'h3, "TONES_IN after a drop directly ahead of the aligning beat");

    // framing drops once aligned, with align_drop set
    align_before = align_drop_count;
    queue_burst(2);
    queue_beat(1'b1, 1'b0, 1'b0, 1'b0);
    queue_beat(1'b0, 1'b1, 1'b0, 1'b0);
    queue_tone(1'b0, 1'b1);
    expect_quads("FL0011 FL0001", "framing drops once aligned");
    if (align_drop_count != align_before || dropped_count != 2) begin
      fail($sformatf("bench counted %0d drops before alignment and %0d framing drops once aligned, expected 0 and 2",
                     align_drop_count - align_before, dropped_count));
    end
    reg_expect(ADDR_STATUS, 32'h6, "STATUS after framing drops with align_drop set");
    reg_expect(ADDR_DROPPED, 32'h2, "DROPPED_BEATS after two framing drops");
    reg_write(ADDR_STATUS, 32'h2);
    reg_expect(ADDR_STATUS, 32'h4, "STATUS after writing 1 to framing_error");
    clear_align_drop();
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after writing 1 to align_drop once aligned");

    // a framing drop with align_drop clear
    queue_beat(1'b1, 1'b0, 1'b0, 1'b0);
    queue_burst(1);
    expect_quads("FL0001", "framing drop with align_drop clear");
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after a framing drop with align_drop clear");
    reg_expect(ADDR_DROPPED, 32'h3, "DROPPED_BEATS after three framing drops");

    // DROPPED_BEATS and framing_error take a framing drop on the edge on
    // which align_drop takes a drop before alignment
    if (performed >= 0) begin
      dropped_before = dropped_count;
      access_against_drop(1'b0, ADDR_DROPPED, '0, performed - 2, value);
      if (value !== 32'(dropped_before + 1)) begin
        fail($sformatf("DROPPED_BEATS read %0d at %s against a framing drop at %s, expected %0d", value, edge_name(performed), edge_name(performed - 2), dropped_before + 1));
      end
      access_against_drop(1'b0, ADDR_DROPPED, '0, performed - 1, value);
      if (value !== 32'(dropped_before + 1)) begin
        fail($sformatf("DROPPED_BEATS read %0d at %s against a framing drop at %s, expected %0d", value, edge_name(performed), edge_name(performed - 1), dropped_before + 1));
      end
      reg_expect(ADDR_DROPPED, 32'(dropped_before + 2), "DROPPED_BEATS after two framing drops against reads");
      reg_write(ADDR_STATUS, 32'h2);
      access_against_drop(1'b0, ADDR_STATUS, '0, performed - 2, value);
      if (value !== 32'h2) begin
        fail($sformatf("STATUS read 0x%08h at %s against a framing drop at %s, expected 0x00000002", value, edge_name(performed), edge_name(performed - 2)));
      end
      reg_write(ADDR_STATUS, 32'h2);
      access_against_drop(1'b0, ADDR_STATUS, '0, performed - 1, value);
      if (value !== 32'h0) begin
        fail($sformatf("STATUS read 0x%08h at %s against a framing drop at %s, expected 0x00000000", value, edge_name(performed), edge_name(performed - 1)));
      end
    end
    reg_expect(ADDR_STATUS, 32'h2, "STATUS after framing drops against reads");

    // a core reset clears framing_error and DROPPED_BEATS
    settle_off_edge();
    core_reset(RST_MIN_CLK, RST_MIN_REG_CLK);
    reg_expect(ADDR_STATUS, 32'h0, "first access after a core reset");
    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED_BEATS after a core reset");
    queue_stray_beats(3);
    wait_ingress_empty();
    wait_clk(4);
    reg_expect(ADDR_STATUS, 32'h4, "STATUS after drops that follow a core reset");

    // a core reset with align_drop set, and drops after it
    settle_off_edge();
    core_reset(RST_MIN_CLK, RST_MIN_REG_CLK);
    reg_expect(ADDR_STATUS, 32'h0, "first access after a core reset with align_drop set");
    queue_stray_beats(2);
    wait_ingress_empty();
    wait_clk(4);
    reg_expect(ADDR_STATUS, 32'h4, "STATUS after drops that follow a second core reset");
    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED_BEATS after drops that follow a second core reset");

    // a register reset alone leaves align_drop
    settle_off_edge();
    reg_reset(REG_RST_MIN_CLK, REG_RST_MIN_REG_CLK);
    reg_expect(ADDR_STATUS, 32'h4, "first access after a register reset with align_drop set");
    reg_expect(ADDR_DROPPED, 32'h0, "DROPPED_BEATS after a register reset");

    // a drop during a register reset sets it
    clear_align_drop();
    reg_expect(ADDR_STATUS, 32'h0, "STATUS before a register reset with a drop");
    align_before = align_drop_count;
    settle_off_edge();
    fork
      reg_reset(REG_RST_MIN_CLK, REG_RST_MIN_REG_CLK);
      begin
        wait_clk(2);
        #1;
        queue_beat(1'b1, 1'b0, 1'b0, 1'b0);
        wait_clk(3);
        if (align_drop_count != align_before + 1 || reg_rst_n !== 1'b0) begin
          fail("beat not dropped during the register reset");
        end
      end
    join
    reg_expect(ADDR_STATUS, 32'h4, "first access after a register reset with a drop during it");

    // aligned again
    queue_burst(4);
    expect_quads("FL1111", "burst after the resets");
    expect_counts("burst after the resets", 4, 0, 1'b0, 1);
    final_checks(1'b0);
  endtask

  // watchdog
  initial begin
    #(64'd400_000_000);
    $display("BENCH FAIL: watchdog at %0t ps", $time);
    $finish;
  end

  initial begin
    errors = 0;
    max_errors = 20;
    trace = $test$plusargs("trace");
    tones_checked = 0;
    cycle = 0;
    started = 1'b0;
    seed = 1;
    test_name = "workload";
    period_ns = 0.833;
    vector_file = "tests/cases/tones.hex";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("vectors=%s", vector_file));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    reg_half_ps = 1666;
    void'($urandom(seed));

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    ingress_valid = 1'b0;
    ingress_data = '0;
    ingress_exponent = '0;
    ingress_first = 1'b0;
    ingress_start = 1'b0;
    ingress_last = 1'b0;
    ingress_current = '0;
    ingress_gap_percent = 0;
    ingress_accepted = 0;
    egress_ready = 1'b1;
    reg_req = 1'b0;
    drive_idle_fields();
    reg_busy = 1'b0;
    reg_acks = 0;
    reg_last_ack_sample = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    ready_mode = 0;
    ready_percent = 100;
    core_reset_window = 1'b1;
    reg_reset_window = 1'b1;
    core_assert_edges = 0;
    core_release_edges = 0;
    reg_assert_edges = 0;
    reg_release_edges = 0;
    last_egress_stall = 1'b0;
    last_egress_data = '0;
    last_egress_lane_valid = '0;
    last_egress_first = 1'b0;
    last_egress_last = 1'b0;
    counter_reads_on = 1'b0;
    counter_reads = 0;
    clk_outputs_after_edge = '0;
    reg_outputs_after_edge = '0;
    core_fall_time = 0;
    core_rise_time = 0;
    tones_in_at_fall = 0;
    expect_burst_start = 1'b1;
    quads_begun = 0;
    reg_request_time = 0;
    reg_ack_time = 0;
    clk_rise_time = 0;
    flush_model();
    load_vectors();
    next_vector = $urandom_range(tone_count - 1);

    // power-on reset at the minimum length
    #(3000);
    fork
      begin
        #(RST_MIN_CLK * (clk_high_ps + clk_low_ps) + RST_MIN_REG_CLK * 3333);
        rst_n = 1'b1;
      end
      begin
        #(REG_RST_MIN_CLK * (clk_high_ps + clk_low_ps) + REG_RST_MIN_REG_CLK * 3333);
        reg_rst_n = 1'b1;
      end
    join
    arm_latency();
    @(posedge clk);
    started = 1'b1;

    $display("test %s, seed %0d, clk %0d ps, reg_clk 3333 ps, %0d tone vectors", test_name, seed, clk_high_ps + clk_low_ps, tone_count);
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "bursts_long": test_bursts_long();
      "bursts_short": test_bursts_short();
      "reset_core": begin
        test_reset_core();
        test_reset_both();
      end
      "reset_reg": test_reset_reg();
      "reset_full": test_reset_full();
      "reset_busy": test_reset_busy();
      "stall_long": test_stall_long();
      "registers": test_registers();
      "after_last": begin
        test_bursts_after_last();
        test_framing_after_last();
        test_enable_after_last();
        test_reset_after_last();
      end
      "align_drop": test_align_drop();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d cycles, %0d beats in, %0d tones checked at egress, %0d register acknowledges, %0d idle latencies checked", cycle, ingress_accepted, tones_checked, reg_acks, latency_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
