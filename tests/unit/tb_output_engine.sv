`timescale 1ns/1ps

module tb_output_engine;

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

  int errors = 0;
  int next_slot = 0;
  int cycle = 0;
  int valid_count = 0;
  int credit_count = 0;
  int received = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid) begin
      valid_count++;
    end
    if (credit_return) begin
      credit_count++;
    end
  end

  function automatic logic [127:0] word_value(int slot, int w);
    return {32'(slot), 32'(w), 32'hc0de0000 + 32'(slot * 16 + w), ~32'(slot * 16 + w)};
  endfunction

  function automatic logic [6:0] tag_value(int slot);
    return 7'(slot * 37 + 5);
  endfunction

  // one tone: tag, then the group A words and the group B words in two cycles
  task automatic store_tone();
    int slot;
    slot = next_slot;
    next_slot++;
    tag_valid <= 1'b1;
    tag_slot <= 7'(slot);
    tag_data <= tag_value(slot);
    @(posedge clk);
    tag_valid <= 1'b0;
    for (int half = 0; half < 2; half++) begin
      for (int j = 0; j < 8; j++) begin
        wr_valid[j] <= 1'b1;
        wr_data[j] <= word_value(slot, 8 * (j / 4) + j % 4 + 4 * half);
        wr_high[j] <= half == 1;
        wr_slot[j] <= 7'(slot);
      end
      @(posedge clk);
    end
    wr_valid <= '0;
    repeat (6) @(posedge clk);
  endtask

  task automatic check(logic condition, string what);
    if (!condition) begin
      $error("cycle %0d: %s", cycle, what);
      errors++;
    end
  endtask

  // a single advance: out_valid is sampled high at the fourth edge after
  // the one that drives it, so it is high in the third cycle
  task automatic single_advance(int slot, int w, logic expect_word);
    out_advance <= 1'b1;
    @(posedge clk);
    out_advance <= 1'b0;
    for (int k = 1; k <= 5; k++) begin
      @(posedge clk);
      if (k == 3 && expect_word) begin
        check(out_valid, "out_valid not high three cycles after out_advance");
        check(out_data === word_value(slot, w), "wrong word after a single advance");
        check(out_tag === {tag_value(slot), 4'(w)}, "wrong tag after a single advance");
      end else begin
        check(!out_valid, "out_valid high in the wrong cycle");
      end
    end
  endtask

  initial begin
    wr_valid = '0;
    tag_valid = 1'b0;
    out_advance = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // nothing stored
    check(!out_valid && !credit_return, "outputs active after reset");
    single_advance(0, 0, 1'b0);

    // one tone, read one word at a time, then the rest back to back
    store_tone();
    single_advance(0, 0, 1'b1);
    single_advance(0, 1, 1'b1);
    valid_count = 0;
    credit_count = 0;
    out_advance <= 1'b1;
    repeat (14) @(posedge clk);
    out_advance <= 1'b0;
    for (int k = 0; k < 16; k++) begin
      @(posedge clk);
      if (credit_return) begin
        check(read_word == 4'd0, "credit_return before the last word was read");
      end
    end
    check(valid_count == 14, $sformatf("%0d words after 14 advances", valid_count));
    check(credit_count == 1, $sformatf("%0d credits for one tone", credit_count));
    check(out_tag[3:0] == 4'd15, "last word is not word 15");

    // the output register holds while no tone is stored
    single_advance(0, 0, 1'b0);
    check(out_data === word_value(0, 15), "output register did not hold word 15");

    // two tones and a long advance: 32 words, two credits, then nothing
    store_tone();
    store_tone();
    valid_count = 0;
    credit_count = 0;
    out_advance <= 1'b1;
    for (int k = 0; k < 40; k++) begin
      @(posedge clk);
      if (out_valid) begin
        check(out_data === word_value(1 + received / 16, received % 16), "wrong word in a run");
        check(out_tag === {tag_value(1 + received / 16), 4'(received % 16)}, "wrong tag in a run");
        received++;
      end
    end
    out_advance <= 1'b0;
    repeat (4) @(posedge clk);
    check(valid_count == 32 && received == 32, $sformatf("%0d words for two tones", valid_count));
    check(credit_count == 2, $sformatf("%0d credits for two tones", credit_count));

    // reset in the middle of a tone clears the pointers
    store_tone();
    out_advance <= 1'b1;
    repeat (5) @(posedge clk);
    rst_n <= 1'b0;
    out_advance <= 1'b0;
    repeat (3) @(posedge clk);
    check(!out_valid && !credit_return, "outputs active in reset");
    rst_n <= 1'b1;
    next_slot = 0;
    @(posedge clk);
    check(out_data === '0 && out_tag === '0, "output register not cleared by reset");
    single_advance(0, 0, 1'b0);
    store_tone();
    single_advance(0, 0, 1'b1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20us;
    $error("watchdog");
    $finish;
  end

endmodule
