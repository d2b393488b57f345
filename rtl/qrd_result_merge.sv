module qrd_result_merge
  import qrd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_open,
  input  logic                     scan_en,
  input  logic                     east_valid [2],
  input  logic [127:0]             east_data [2],
  input  logic [OUT_TAG_WIDTH-1:0] east_tag [2],
  input  logic [FT_WIDTH-1:0]      west_bundle [2],
  output logic [3:0]               out_advance,
  output logic                     egress_valid,
  input  logic                     egress_ready,
  output logic [511:0]             egress_data,
  output logic [3:0]               egress_lane_valid,
  output logic                     egress_first,
  output logic                     egress_last,
  output logic                     lane_mismatch,
  output logic [2:0]               tones_delivered
);

  // a beat holds a slot from its advance until it leaves the egress register,
  // 7 cycles at full rate, so 8 entries and the egress register leave one spare
  localparam int FIFO_DEPTH = 8;
  localparam int SLOTS = FIFO_DEPTH + 1;
  localparam int RETURN_DELAY = 5;
  localparam int ENTRY_WIDTH = 512 + 4 + 3;

  // east-strip stations for P2 and P3
  logic                     station_valid [2];
  logic [127:0]             station_data [2];
  logic [OUT_TAG_WIDTH-1:0] station_tag [2];

  for (genvar p = 0; p < 2; p++) begin : g_station
    logic                     station_clk;
    logic [127:0]             data;
    logic [OUT_TAG_WIDTH-1:0] tag;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        station_valid[p] <= 1'b0;
      end else begin
        station_valid[p] <= east_valid[p];
      end
    end

    // The station also loads in the cycle after a word, so that it holds
    // the partition's held output as an ungated one would, because the
    // egress register takes it in idle cycles.
    qrd_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || east_valid[p] || station_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (station_clk)
    );

    always_ff @(posedge station_clk) begin
      data <= east_data[p];
      tag <= east_tag[p];
    end

    assign station_data[p] = data;
    assign station_tag[p] = tag;
  end

  // lanes 0 and 1 arrive through the feedthroughs of P2 and P3
  logic [3:0]               lane_valid;
  logic [127:0]             lane_data [4];
  logic [OUT_TAG_WIDTH-1:0] lane_tag [4];

  for (genvar p = 0; p < 2; p++) begin : g_lane
    assign lane_valid[p] = west_bundle[p][0];
    assign lane_data[p] = west_bundle[p][128:1];
    assign lane_tag[p] = west_bundle[p][129 +: OUT_TAG_WIDTH];
    assign lane_valid[p + 2] = station_valid[p];
    assign lane_data[p + 2] = station_data[p];
    assign lane_tag[p + 2] = station_tag[p];
  end

  // lane alignment
  logic aligned;

  always_comb begin
    aligned = lane_valid == 4'b0000 || lane_valid == 4'b1111;
    for (int p = 1; p < 4; p++) begin
      if (lane_valid[p] && lane_valid[0] && lane_tag[p][7:0] != lane_tag[0][7:0]) begin
        aligned = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_mismatch <= 1'b0;
    end else begin
      lane_mismatch <= !aligned;
    end
  end

  // beat fields
  logic                   beat_valid;
  logic [3:0]             beat_lanes;
  logic                   beat_first;
  logic                   beat_last;
  logic                   beat_end;
  logic [ENTRY_WIDTH-1:0] beat;

  always_comb begin
    beat_valid = lane_valid != 4'b0000;
    beat_end = lane_tag[0][3:0] == 4'd15;
    beat_last = 1'b0;
    for (int p = 0; p < 4; p++) begin
      beat_lanes[p] = lane_valid[p] && lane_tag[p][8];
      beat_last = beat_last || (beat_end && beat_lanes[p] && lane_tag[p][10]);
    end
    beat_first = lane_tag[0][3:0] == 4'd0 && beat_lanes[0] && lane_tag[0][9];
    beat = {beat_end, beat_last, beat_first, beat_lanes, lane_data[3], lane_data[2], lane_data[1], lane_data[0]};
  end

  // advance control
  logic [3:0]              slots_used;
  logic                    issue;
  logic                    advance;
  logic [RETURN_DELAY-1:0] returning;
  logic                    empty_return;
  logic                    egress_full;
  logic                    taken;

  assign issue = slots_used < 4'(SLOTS);
  assign empty_return = returning[RETURN_DELAY-1] && !beat_valid;
  assign taken = egress_full && port_open && egress_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_used <= '0;
      advance <= 1'b0;
      returning <= '0;
      out_advance <= '0;
    end else begin
      slots_used <= slots_used + 4'(issue) - 4'(empty_return) - 4'(taken);
      advance <= issue;
      returning <= {returning[RETURN_DELAY-2:0], advance};
      // one station per partition gives all four the same latency
      out_advance <= {4{advance}};
    end
  end

  // egress fifo, bypassed when empty
  logic                   fifo_empty;
  logic [ENTRY_WIDTH-1:0] fifo_head;
  logic                   load;

  assign load = !egress_full || taken;

  qrd_egress_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .arrive    (beat_valid),
    .push      (beat_valid && !(fifo_empty && load)),
    .push_data (beat),
    .pop       (!fifo_empty && load),
    .head_data (fifo_head),
    .empty     (fifo_empty)
  );

  // egress register, egress_ready only reaches the gate enable
  logic                   egress_clk;
  logic [ENTRY_WIDTH-1:0] egress_entry;
  logic [ENTRY_WIDTH-1:0] egress_input;

  assign egress_input = !rst_n ? '0 : fifo_empty ? beat : fifo_head;

  qrd_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    egress_entry <= egress_input;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_full <= 1'b0;
    end else if (load) begin
      egress_full <= !fifo_empty || beat_valid;
    end
  end

  assign egress_valid = egress_full && port_open;
  assign egress_data = egress_entry[511:0];
  assign egress_lane_valid = egress_entry[515:512];
  assign egress_first = egress_entry[516];
  assign egress_last = egress_entry[517];

  // delivered tones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tones_delivered <= '0;
    end else if (taken && egress_entry[518]) begin
      tones_delivered <= 3'(egress_lane_valid[0]) + 3'(egress_lane_valid[1]) + 3'(egress_lane_valid[2]) + 3'(egress_lane_valid[3]);
    end else begin
      tones_delivered <= '0;
    end
  end

endmodule
