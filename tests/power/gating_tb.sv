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
  input logic [FT_WIDTH-1:0]     ft_in,
  input logic                    store_rst_n,
  input logic                    unit_rst_n,
  input logic                    bundle_clk,
  input logic                    read_request,
  input logic [3:0]              read_word,
  input logic [7:0]              wr_valid,
  input logic [6:0]              wr_slot [8],
  input logic [7:0]              wr_high,
  input logic                    tone_complete,
  input logic [7:0]              sram_clk,
  input logic [7:0]              address_clk,
  input logic [15:0]             mask_clk
);

  import gating_counts::*;

  logic ft_valid_last;

  always @(posedge clk) ft_valid_last <= ft_in[0];

  gating_gate_count #(3) u_feedthrough_count (
    .clk (clk), .gated_clk (bundle_clk), .active (unit_rst_n),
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

    assign word = read_word;
    assign read_now[j] = read_request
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
        if (wr_valid[j]) begin
          queue_address[j].push_back({wr_slot[j], wr_high[j]});
        end
      end
    end

    gating_gate_count #(0) u_sram (
      .clk (clk), .gated_clk (sram_clk[j]), .active (store_rst_n),
      .expect_rise (read_now[j] || write_now[j]), .scan_en (scan_en)
    );

    gating_gate_count #(4) u_written (
      .clk (clk), .gated_clk (address_clk[j]), .active (store_rst_n),
      .expect_rise (write_now[j]), .scan_en (scan_en)
    );
  end

  // a slot's flags change when one of its words was written a cycle ago or its tone completes
  always @(posedge clk) begin
    if (store_rst_n !== 1'b1) begin
      completed <= 0;
    end else if (tone_complete) begin
      completed <= completed + 1;
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_slot
    logic touched;

    always_comb begin
      touched = tone_complete && completed % 16 == k;
      for (int j = 0; j < 8; j++) begin
        if (wrote_last[j] && wrote_address[j][4:1] == k) touched = 1'b1;
      end
    end

    gating_gate_count #(5) u_mask (
      .clk (clk), .gated_clk (mask_clk[k]), .active (store_rst_n),
      .expect_rise (touched), .scan_en (scan_en)
    );
  end

endmodule

// top gates, from the units' ports
module gating_top_check
  import qrd_pkg::*;
(
  input logic       clk,
  input logic       scan_en,
  input logic       west_active,
  input logic       east_active,
  input logic       beat_valid,
  input logic       beat_ready,
  input logic       beat_second,
  input logic       fill_bank,
  input logic [7:0] fill_position,
  input logic       read_valid,
  input logic       read_bank,
  input logic [1:0] east_valid,
  input logic [7:0] buffer_sram_clk,
  input logic       request_clk,
  input logic       sideband_clk,
  input logic       held_clk,
  input logic       launch_clk,
  input logic       station_clk,
  input logic [1:0] east_station_clk
);

  import gating_counts::*;

  // a kept beat writes its two rows, row w of tone n into SRAM (w + n) mod 4
  logic       beat_taken;
  logic [3:0] write_row;
  logic       write_bank;

  always @(posedge clk) begin
    beat_taken <= beat_valid && beat_ready;
    write_bank <= fill_bank;
    for (int j = 0; j < 4; j++) begin
      write_row[j] <= 2'(j - int'(fill_position) - 2 * int'(beat_second)) < 2'd2;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar j = 0; j < 4; j++) begin : g_sram
      gating_gate_count #(1) u_sram (
        .clk (clk), .gated_clk (buffer_sram_clk[4 * b + j]), .active (west_active),
        .expect_rise ((beat_taken && write_bank == b && write_row[j])
                      || (read_valid && read_bank == b)),
        .scan_en (scan_en)
      );
    end
  end

  // the request registers load on every offered beat, kept or not
  gating_gate_count #(6) u_request (
    .clk (clk), .gated_clk (request_clk), .active (west_active),
    .expect_rise (beat_valid), .scan_en (scan_en)
  );

  // a read's words pass the sideband, read, launch and station registers on
  // the next four edges, and the last two also load the idle words after it
  logic [4:1] read_seen;

  always @(posedge clk) begin
    read_seen <= {read_seen[3:1], read_valid};
  end

  gating_gate_count #(7) u_sideband (
    .clk (clk), .gated_clk (sideband_clk), .active (west_active),
    .expect_rise (read_valid), .scan_en (scan_en)
  );

  gating_gate_count #(7) u_held (
    .clk (clk), .gated_clk (held_clk), .active (west_active),
    .expect_rise (read_seen[1]), .scan_en (scan_en)
  );

  gating_gate_count #(7) u_launch (
    .clk (clk), .gated_clk (launch_clk), .active (west_active),
    .expect_rise (read_seen[2] || read_seen[3]), .scan_en (scan_en)
  );

  gating_gate_count #(7) u_station (
    .clk (clk), .gated_clk (station_clk), .active (west_active),
    .expect_rise (read_seen[3] || read_seen[4]), .scan_en (scan_en)
  );

  // the east stations load for every word of P2 and P3 and once after it
  for (genvar p = 0; p < 2; p++) begin : g_east
    logic word_last;

    always @(posedge clk) word_last <= east_valid[p];

    gating_gate_count #(8) u_station (
      .clk (clk), .gated_clk (east_station_clk[p]), .active (east_active),
      .expect_rise (east_valid[p] || word_last), .scan_en (scan_en)
    );
  end

