package gating_counts;

  localparam int KINDS = 10;

  const string kind_name [KINDS] = '{
    "result store sram", "channel buffer sram", "unused", "feedthrough",
    "write address", "word mask", "buffer request", "distribution", "merge station", "unused"
  };

  int gates [KINDS];
  longint rises [KINDS];
  longint expected [KINDS];
  int unequal [KINDS];

  // a gate is unequal while its two counts differ
  function automatic void step(int kind, int old_difference, int new_difference);
    if (old_difference == 0 && new_difference != 0) unequal[kind]++;
    if (old_difference != 0 && new_difference == 0) unequal[kind]--;
  endfunction

endpackage

// one gate: rises of its clock against the cycles the checker expects it to run
module gating_gate_count #(
  parameter int KIND = 0
) (
  input logic clk,
  input logic gated_clk,
  input logic active,
  input logic expect_rise,
  input logic scan_en
);

  import gating_counts::*;

  int difference = 0;

  initial gates[KIND]++;

  always @(posedge gated_clk) begin
    if (active === 1'b1 && scan_en === 1'b0) begin
      rises[KIND]++;
      step(KIND, difference, difference + 1);
      difference++;
    end
  end

  always @(posedge clk) begin
    if (active === 1'b1 && scan_en === 1'b0 && expect_rise === 1'b1) begin
      expected[KIND]++;
      step(KIND, difference, difference - 1);
      difference--;
    end
  end

endmodule

// partition gates, from the partition's pins and the result store's write port
module gating_partition_check
  import qrd_pkg::*;
(
  input logic                    clk,
  input logic                    scan_en,
  input logic                    in_valid,
  input logic [FT_WIDTH-1:0]     ft_in
);

  import gating_counts::*;

  logic store_rst_n;
  logic unit_rst_n;
  logic ft_valid_last;

  assign store_rst_n = u_result_store.rst_n;
  assign unit_rst_n = u_feedthrough.rst_n;

  always @(posedge clk) ft_valid_last <= ft_in[0];

  gating_gate_count #(3) u_feedthrough_count (
    .clk (clk), .gated_clk (u_feedthrough.bundle_clk), .active (unit_rst_n),
    .expect_rise (ft_in[0] || ft_valid_last), .scan_en (scan_en)
  );

  // Each SRAM is read for output words w with w mod 4 = j mod 4 in its half,
  // and writes a queued word in the first cycle without a read.
  logic       read_now [8];
  logic       write_now [8];
  logic [7:0] queue_address [8][$];
  logic       wrote_last [8];
  logic [7:0] wrote_address [8];
  int         completed;

  for (genvar j = 0; j < 8; j++) begin : g_sram
    logic [3:0] word;

    assign word = u_result_store.read_word;
    assign read_now[j] = u_result_store.read_request
      && (word < 4'd8 ? int'(word % 4) : 4 + int'(word % 4)) == j;
    assign write_now[j] = queue_address[j].size() > 0 && !read_now[j];

    always @(posedge clk) begin
      if (store_rst_n !== 1'b1) begin
        queue_address[j].delete();
        wrote_last[j] <= 1'b0;
      end else begin
        wrote_last[j] <= write_now[j];
        if (write_now[j]) begin
          wrote_address[j] <= queue_address[j].pop_front();
        end
        if (u_result_store.wr_valid[j]) begin
          queue_address[j].push_back({u_result_store.wr_slot[j], u_result_store.wr_high[j]});
        end
      end
    end

    gating_gate_count #(0) u_sram (
      .clk (clk), .gated_clk (u_result_store.g_column[j].u_sram.sram_clk), .active (store_rst_n),
      .expect_rise (read_now[j] || write_now[j]), .scan_en (scan_en)
    );

    gating_gate_count #(4) u_written (
      .clk (clk), .gated_clk (u_result_store.g_written[j].address_clk), .active (store_rst_n),
      .expect_rise (write_now[j]), .scan_en (scan_en)
    );
  end

  // a slot's flags change when one of its words was written a cycle ago or its tone completes
  always @(posedge clk) begin
    if (store_rst_n !== 1'b1) begin
      completed <= 0;
    end else if (u_result_store.tone_complete) begin
      completed <= completed + 1;
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_slot
    logic touched;

    always_comb begin
      touched = u_result_store.tone_complete && completed % 16 == k;
      for (int j = 0; j < 8; j++) begin
        if (wrote_last[j] && wrote_address[j][4:1] == k) touched = 1'b1;
      end
    end

    gating_gate_count #(5) u_mask (
      .clk (clk), .gated_clk (u_result_store.g_mask[k].mask_clk), .active (store_rst_n),
      .expect_rise (touched), .scan_en (scan_en)
    );
  end

