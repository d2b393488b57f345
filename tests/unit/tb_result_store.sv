`timescale 1ns/1ps

module tb_result_store;
  import qrd_pkg::*;

  localparam int TONES = 400;
  localparam int FILL_STALL = (RESULT_SLOTS + 35) * TONE_INTERVAL;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4165 clk = !clk;

  logic [7:0]   wr_valid;
  logic [127:0] wr_data [8];
  logic [7:0]   wr_high;
  logic [6:0]   wr_slot [8];
  logic         tag_valid;
  logic [6:0]   tag_slot;
  logic [6:0]   tag_data;
  logic         read_request;
  logic [6:0]   read_slot;
  logic [3:0]   read_word;
  logic [7:0]   read_hot;
  logic         read_last;
  logic [127:0] read_data;
  logic [6:0]   read_tag;
  logic [7:0]   free_pointer;
  logic         tone_complete;
  logic         out_advance;
  logic         out_valid;
  logic [127:0] out_data;
  logic [10:0]  out_tag;
  logic         credit_return;

  qrd_result_store u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .wr_valid         (wr_valid),
    .wr_data          (wr_data),
    .wr_high          (wr_high),
    .wr_slot          (wr_slot),
    .tag_valid        (tag_valid),
    .tag_slot         (tag_slot),
    .tag_data         (tag_data),
    .read_request     (read_request),
    .read_slot        (read_slot),
    .read_word        (read_word),
    .read_hot         (read_hot),
    .read_last        (read_last),
    .read_data        (read_data),
    .read_tag         (read_tag),
    .free_pointer     (free_pointer),
    .tone_complete    (tone_complete)
  );

  qrd_output_engine u_output (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .out_advance      (out_advance),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_tag          (out_tag),
    .credit_return    (credit_return),
    .tone_complete    (tone_complete),
    .free_pointer     (free_pointer),
    .read_request     (read_request),
    .read_slot        (read_slot),
    .read_word        (read_word),
    .read_hot         (read_hot),
    .read_last        (read_last),
    .read_data        (read_data),
    .read_tag         (read_tag)
  );

  // expected results, indexed by tone number
  logic [127:0] expected_word [TONES][16];
  logic [6:0]   expected_tag [TONES];
  int           start_cycle [TONES];
  int           write_offset [16];
  logic [31:0]  salt;

  // stimulus comes from these functions and the checks from the arrays above,
  // so that a wrong expected value is not written into the store as well
  function automatic logic [127:0] word_value(int n, int w);
    logic [31:0] x;
    logic [127:0] value;
    x = salt ^ 32'(n * 16 + w);
    for (int i = 0; i < 4; i++) begin
      x = x * 32'h9e3779b1 + 32'h7f4a7c15;
      x = x ^ (x >> 15);
      value[32 * i +: 32] = x;
    end
    return value;
  endfunction

  function automatic logic [6:0] tag_value(int n);
    logic [31:0] x;
    x = (salt + 32'(n)) * 32'h85ebca6b;
    return x[22:16];
  endfunction

  // engine-like write schedule: the group B word of an SRAM follows its group A
  // word by one cycle, as at 8 lanes, or by 16 cycles, as at 4 lanes
  initial begin
    for (int k = 0; k < 8; k++) begin
      int word;
      int gap;
      word = 8 * (k / 4) + k % 4;
      gap = TONE_INTERVAL == 16 || $urandom_range(0, 1) == 0 ? 1 : 16;
      write_offset[word] = int'($urandom_range(0, 15)) + 16 * int'($urandom_range(1, 4));
      write_offset[word + 4] = write_offset[word] + gap;
    end
    salt = $urandom;
    for (int n = 0; n < TONES; n++) begin
      expected_tag[n] = tag_value(n);
      for (int w = 0; w < 16; w++) begin
        expected_word[n][w] = word_value(n, w);
      end
    end
  end

  int  cycle = 0;
  int  credits = 128;
  int  tones_started = 0;
  int  tones_read = 0;
  int  word_expected = 0;
  int  credits_seen = 0;
  int  min_credits = 128;
  int  stall_length = 1;
  int  run_left = 0;
  int  stall_left = 0;
  int  errors = 0;
  int  empty_advances = 0;
  logic [2:0] advance_history = '0;
  logic       credit_last = 1'b0;
  int  fill_until = 0;
  int  toggle_left = 0;
  int  first_writing = 0;

  function automatic int last_write(int n);
    int latest = 0;
    for (int w = 0; w < 16; w++) begin
      if (write_offset[w] > latest) begin
        latest = write_offset[w];
      end
    end
    return start_cycle[n] + latest;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rst_n) begin
      // output checks
      if (out_valid) begin
        if (!advance_history[2]) begin
          $error("out_valid at cycle %0d without out_advance three cycles before", cycle);
          errors++;
        end
        if (tones_read >= tones_started) begin
          $error("word sent for tone %0d, which was never started", tones_read);
          errors++;
        end else begin
          if (out_data !== expected_word[tones_read][word_expected]) begin
            $error("tone %0d word %0d: data %h, expected %h", tones_read, word_expected,
                   out_data, expected_word[tones_read][word_expected]);
            errors++;
          end
          if (out_tag !== {expected_tag[tones_read], 4'(word_expected)}) begin
            $error("tone %0d word %0d: tag %h, expected %h", tones_read, word_expected,
                   out_tag, {expected_tag[tones_read], 4'(word_expected)});
            errors++;
          end
        end
        if (credit_last != (word_expected == 15)) begin
          $error("credit_return not one cycle ahead of word 15 (tone %0d word %0d)",
                 tones_read, word_expected);
          errors++;
        end
        if (word_expected == 15) begin
          word_expected = 0;
          tones_read++;
        end else begin
          word_expected++;
        end
      end else begin
        if (credit_last) begin
          $error("credit_return at cycle %0d not followed by word 15", cycle - 1);
          errors++;
        end
        if (advance_history[2]) begin
          empty_advances++;
          if (tones_read < tones_started && cycle - 4 > last_write(tones_read) + 8) begin
            $error("advance at cycle %0d found no word though tone %0d was written by cycle %0d",
                   cycle - 4, tones_read, last_write(tones_read));
            errors++;
          end
        end
      end
      credit_last = credit_return;
      if (credit_return) begin
        credits++;
        credits_seen++;
      end
    end

    // writes due this cycle
    wr_valid <= '0;
    while (first_writing < tones_started && cycle > last_write(first_writing)) begin
      first_writing++;
    end
    for (int n = first_writing; n < tones_started; n++) begin
      for (int w = 0; w < 16; w++) begin
        if (cycle == start_cycle[n] + write_offset[w]) begin
          automatic int sram = 4 * (w / 8) + w % 4;
          wr_valid[sram] <= 1'b1;
          wr_data[sram] <= word_value(n, w);
          wr_high[sram] <= (w / 4) % 2 == 1;
          wr_slot[sram] <= 7'(n);
        end
      end
    end

    // tone starts at interval boundaries, against a credit
    tag_valid <= 1'b0;
    if (rst_n && cycle % TONE_INTERVAL == 0 && tones_started < TONES && credits > 0
        && $urandom_range(0, 7) != 0) begin
      tag_valid <= 1'b1;
      tag_slot <= 7'(tones_started);
      tag_data <= tag_value(tones_started);
      start_cycle[tones_started] = cycle;
      tones_started++;
      credits--;
    end
    if (credits < min_credits) begin
      min_credits = credits;
    end

    // advances: runs, then stalls of every length from 1 to 17, with one long
    // stall that fills the store and uses every credit
    if (tones_started == 40 && fill_until == 0) begin
      fill_until = cycle + FILL_STALL;
    end
    if (cycle < fill_until) begin
      out_advance <= 1'b0;
    end else if (run_left > 0) begin
      out_advance <= 1'b1;
      run_left--;
    end else if (stall_left > 0) begin
      out_advance <= 1'b0;
      stall_left--;
    end else if (toggle_left > 0) begin
      out_advance <= 1'($urandom);
      toggle_left--;
    end else if ($urandom_range(0, 3) == 0) begin
      toggle_left = int'($urandom_range(1, 32));
      out_advance <= 1'($urandom);
    end else if ($urandom_range(0, 2) == 0) begin
      run_left = int'($urandom_range(1, 24));
      out_advance <= 1'b1;
    end else begin
      stall_left = stall_length - 1;
      stall_length = stall_length == 17 ? 1 : stall_length + 1;
      out_advance <= 1'b0;
    end
    advance_history <= {advance_history[1:0], out_advance};
  end

  initial begin
    wr_valid = '0;
    tag_valid = 1'b0;
    out_advance = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    while (tones_read < TONES && cycle < 200000 && errors < 10) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
    if (tones_read != TONES) begin
      $error("only %0d of %0d tones read by cycle %0d", tones_read, TONES, cycle);
      errors++;
    end
    if (credits != 128) begin
      $error("credit count ends at %0d", credits);
      errors++;
    end
    if (min_credits != 0) begin
      $error("the credits never ran out (lowest %0d)", min_credits);
      errors++;
    end
    $display("tones %0d, words checked %0d, empty advances %0d, cycles %0d, lowest credit %0d",
             tones_read, tones_read * 16, empty_advances, cycle, min_credits);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