endmodule

module gating_tb;

  import gating_counts::*;

  charoite_qrd_tb u_bench ();

  // Each unit's signals by their full names from the bench, since a bound
  // checker's upward names are not resolved by every simulator.
  `define PARTITION(n) u_bench.dut.u_partition_``n``
  `define PARTITION_CHECK(n) \
    gating_partition_check u_partition_``n``_check ( \
      .clk (u_bench.clk), .scan_en (u_bench.scan_en), .ft_in (`PARTITION(n).ft_in), \
      .store_rst_n (`PARTITION(n).u_result_store.rst_n), .unit_rst_n (`PARTITION(n).u_feedthrough.rst_n), \
      .bundle_clk (`PARTITION(n).u_feedthrough.bundle_clk), \
      .read_request (`PARTITION(n).u_result_store.read_request), .read_word (`PARTITION(n).u_result_store.read_word), \
      .wr_valid (`PARTITION(n).u_result_store.wr_valid), .wr_slot (`PARTITION(n).u_result_store.wr_slot), \
      .wr_high (`PARTITION(n).u_result_store.wr_high), .tone_complete (`PARTITION(n).u_result_store.tone_complete), \
      .sram_clk ({ \
      `PARTITION(n).u_result_store.g_column[7].u_sram.sram_clk, `PARTITION(n).u_result_store.g_column[6].u_sram.sram_clk, \
      `PARTITION(n).u_result_store.g_column[5].u_sram.sram_clk, `PARTITION(n).u_result_store.g_column[4].u_sram.sram_clk, \
      `PARTITION(n).u_result_store.g_column[3].u_sram.sram_clk, `PARTITION(n).u_result_store.g_column[2].u_sram.sram_clk, \
      `PARTITION(n).u_result_store.g_column[1].u_sram.sram_clk, `PARTITION(n).u_result_store.g_column[0].u_sram.sram_clk}), \
      .address_clk ({ \
      `PARTITION(n).u_result_store.g_written[7].address_clk, `PARTITION(n).u_result_store.g_written[6].address_clk, \
      `PARTITION(n).u_result_store.g_written[5].address_clk, `PARTITION(n).u_result_store.g_written[4].address_clk, \
      `PARTITION(n).u_result_store.g_written[3].address_clk, `PARTITION(n).u_result_store.g_written[2].address_clk, \
      `PARTITION(n).u_result_store.g_written[1].address_clk, `PARTITION(n).u_result_store.g_written[0].address_clk}), \
      .mask_clk ({ \
      `PARTITION(n).u_result_store.g_mask[15].mask_clk, `PARTITION(n).u_result_store.g_mask[14].mask_clk, \
      `PARTITION(n).u_result_store.g_mask[13].mask_clk, `PARTITION(n).u_result_store.g_mask[12].mask_clk, \
      `PARTITION(n).u_result_store.g_mask[11].mask_clk, `PARTITION(n).u_result_store.g_mask[10].mask_clk, \
      `PARTITION(n).u_result_store.g_mask[9].mask_clk, `PARTITION(n).u_result_store.g_mask[8].mask_clk, \
      `PARTITION(n).u_result_store.g_mask[7].mask_clk, `PARTITION(n).u_result_store.g_mask[6].mask_clk, \
      `PARTITION(n).u_result_store.g_mask[5].mask_clk, `PARTITION(n).u_result_store.g_mask[4].mask_clk, \
      `PARTITION(n).u_result_store.g_mask[3].mask_clk, `PARTITION(n).u_result_store.g_mask[2].mask_clk, \
      `PARTITION(n).u_result_store.g_mask[1].mask_clk, `PARTITION(n).u_result_store.g_mask[0].mask_clk}) \
    );

  `PARTITION_CHECK(0)
  `PARTITION_CHECK(1)
  `PARTITION_CHECK(2)
  `PARTITION_CHECK(3)

  gating_top_check u_top_check (
    .clk              (u_bench.clk),
    .scan_en          (u_bench.scan_en),
    .west_active      (u_bench.dut.u_channel_buffer.rst_n),
    .east_active      (u_bench.dut.u_result_merge.rst_n),
    .beat_valid       (u_bench.dut.u_channel_buffer.beat_valid),
    .beat_ready       (u_bench.dut.u_channel_buffer.beat_ready),
    .beat_second      (u_bench.dut.u_channel_buffer.beat_second),
    .fill_bank        (u_bench.dut.u_channel_buffer.fill_bank),
    .fill_position    (u_bench.dut.u_channel_buffer.fill_position),
    .read_valid       (u_bench.dut.u_quad_scheduler.read_valid),
    .read_bank        (u_bench.dut.u_quad_scheduler.read_bank),
    .east_valid       ({u_bench.dut.u_result_merge.east_valid[1], u_bench.dut.u_result_merge.east_valid[0]}),
    .buffer_sram_clk  ({u_bench.dut.u_channel_buffer.g_bank[1].g_sram[3].u_sram.sram_clk, u_bench.dut.u_channel_buffer.g_bank[1].g_sram[2].u_sram.sram_clk, u_bench.dut.u_channel_buffer.g_bank[1].g_sram[1].u_sram.sram_clk, u_bench.dut.u_channel_buffer.g_bank[1].g_sram[0].u_sram.sram_clk, u_bench.dut.u_channel_buffer.g_bank[0].g_sram[3].u_sram.sram_clk, u_bench.dut.u_channel_buffer.g_bank[0].g_sram[2].u_sram.sram_clk, u_bench.dut.u_channel_buffer.g_bank[0].g_sram[1].u_sram.sram_clk, u_bench.dut.u_channel_buffer.g_bank[0].g_sram[0].u_sram.sram_clk}),
    .request_clk      (u_bench.dut.u_channel_buffer.request_clk),
    .sideband_clk     (u_bench.dut.u_distribution.sram_clk),
    .held_clk         (u_bench.dut.u_distribution.held_clk),
    .launch_clk       (u_bench.dut.u_distribution.launch_clk),
    .station_clk      (u_bench.dut.u_distribution.station_clk),
    .east_station_clk ({u_bench.dut.u_result_merge.g_station[1].station_clk, u_bench.dut.u_result_merge.g_station[0].station_clk})
  );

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