endmodule

// top gates, from the units' ports
module gating_top_check
  import qrd_pkg::*;
(
  input logic clk,
  input logic scan_en
);

  import gating_counts::*;

  logic west_active;
  logic east_active;

  assign west_active = u_channel_buffer.rst_n;
  assign east_active = u_result_merge.rst_n;

  // a kept beat writes its two rows, row w of tone n into SRAM (w + n) mod 4
  logic       beat_taken;
  logic [3:0] write_row;
  logic       write_bank;

  always @(posedge clk) begin
    beat_taken <= u_channel_buffer.beat_valid && u_channel_buffer.beat_ready;
    write_bank <= u_channel_buffer.fill_bank;
    for (int j = 0; j < 4; j++) begin
      write_row[j] <= 2'(j - int'(u_channel_buffer.fill_position) - 2 * int'(u_channel_buffer.beat_second)) < 2'd2;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar j = 0; j < 4; j++) begin : g_sram
      gating_gate_count #(1) u_sram (
        .clk (clk), .gated_clk (u_channel_buffer.g_bank[b].g_sram[j].u_sram.sram_clk), .active (west_active),
        .expect_rise ((beat_taken && write_bank == b && write_row[j])
                      || (u_quad_scheduler.read_valid && u_quad_scheduler.read_bank == b)),
        .scan_en (scan_en)
      );
    end
  end

  // the request registers load on every offered beat, kept or not
  gating_gate_count #(6) u_request (
    .clk (clk), .gated_clk (u_channel_buffer.request_clk), .active (west_active),
    .expect_rise (u_channel_buffer.beat_valid), .scan_en (scan_en)
  );

  // a read's words pass the sideband, read, launch and station registers on
  // the next four edges, and the last two also load the idle words after it
  logic [4:1] read_seen;

  always @(posedge clk) begin
    read_seen <= {read_seen[3:1], u_quad_scheduler.read_valid};
  end

  gating_gate_count #(7) u_sideband (
    .clk (clk), .gated_clk (u_distribution.sram_clk), .active (west_active),
    .expect_rise (u_quad_scheduler.read_valid), .scan_en (scan_en)
  );

  gating_gate_count #(7) u_held (
    .clk (clk), .gated_clk (u_distribution.held_clk), .active (west_active),
    .expect_rise (read_seen[1]), .scan_en (scan_en)
  );

  gating_gate_count #(7) u_launch (
    .clk (clk), .gated_clk (u_distribution.launch_clk), .active (west_active),
    .expect_rise (read_seen[2] || read_seen[3]), .scan_en (scan_en)
  );

  gating_gate_count #(7) u_station (
    .clk (clk), .gated_clk (u_distribution.station_clk), .active (west_active),
    .expect_rise (read_seen[3] || read_seen[4]), .scan_en (scan_en)
  );

  // the east stations load for every word of P2 and P3 and once after it
  for (genvar p = 0; p < 2; p++) begin : g_east
    logic word_last;

    always @(posedge clk) word_last <= u_result_merge.east_valid[p];

    gating_gate_count #(8) u_station (
      .clk (clk), .gated_clk (u_result_merge.g_station[p].station_clk), .active (east_active),
      .expect_rise (u_result_merge.east_valid[p] || word_last), .scan_en (scan_en)
    );
  end

endmodule

bind qrd_partition gating_partition_check u_gating_check (
  .clk          (clk),
  .scan_en      (scan_en),
  .in_valid     (in_valid),
  .ft_in        (ft_in)
);

bind charoite_qrd gating_top_check u_gating_check (
  .clk     (clk),
  .scan_en (scan_en)
);

module gating_tb;

  import gating_counts::*;

  charoite_qrd_tb u_bench ();

  final begin
    int failed;

    failed = u_bench.errors != 0;
    for (int k = 0; k < KINDS; k++) begin
      if (gates[k] > 0) begin
        $display("gating %s: %0d gates, %0d clock rises, %0d expected, %0d gates unequal",
                 kind_name[k], gates[k], rises[k], expected[k], unequal[k]);
        if (unequal[k] != 0 || rises[k] == 0) begin
          $display("ERROR: %s gates rise in other cycles than their units' valids", kind_name[k]);
          failed = 1;
        end
      end
    end
    if (failed) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
  end

endmodule
