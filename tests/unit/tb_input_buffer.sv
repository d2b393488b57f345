`timescale 1ns/1ps

module tb_input_buffer;
  import qrd_pkg::*;

  localparam int TONES = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4165 clk = !clk;

  logic                    in_valid;
  logic [127:0]            in_data;
  logic [IN_TAG_WIDTH-1:0] in_tag;
  logic                    tone_available;
  logic [511:0]            tone_rows;
  logic [IN_TAG_WIDTH-1:0] tone_tag;
  logic                    tone_take;

  qrd_input_buffer dut (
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

  logic [511:0]            sent_rows [$];
  logic [IN_TAG_WIDTH-1:0] sent_tag [$];
  logic [511:0]            rows;
  logic [IN_TAG_WIDTH-1:0] tag;

  int errors = 0;
  int sent = 0;
  int taken = 0;
  int word = 4;
  int stored = 0;
  int cycle = 0;
  int restarts = 0;
  logic completing = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    in_valid <= 1'b0;
    in_tag <= 14'($urandom) & ~14'd1;
    tone_take <= 1'b0;

    if (rst_n) begin
      // the state before this edge, then what the edge does to it
      if (tone_available != (stored > 0)) begin
        $error("cycle %0d: tone_available %b with %0d tones stored", cycle, tone_available, stored);
        errors++;
      end
      if (tone_take) begin
        if (tone_rows !== sent_rows[0] || tone_tag !== sent_tag[0]) begin
          $error("tone %0d: rows or tag differ from those sent", taken);
          errors++;
        end
        void'(sent_rows.pop_front());
        void'(sent_tag.pop_front());
        taken++;
        stored--;
      end
      if (completing) begin
        stored++;
        completing = 1'b0;
      end

      // words of a tone on consecutive cycles, and now and then a tone cut
      // after two words and followed by a new one from word 0
      if (word < 4) begin
        if (word == 2 && $urandom_range(0, 19) == 0) begin
          rows = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                  $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          tag = 14'($urandom) | 14'd1;
          word = 0;
          restarts++;
        end
        in_valid <= 1'b1;
        in_data <= rows[128 * word +: 128];
        if (word == 0) begin
          in_tag <= tag;
        end
        word++;
        if (word == 4) begin
          sent_rows.push_back(rows);
          sent_tag.push_back(tag);
          completing = 1'b1;
          sent++;
        end
      end else if (sent < TONES && stored < 2 && $urandom_range(0, 2) == 0) begin
        rows = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        tag = 14'($urandom) | 14'd1;
        in_valid <= 1'b1;
        in_data <= rows[127:0];
        in_tag <= tag;
        word = 1;
      end

      if (tone_available && !tone_take && $urandom_range(0, 5) == 0) begin
        tone_take <= 1'b1;
      end
    end
  end

  initial begin
    in_valid = 1'b0;
    tone_take = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    while (taken < TONES && cycle < 100 * TONES && errors < 10) begin
      @(posedge clk);
    end
    if (taken != TONES) begin
      $error("%0d of %0d tones taken", taken, TONES);
      errors++;
    end
    $display("tones %0d, restarted %0d, cycles %0d", taken, restarts, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
