`timescale 1ns/1ps

module tb_partition;
  import qrd_pkg::*;

  localparam int SET_TONES = 512;
  localparam int LINES_PER_TONE = 21;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4165 clk = !clk;

  logic                     in_valid;
  logic [127:0]             in_data;
  logic [IN_TAG_WIDTH-1:0]  in_tag;
  logic                     out_valid;
  logic [127:0]             out_data;
  logic [OUT_TAG_WIDTH-1:0] out_tag;
  logic                     out_advance;
  logic [FT_WIDTH-1:0]      ft_in;
  logic [FT_WIDTH-1:0]      ft_out;
  logic                     credit_return;
  logic [7:0]               scan_out;

  qrd_partition dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_tag        (in_tag),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_tag       (out_tag),
    .out_advance   (out_advance),
    .ft_in         (ft_in),
    .ft_out        (ft_out),
    .credit_return (credit_return),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  logic [127:0] vectors [SET_TONES * LINES_PER_TONE];

  // tones sent, in order: index into the set (-1 for padding) and flags
  int         tone_index [];
  logic [3:0] tone_flags [];

  int tones = SET_TONES;
  int cycle = 0;
  int credits = 128;
  int sent = 0;
  int received = 0;
  int word_expected = 0;
  int errors = 0;
  int send_word = 4;
  int interval_count = 0;
  logic running = 1'b0;
  int stall_length = 1;
  int stall_left = 0;
  int run_left = 0;
  int advances = 0;
  int credits_returned = 0;
  logic [FT_WIDTH-1:0] ft_last;
  logic [2:0] advance_history = '0;
  int fill_until = 0;
  int min_credits = 128;

  function automatic logic [127:0] expected_word(int n, int w);
    if (tone_index[n] < 0) begin
      return '0;
    end
    return vectors[LINES_PER_TONE * tone_index[n] + 5 + w];
  endfunction

  function automatic logic [OUT_TAG_WIDTH-1:0] expected_tag(int n, int w);
    logic [3:0] quad;
    quad = 4'(n / 4);
    return {tone_flags[n][3:2], tone_flags[n][1], quad, 4'(w)};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // output checks
    if (rst_n) begin
      if (out_valid) begin
        if (!advance_history[2]) begin
          $error("out_valid without out_advance three cycles before");
          errors++;
        end
        if (received >= sent) begin
          $error("word sent with no tone outstanding");
          errors++;
        end else begin
          if (out_data !== expected_word(received, word_expected)) begin
            $error("tone %0d (set %0d) word %0d: %h, expected %h", received, tone_index[received],
                   word_expected, out_data, expected_word(received, word_expected));
            errors++;
          end
          if (out_tag !== expected_tag(received, word_expected)) begin
            $error("tone %0d word %0d: tag %h, expected %h", received, word_expected, out_tag,
                   expected_tag(received, word_expected));
            errors++;
          end
        end
        if (word_expected == 15) begin
          word_expected = 0;
          received++;
        end else begin
          word_expected++;
        end
      end
      if (credit_return) begin
        credits++;
        credits_returned++;
      end
      if (ft_out !== ft_last) begin
        $error("feedthrough: %h, expected %h", ft_out, ft_last);
        errors++;
      end
      if (scan_out !== 8'h00) begin
        $error("scan_out is not low");
        errors++;
      end
    end
    // the bundle data loads while its valid is high and in the cycle after
    ft_last = {(ft_in[0] || ft_last[0]) ? ft_in[FT_WIDTH-1:1] : ft_last[FT_WIDTH-1:1], ft_in[0]};
    ft_in <= {$urandom, $urandom, $urandom, $urandom, 15'($urandom)};

    // input: one tone at each interval boundary, against a credit
    in_valid <= 1'b0;
    in_tag <= 14'($urandom) & ~14'd1;
    in_data <= {$urandom, $urandom, $urandom, $urandom};
    if (running) begin
      interval_count = (interval_count + 1) % TONE_INTERVAL;
    end
    if (send_word < 4) begin
      in_valid <= 1'b1;
      in_data <= tone_index[sent - 1] < 0 ? '0
                 : vectors[LINES_PER_TONE * tone_index[sent - 1] + send_word];
      send_word++;
    end else if (rst_n && interval_count == 0 && sent < tones && credits > 0
                 && $urandom_range(0, 5) != 0) begin
      running = 1'b1;
      in_valid <= 1'b1;
      in_data <= tone_index[sent] < 0 ? '0 : vectors[LINES_PER_TONE * tone_index[sent]];
      in_tag <= {4'(sent / 4),
                 tone_index[sent] < 0 ? 6'd0 : vectors[LINES_PER_TONE * tone_index[sent] + 4][5:0],
                 tone_flags[sent][3:1], 1'b1};
      send_word = 1;
      sent++;
      credits--;
    end

    if (credits < min_credits) begin
      min_credits = credits;
    end

    // advances: runs, stalls of each length from 1 to 17, random toggling, and
    // one long stall that fills every result slot
    if (sent == 40 && fill_until == 0) begin
      fill_until = cycle + 170 * TONE_INTERVAL;
    end
    advance_history <= {advance_history[1:0], out_advance};
    if (!rst_n || cycle < fill_until) begin
      out_advance <= 1'b0;
    end else if (run_left > 0) begin
      out_advance <= 1'b1;
      run_left--;
    end else if (stall_left > 0) begin
      out_advance <= 1'b0;
      stall_left--;
    end else if ($urandom_range(0, 2) == 0) begin
      run_left = int'($urandom_range(0, 40));
      out_advance <= 1'b1;
    end else if ($urandom_range(0, 1) == 0) begin
      out_advance <= 1'($urandom);
    end else begin
      stall_left = stall_length - 1;
      stall_length = stall_length == 17 ? 1 : stall_length + 1;
      out_advance <= 1'b0;
    end
  end

  initial begin
    $readmemh("tests/cases/tones.hex", vectors);
    void'($value$plusargs("tones=%d", tones));
    tone_index = new[tones];
    tone_flags = new[tones];
    // the whole set in order, with some padding lanes and burst flags
    for (int n = 0; n < tones; n++) begin
      logic padding;
      padding = $urandom_range(0, 15) == 0;
      tone_index[n] = padding ? -1 : n % SET_TONES;
      tone_flags[n] = {1'($urandom_range(0, 7) == 0), 1'($urandom_range(0, 7) == 0), !padding, 1'b1};
    end
    in_valid = 1'b0;
    in_data = '0;
    in_tag = '0;
    out_advance = 1'b0;
    ft_in = '0;
    ft_last = '0;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    while (received < tones && cycle < 200 * tones + 2000 && errors < 10) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (received != tones) begin
      $error("%0d of %0d tones received by cycle %0d", received, tones, cycle);
      errors++;
    end
    if (credits != 128) begin
      $error("credit count ends at %0d", credits);
      errors++;
    end
    if (min_credits != 0 && tones > 200) begin
      $error("the credits never ran out (lowest %0d)", min_credits);
      errors++;
    end
    $display("tones %0d, words checked %0d, credits returned %0d, lowest credit %0d, cycles %0d",
             received, received * 16, credits_returned, min_credits, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
