`timescale 1ns/1ps

module qrd_engine_tb;
  import qrd_pkg::*;
  import qrd_schedule_pkg::*;

  parameter int LANE_COUNT = LANES;
  parameter int PACED_TONES = 512;
  parameter int GAP_TONES = 160;

  localparam int INTERVAL = 32 / (LANE_COUNT / 4);
  localparam int TONE_LINES = 21;
  localparam int SET_TONES = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4165 clk = !clk;

  logic [127:0] tone_set [SET_TONES * TONE_LINES];

  string tone_file;

  initial begin
    if (!$value$plusargs("tones=%s", tone_file)) begin
      tone_file = "tests/cases/tones.hex";
    end
    $readmemh(tone_file, tone_set);
  end

  // input bus and buffer
  logic                    in_valid = 1'b0;
  logic [127:0]            in_data = '0;
  logic [IN_TAG_WIDTH-1:0] in_tag = '0;
  logic                    tone_available;
  logic [511:0]            tone_rows;
  logic [IN_TAG_WIDTH-1:0] tone_tag;
  logic                    tone_take;

  qrd_input_buffer u_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_tag         (in_tag),
    .tone_available (tone_available),
    .tone_rows      (tone_rows),
    .tone_tag       (tone_tag),
    .tone_take      (tone_take)
  );

  logic         tag_valid;
  logic [6:0]   tag_slot;
  logic [6:0]   tag_data;
  logic [7:0]   wr_valid;
  logic [127:0] wr_data [8];
  logic [7:0]   wr_high;
  logic [6:0]   wr_slot [8];

  qrd_engine #(.LANE_COUNT(LANE_COUNT)) u_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .first_word     (in_valid && in_tag[0]),
    .tone_available (tone_available),
    .tone_rows      (tone_rows),
    .tone_tag       (tone_tag),
    .tone_take      (tone_take),
    .tag_valid      (tag_valid),
    .tag_slot       (tag_slot),
    .tag_data       (tag_data),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data),
    .wr_high        (wr_high),
    .wr_slot        (wr_slot)
  );

  // expected tones by slot, filled as the tags are handed over
  int       sent;
  int       started;
  int       slot_tone [128];
  int       slot_words [128];
  bit       slot_seen [128][16];
  int       words_checked;
  int       tones_done;
  int       errors;
  int       started_at [128];
  int       last_word_at [128];
  int       max_latency;
  longint   cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int sent_first;
  int sent_last;

  function automatic logic [6:0] flags_of(int number);
    return {number == sent_last, number == sent_first, 1'b1, 4'((number / 4) % 16)};
  endfunction

  always @(posedge clk) begin
    if (rst_n && tag_valid) begin
      if (tag_slot != 7'(started)) begin
        $error("tag slot %0d, expected %0d", tag_slot, started % 128);
        errors++;
      end
      if (tag_data != flags_of(started)) begin
        $error("tag of tone %0d is %h, expected %h", started, tag_data, flags_of(started));
        errors++;
      end
      if (slot_words[started % 128] != 0) begin
        $error("slot %0d reused before its tone finished", started % 128);
        errors++;
      end
      slot_tone[started % 128] = started;
      started_at[started % 128] = int'(cycle);
      for (int w = 0; w < 16; w++) begin
        slot_seen[started % 128][w] = 1'b0;
      end
      started++;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int port = 0; port < 8; port++) begin
        if (wr_valid[port]) begin
          automatic int slot = int'(wr_slot[port]);
          automatic int word = 8 * (port / 4) + port % 4 + 4 * int'(wr_high[port]);
          automatic int tone = slot_tone[slot];
          automatic logic [127:0] expected = tone_set[TONE_LINES * (tone % SET_TONES) + 5 + word];
          if (tone < 0) begin
            $error("write to slot %0d, which holds no tone", slot);
            errors++;
          end else if (slot_seen[slot][word]) begin
            $error("tone %0d word %0d written twice", tone, word);
            errors++;
          end else begin
            slot_seen[slot][word] = 1'b1;
            words_checked++;
            if (wr_data[port] !== expected) begin
              $error("tone %0d word %0d: %h, expected %h", tone, word, wr_data[port], expected);
              errors++;
            end
            slot_words[slot]++;
            if (slot_words[slot] == 16) begin
              slot_words[slot] = 0;
              slot_tone[slot] = -1;
              tones_done++;
              if (int'(cycle) - started_at[slot] > max_latency) begin
                max_latency = int'(cycle) - started_at[slot];
              end
            end
          end
        end
      end
    end
  end

  task automatic send_tone(int number);
    automatic int line = TONE_LINES * (number % SET_TONES);
    for (int w = 0; w < 4; w++) begin
      in_valid <= 1'b1;
      in_data <= tone_set[line + w];
      in_tag <= {4'((number / 4) % 16), tone_set[line + 4][5:0], number == sent_last, number == sent_first,
                 1'b1, w == 0};
      @(posedge clk);
    end
    in_valid <= 1'b0;
    in_tag <= '0;
    sent++;
  endtask

  task automatic restart();
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    sent = 0;
    started = 0;
    for (int s = 0; s < 128; s++) begin
      slot_tone[s] = -1;
      slot_words[s] = 0;
    end
    repeat (3) @(posedge clk);
  endtask

  // one burst, a tone every interval plus a random gap of up to max_gap cycles
  task automatic run(string name, int count, int max_gap);
    automatic int done_before = tones_done;
    automatic int checked_before = words_checked;
    sent_first = 0;
    sent_last = count - 1;
    for (int n = 0; n < count; n++) begin
      send_tone(n);
      repeat (INTERVAL - 4 + (max_gap > 0 ? $urandom_range(max_gap) : 0)) @(posedge clk);
    end
    repeat (TASK_LATENCY + 4 * INTERVAL) @(posedge clk);
    if (tones_done - done_before != count || words_checked - checked_before != 16 * count) begin
      $error("%s: %0d of %0d tones complete, %0d words", name, tones_done - done_before, count,
             words_checked - checked_before);
      errors++;
    end
    $display("%s: %0d tones, %0d words checked, longest tone %0d cycles from start to last write",
             name, tones_done - done_before, words_checked - checked_before, max_latency);
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    words_checked = 0;
    tones_done = 0;
    max_latency = 0;
    restart();
    repeat (7) @(posedge clk);
    run("paced", PACED_TONES, 0);
    restart();
    run("gaps", GAP_TONES, 3 * INTERVAL);

    // a reset with tones in flight must leave no write behind
    restart();
    sent_first = 0;
    sent_last = -1;
    for (int n = 0; n < 12; n++) begin
      send_tone(n);
      repeat (INTERVAL - 4) @(posedge clk);
    end
    restart();
    run("after reset", 48, INTERVAL);
    if (errors == 0) begin
      $display("LANES %0d, task latency %0d, %0d tasks in flight", LANE_COUNT, TASK_LATENCY, TASKS_IN_FLIGHT);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
