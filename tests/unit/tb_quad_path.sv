module tb_quad_path;
  timeunit 1ns;
  timeprecision 1ps;
  import qrd_pkg::*;

  localparam int CREDIT_DELAY = 48;
  localparam int TIMEOUT_CYCLES = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4165 clk = !clk;

  // ingress port
  logic         ingress_valid = 1'b0;
  logic         ingress_ready;
  logic [255:0] ingress_data = '0;
  logic [5:0]   ingress_exponent = '0;
  logic         ingress_first = 1'b0;
  logic         ingress_start = 1'b0;
  logic         ingress_last = 1'b0;

  // units
  logic         beat_valid;
  logic         beat_second;
  logic [255:0] beat_data;
  logic [5:0]   beat_exponent;
  logic         beat_start;
  logic         beat_last;
  logic         beat_ready;
  logic         tone_accepted;
  logic         beat_dropped;
  logic         framing_error;
  logic         fill_bank;
  logic [7:0]   fill_position;
  logic [1:0]   bank_closed;
  logic [8:0]   bank_count [2];
  logic         release_valid;
  logic         release_bank;
  logic         read_valid;
  logic         read_bank;
  logic [7:0]   read_address [4];
  logic [5:0]   read_quad;
  logic [1:0]   read_word;
  logic [3:0]   read_lanes;
  logic [3:0]   read_quad_index;
  logic [127:0] read_data [4];
  logic [7:0]   read_tone [4];
  logic [3:0]   credit_return;

  logic                    west_valid [2];
  logic [127:0]            west_data [2];
  logic [IN_TAG_WIDTH-1:0] west_tag [2];
  logic [FT_WIDTH-1:0]     east_bundle [2];

  logic ingress_stopped;

  qrd_ingress_unpacker u_unpacker (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_open        (1'b1),
    .scan_en          (1'b0),
    .ingress_enable   (1'b1),
    .ingress_valid    (ingress_valid),
    .ingress_ready    (ingress_ready),
    .ingress_data     (ingress_data),
    .ingress_exponent (ingress_exponent),
    .ingress_first    (ingress_first),
    .ingress_start    (ingress_start),
    .ingress_last     (ingress_last),
    .beat_valid       (beat_valid),
    .beat_second      (beat_second),
    .beat_data        (beat_data),
    .beat_exponent    (beat_exponent),
    .beat_start       (beat_start),
    .beat_last        (beat_last),
    .beat_ready       (beat_ready),
    .tone_accepted    (tone_accepted),
    .beat_dropped     (beat_dropped),
    .framing_error    (framing_error),
    .stopped          (ingress_stopped)
  );

  qrd_channel_buffer u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .beat_valid    (beat_valid),
    .beat_second   (beat_second),
    .beat_data     (beat_data),
    .beat_start    (beat_start),
    .beat_last     (beat_last),
    .ingress_stopped (ingress_stopped),
    .beat_ready    (beat_ready),
    .fill_bank     (fill_bank),
    .fill_position (fill_position),
    .bank_closed   (bank_closed),
    .bank_count    (bank_count),
    .release_valid (release_valid),
    .release_bank  (release_bank),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  qrd_exponent_store u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_second   (beat_second),
    .beat_exponent (beat_exponent),
    .beat_start    (beat_start),
    .beat_last     (beat_last),
    .fill_bank     (fill_bank),
    .fill_position (fill_position),
    .read_bank     (read_bank),
    .read_quad     (read_quad),
    .read_tone     (read_tone)
  );

  qrd_quad_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .bank_closed     (bank_closed),
    .bank_count      (bank_count),
    .credit_return   (credit_return),
    .release_valid   (release_valid),
    .release_bank    (release_bank),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .read_quad       (read_quad),
    .read_word       (read_word),
    .read_lanes      (read_lanes),
    .read_quad_index (read_quad_index)
  );

  qrd_distribution u_distribution (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .read_lanes      (read_lanes),
    .read_quad_index (read_quad_index),
    .read_data       (read_data),
    .read_tone       (read_tone),
    .in_valid        (west_valid),
    .in_data         (west_data),
    .in_tag          (west_tag),
    .ft_bundle       (east_bundle)
  );

  // the west partitions' feedthrough station
  logic [FT_WIDTH-1:0] east_station [2];

  always_ff @(posedge clk) begin
    east_station <= east_bundle;
  end

  // expected traffic
  typedef struct {
    logic [127:0] row [4];
    logic [5:0]   exponent;
    logic         start;
    logic         last;
  } tone_t;

  typedef struct {
    tone_t  tone [4];
    logic   present [4];
    int     section;
  } quad_t;

  typedef struct {
    logic [255:0] data;
    logic [5:0]   exponent;
    logic         first;
    logic         start;
    logic         last;
  } beat_t;

  beat_t beats [$];
  quad_t quads [$];
  int    errors = 0;
  int    cycle = 0;
  int    expected_tones = 0;
  int    expected_dropped = 0;
  int    expected_framing = 0;
  int    seen_tones = 0;
  int    seen_dropped = 0;
  int    seen_framing = 0;
  int    quads_checked = 0;
  int    gap_percent = 0;
  int    section = 0;
  int    last_section = -1;
  int    last_start_cycle = 0;
  int    idle_cycles = 0;

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors > 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic tone_t random_tone(logic start, logic last);
    tone_t tone;
    for (int w = 0; w < 4; w++) begin
      tone.row[w] = {$urandom, $urandom, $urandom, $urandom};
    end
    tone.exponent = 6'($urandom);
    tone.start = start;
    tone.last = last;
    return tone;
  endfunction

  function automatic void push_tone(tone_t tone);
    beat_t beat;
    beat.data = {tone.row[1], tone.row[0]};
    beat.exponent = tone.exponent;
    beat.first = 1'b1;
    beat.start = tone.start;
    beat.last = 1'b0;
    beats.push_back(beat);
    beat.data = {tone.row[3], tone.row[2]};
    beat.exponent = 6'($urandom);
    beat.first = 1'b0;
    beat.start = 1'b0;
    beat.last = tone.last;
    beats.push_back(beat);
  endfunction

  // a burst goes out as whole quads, the last one padded
  function automatic void push_burst(int length);
    quad_t quad;
    for (int n = 0; n < length; n++) begin
      tone_t tone;
      tone = random_tone(n == 0, n == length - 1);
      push_tone(tone);
      quad.tone[n % 4] = tone;
      quad.present[n % 4] = 1'b1;
      if (n % 4 == 3 || n == length - 1) begin
        for (int p = n % 4 + 1; p < 4; p++) begin
          quad.present[p] = 1'b0;
        end
        quad.section = section;
        quads.push_back(quad);
      end
    end
    expected_tones += length;
  endfunction

  function automatic void push_stray_beat();
    beat_t beat;
    beat.data = {$urandom, $urandom};
    beat.exponent = '0;
    beat.first = 1'b0;
    beat.start = 1'b0;
    beat.last = 1'b0;
    beats.push_back(beat);
  endfunction

  // ingress driver
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ingress_valid && ingress_ready) begin
      void'(beats.pop_front());
    end
  end

  always @(negedge clk) begin
    if (beats.size() != 0 && (gap_percent == 0 || $urandom_range(99) >= gap_percent || ingress_valid)) begin
      ingress_valid = 1'b1;
      ingress_data = beats[0].data;
      ingress_exponent = beats[0].exponent;
      ingress_first = beats[0].first;
      ingress_start = beats[0].start;
      ingress_last = beats[0].last;
    end else begin
      ingress_valid = 1'b0;
    end
  end

  // partition side: credits come back a fixed time after word 0
  logic [CREDIT_DELAY-1:0] credit_pipe [4];
  logic                    lane_valid [4];
  logic [127:0]            lane_data [4];
  logic [IN_TAG_WIDTH-1:0] lane_tag [4];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      lane_valid[p] = west_valid[p];
      lane_data[p] = west_data[p];
      lane_tag[p] = west_tag[p];
      lane_valid[p + 2] = east_station[p][0];
      lane_data[p + 2] = east_station[p][128:1];
      lane_tag[p + 2] = east_station[p][142:129];
    end
    for (int p = 0; p < 4; p++) begin
      credit_return[p] = credit_pipe[p][CREDIT_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        credit_pipe[p] <= '0;
      end else begin
        credit_pipe[p] <= {credit_pipe[p][CREDIT_DELAY-2:0], lane_valid[p] && lane_tag[p][0]};
      end
    end
  end

  // quad monitor
  int          word_count = 0;
  logic [3:0]  quad_index = '0;
  quad_t       current;

  always @(posedge clk) begin
    if (rst_n) begin
      seen_tones += int'(tone_accepted);
      seen_dropped += int'(beat_dropped);
      seen_framing += int'(framing_error);
      if (lane_valid[0] || lane_valid[1] || lane_valid[2] || lane_valid[3]) begin
        if (!(lane_valid[0] && lane_valid[1] && lane_valid[2] && lane_valid[3])) begin
          fail("lanes not valid together");
        end
        if (word_count == 0) begin
          if (quads.size() == 0) begin
            fail("quad without a burst behind it");
          end else begin
            current = quads.pop_front();
          end
          if (current.section == last_section && cycle - last_start_cycle != TONE_INTERVAL) begin
            fail($sformatf("quad started %0d cycles after the last one in section %0d, closed quads were waiting", cycle - last_start_cycle, current.section));
            idle_cycles += cycle - last_start_cycle - TONE_INTERVAL;
          end
          last_section = current.section;
          last_start_cycle = cycle;
        end
        for (int p = 0; p < 4; p++) begin
          logic [IN_TAG_WIDTH-1:0] tag;
          logic [127:0]            data;
          if (current.present[p]) begin
            tag = {quad_index, current.tone[p].exponent, current.tone[p].last, current.tone[p].start, 1'b1, word_count == 0};
            data = current.tone[p].row[word_count];
          end else begin
            tag = {quad_index, 9'd0, word_count == 0};
            data = '0;
          end
          if (lane_tag[p] !== tag) begin
            fail($sformatf("lane %0d word %0d tag %h, expected %h", p, word_count, lane_tag[p], tag));
          end
          if (lane_data[p] !== data) begin
            fail($sformatf("lane %0d word %0d data differs", p, word_count));
          end
        end
        if (word_count == 3) begin
          word_count = 0;
          quad_index = quad_index + 4'd1;
          quads_checked++;
        end else begin
          word_count++;
        end
      end else if (word_count != 0) begin
        fail("quad interrupted");
      end
    end
  end

  task automatic drain();
    int waited;
    waited = 0;
    while ((beats.size() != 0 || quads.size() != 0 || word_count != 0) && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= TIMEOUT_CYCLES) begin
      fail($sformatf("traffic stuck, %0d beats and %0d quads left", beats.size(), quads.size()));
    end
    repeat (20) @(posedge clk);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // beats before the first start are dropped silently
    push_stray_beat();
    push_stray_beat();
    expected_dropped += 2;
    section = 1;
    push_burst(3);
    drain();

    // bursts of 1 to 9 tones, with and without gaps
    for (int length = 1; length <= 9; length++) begin
      section++;
      gap_percent = (length % 2) * 30;
      push_burst(length);
      drain();
    end
    gap_percent = 0;
    section++;
    for (int length = 1; length <= 9; length++) begin
      push_burst(length);
    end
    drain();

    // a missing beat 1 drops the partial tone
    begin
      tone_t lost;
      lost = random_tone(1'b1, 1'b0);
      push_tone(lost);
      void'(beats.pop_back());
      expected_dropped += 1;
      expected_framing += 1;
      section++;
      push_burst(5);
      push_stray_beat();
      expected_dropped += 1;
      expected_framing += 1;
      push_burst(2);
      drain();
    end

    // back-to-back bursts at full rate must never leave a closed quad waiting
    section++;
    push_burst(1596);
    push_burst(1596);
    drain();
    section++;
    push_burst(260);
    push_burst(260);
    push_burst(260);
    drain();

    if (seen_tones != expected_tones) begin
      fail($sformatf("%0d tones accepted, expected %0d", seen_tones, expected_tones));
    end
    if (seen_dropped != expected_dropped) begin
      fail($sformatf("%0d beats dropped, expected %0d", seen_dropped, expected_dropped));
    end
    if (seen_framing != expected_framing) begin
      fail($sformatf("%0d framing errors, expected %0d", seen_framing, expected_framing));
    end
    $display("quads checked %0d, tones %0d, dropped beats %0d, framing errors %0d, idle cycles %0d",
             quads_checked, seen_tones, seen_dropped, seen_framing, idle_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
