module tb_result_merge;
  timeunit 1ns;
  timeprecision 1ps;

  import qrd_pkg::*;

  localparam int QUADS = 60;
  localparam int TIMEOUT_CYCLES = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4165 clk = !clk;

  // partition output models
  logic                     out_valid [4];
  logic [127:0]             out_data [4];
  logic [OUT_TAG_WIDTH-1:0] out_tag [4];
  logic [3:0]               out_advance;
  logic [FT_WIDTH-1:0]      west_bundle [2];
  logic                     east_valid [2];
  logic [127:0]             east_data [2];
  logic [OUT_TAG_WIDTH-1:0] east_tag [2];

  logic         egress_valid;
  logic         egress_ready = 1'b0;
  logic [511:0] egress_data;
  logic [3:0]   egress_lane_valid;
  logic         egress_first;
  logic         egress_last;
  logic         lane_mismatch;
  logic [2:0]   tones_delivered;

  qrd_result_merge u_merge (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_open         (rst_n),
    .scan_en           (1'b0),
    .east_valid        (east_valid),
    .east_data         (east_data),
    .east_tag          (east_tag),
    .west_bundle       (west_bundle),
    .out_advance       (out_advance),
    .egress_valid      (egress_valid),
    .egress_ready      (egress_ready),
    .egress_data       (egress_data),
    .egress_lane_valid (egress_lane_valid),
    .egress_first      (egress_first),
    .egress_last       (egress_last),
    .lane_mismatch     (lane_mismatch),
    .tones_delivered   (tones_delivered)
  );

  // the east partitions' feedthrough carries the west results
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      west_bundle[p] <= {3'b000, out_tag[p], out_data[p], out_valid[p]};
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_east
    assign east_valid[p] = out_valid[p + 2];
    assign east_data[p] = out_data[p + 2];
    assign east_tag[p] = out_tag[p + 2];
  end

  typedef struct {
    logic [127:0] word [16];
    logic         present [4];
    logic         start;
    logic         last;
    logic [511:0] data [16];
  } quad_t;

  quad_t quads [QUADS];
  int    ready_quads = 0;
  int    errors = 0;
  bit    skew = 1'b0;
  int    mismatches = 0;
  int    cycle = 0;

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors > 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // each model registers the advance, reads a word in the next cycle if a
  // whole tone is stored, and drives it from its output register after that
  int   read_quad [4];
  int   read_word [4];
  logic advance_seen [4];
  logic read_valid [4];
  logic [127:0] read_data [4];
  logic [OUT_TAG_WIDTH-1:0] read_tag [4];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        advance_seen[p] <= 1'b0;
        read_valid[p] <= 1'b0;
        out_valid[p] <= 1'b0;
        read_quad[p] <= 0;
        read_word[p] <= 0;
      end else begin
        advance_seen[p] <= out_advance[p];
        read_valid[p] <= 1'b0;
        if (advance_seen[p] && read_quad[p] < ready_quads) begin
          quad_t quad;
          quad = quads[read_quad[p]];
          read_valid[p] <= 1'b1;
          read_data[p] <= quad.data[read_word[p]][128*p +: 128];
          read_tag[p] <= {quad.present[p] && quad.last, quad.present[p] && quad.start && p == 0,
                          quad.present[p], 4'(read_quad[p]), 4'(read_word[p] + int'(skew && p == 3))};
          if (read_word[p] == 15) begin
            read_word[p] <= 0;
            read_quad[p] <= read_quad[p] + 1;
          end else begin
            read_word[p] <= read_word[p] + 1;
          end
        end
        out_valid[p] <= read_valid[p];
        out_data[p] <= read_data[p];
        out_tag[p] <= read_tag[p];
      end
    end
  end

  // egress checker
  int   beats_seen = 0;
  int   tones_seen = 0;
  int   tones_expected = 0;
  int   first_beat_cycle = 0;
  int   last_beat_cycle = 0;
  logic stalled = 1'b0;
  logic [511:0] stalled_data;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      tones_seen += int'(tones_delivered);
      if (lane_mismatch && skew) begin
        mismatches++;
      end else if (lane_mismatch) begin
        fail("lane mismatch flagged");
      end
      if (stalled && (egress_valid !== 1'b1 || egress_data !== stalled_data)) begin
        fail("egress beat changed before it was taken");
      end
      stalled <= egress_valid && !egress_ready;
      stalled_data <= egress_data;
      if (egress_valid && egress_ready) begin
        int    quad_number;
        int    word;
        quad_t quad;
        quad_number = beats_seen / 16;
        word = beats_seen % 16;
        quad = quads[quad_number];
        if (beats_seen == 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
        if (quad_number >= QUADS) begin
          fail("beat beyond the last quad");
        end else begin
          if (egress_data !== quad.data[word]) begin
            fail($sformatf("quad %0d beat %0d data differs", quad_number, word));
          end
          if (egress_lane_valid !== {quad.present[3], quad.present[2], quad.present[1], quad.present[0]}) begin
            fail($sformatf("quad %0d beat %0d lane valid %b", quad_number, word, egress_lane_valid));
          end
          if (egress_first !== (word == 0 && quad.start)) begin
            fail($sformatf("quad %0d beat %0d egress_first %b", quad_number, word, egress_first));
          end
          if (egress_last !== (word == 15 && quad.last)) begin
            fail($sformatf("quad %0d beat %0d egress_last %b", quad_number, word, egress_last));
          end
        end
        beats_seen++;
      end
    end
  end

  // ready patterns: 0 always, 1 stalls of 1 to 17 cycles, 2 random
  int ready_mode = 0;
  int ready_count = 0;
  int stall_length = 1;

  always @(negedge clk) begin
    case (ready_mode)
      0: egress_ready = 1'b1;
      1: begin
        ready_count++;
        if (ready_count < 7) begin
          egress_ready = 1'b1;
        end else if (ready_count < 7 + stall_length) begin
          egress_ready = 1'b0;
        end else begin
          egress_ready = 1'b1;
          ready_count = 0;
          stall_length = stall_length == 17 ? 1 : stall_length + 1;
        end
      end
      default: egress_ready = $urandom_range(1) == 1;
    endcase
  end

  function automatic void make_quads();
    for (int q = 0; q < QUADS; q++) begin
      int length;
      length = q % 5 == 4 ? 1 + q % 3 : 4;
      quads[q].start = q % 5 == 0;
      quads[q].last = q % 5 == 4;
      for (int p = 0; p < 4; p++) begin
        quads[q].present[p] = p < length;
        tones_expected += int'(p < length);
      end
      for (int w = 0; w < 16; w++) begin
        for (int p = 0; p < 4; p++) begin
          quads[q].data[w][128*p +: 128] = quads[q].present[p] ? {$urandom, $urandom, $urandom, $urandom} : 128'd0;
        end
      end
    end
  endfunction

  task automatic run(int mode, bit trickle);
    int waited;
    rst_n = 1'b0;
    ready_mode = mode;
    beats_seen = 0;
    tones_seen = 0;
    tones_expected = 0;
    ready_quads = 0;
    make_quads();
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    if (trickle) begin
      for (int q = 0; q < QUADS; q++) begin
        repeat (16 + (q % 3) * 9) @(posedge clk);
        ready_quads = q + 1;
      end
    end else begin
      ready_quads = QUADS;
    end
    waited = 0;
    while (beats_seen < 16 * QUADS && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    repeat (30) @(posedge clk);
    if (beats_seen != 16 * QUADS) begin
      fail($sformatf("mode %0d: %0d beats of %0d", mode, beats_seen, 16 * QUADS));
    end
    if (tones_seen != tones_expected) begin
      fail($sformatf("mode %0d: %0d tones delivered, expected %0d", mode, tones_seen, tones_expected));
    end
    $display("mode %0d trickle %0d: %0d beats in %0d cycles", mode, trickle, beats_seen, last_beat_cycle - first_beat_cycle + 1);
  endtask

  initial begin
    // full rate needs one beat in every cycle
    run(0, 1'b0);
    if (last_beat_cycle - first_beat_cycle + 1 != 16 * QUADS) begin
      fail($sformatf("%0d beats took %0d cycles", 16 * QUADS, last_beat_cycle - first_beat_cycle + 1));
    end
    run(1, 1'b0);
    run(2, 1'b0);
    run(1, 1'b1);
    run(2, 1'b1);

    // lane 3 reports the wrong word index, which the merge must flag
    skew = 1'b1;
    run(0, 1'b0);
    if (mismatches == 0) begin
      fail("a lane with the wrong word index was not flagged");
    end
    $display("skewed lane flagged in %0d cycles", mismatches);
    skew = 1'b0;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
