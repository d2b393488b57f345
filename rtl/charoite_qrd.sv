module charoite_qrd
  import qrd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ingress_valid,
  output logic         ingress_ready,
  input  logic [255:0] ingress_data,
  input  logic [5:0]   ingress_exponent,
  input  logic         ingress_first,
  input  logic         ingress_start,
  input  logic         ingress_last,

  output logic         egress_valid,
  input  logic         egress_ready,
  output logic [511:0] egress_data,
  output logic [3:0]   egress_lane_valid,
  output logic         egress_first,
  output logic         egress_last,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic       core_hold_n;
  logic       ingress_open;
  logic       egress_open;
  logic [3:0] partition_rst_n;
  logic       west_rst_n;
  logic       east_rst_n;
  logic       register_rst_n;
  logic       reg_open;
  logic       front_end_rst_n;
  logic       register_ack;

  qrd_reset_control u_reset_control (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .scan_mode       (scan_mode),
    .register_busy   (register_ack),
    .core_hold_n     (core_hold_n),
    .ingress_open    (ingress_open),
    .egress_open     (egress_open),
    .partition_rst_n (partition_rst_n),
    .west_rst_n      (west_rst_n),
    .east_rst_n      (east_rst_n),
    .register_rst_n  (register_rst_n),
    .reg_open        (reg_open),
    .front_end_rst_n (front_end_rst_n)
  );

  // register port
  logic        register_request;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_data;
  logic [31:0] register_rdata;
  logic        ingress_enable;
  logic        tone_accepted;
  logic        beat_dropped;
  logic        unpacker_aligned;
  logic        framing_error;
  logic        lane_mismatch;
  logic [2:0]  tones_delivered;

  qrd_register_front_end u_register_front_end (
    .reg_clk      (reg_clk),
    .rst_n        (front_end_rst_n),
    .port_open    (reg_open),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (register_request),
    .held_write   (held_write),
    .held_address (held_address),
    .held_data    (held_data),
    .core_ack     (register_ack),
    .core_rdata   (register_rdata)
  );

  qrd_register_block u_register_block (
    .clk             (clk),
    .rst_n           (register_rst_n),
    .core_hold_n     (core_hold_n),
    .request         (register_request),
    .held_write      (held_write),
    .held_address    (held_address),
    .held_data       (held_data),
    .ack             (register_ack),
    .rdata           (register_rdata),
    .tone_accepted   (tone_accepted),
    .beat_dropped    (beat_dropped),
    .unpacker_aligned (unpacker_aligned),
    .framing_error   (framing_error),
    .lane_mismatch   (lane_mismatch),
    .tones_delivered (tones_delivered),
    .ingress_enable  (ingress_enable)
  );

  // ingress
  logic         beat_valid;
  logic         beat_second;
  logic [255:0] beat_data;
  logic [5:0]   beat_exponent;
  logic         beat_start;
  logic         beat_last;
  logic         beat_ready;
  logic         ingress_stopped;

  qrd_ingress_unpacker u_ingress_unpacker (
    .clk              (clk),
    .rst_n            (west_rst_n),
    .port_open        (ingress_open),
    .scan_en          (scan_en),
    .ingress_enable   (ingress_enable),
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
    .aligned          (unpacker_aligned),
    .framing_error    (framing_error),
    .stopped          (ingress_stopped)
  );

  // channel buffer and exponent store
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

  qrd_channel_buffer u_channel_buffer (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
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

  qrd_exponent_store u_exponent_store (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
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

  // scheduler and distribution
  logic [3:0] credit_return;

  qrd_quad_scheduler u_quad_scheduler (
    .clk             (clk),
    .rst_n           (west_rst_n),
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

  logic                     west_in_valid [2];
  logic [127:0]             west_in_data [2];
  logic [IN_TAG_WIDTH-1:0]  west_in_tag [2];
  logic [FT_WIDTH-1:0]      east_in_bundle [2];

  qrd_distribution u_distribution (
    .clk             (clk),
    .rst_n           (west_rst_n),
    .scan_en         (scan_en),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .read_lanes      (read_lanes),
    .read_quad_index (read_quad_index),
    .read_data       (read_data),
    .read_tone       (read_tone),
    .in_valid        (west_in_valid),
    .in_data         (west_in_data),
    .in_tag          (west_in_tag),
    .ft_bundle       (east_in_bundle)
  );

  // partitions, P0 and P1 west, P2 and P3 east
  logic                     out_valid [4];
  logic [127:0]             out_data [4];
  logic [OUT_TAG_WIDTH-1:0] out_tag [4];
  logic [FT_WIDTH-1:0]      ft_out [4];
  logic [FT_WIDTH-1:0]      ft_in [4];
  logic                     in_valid [4];
  logic [127:0]             in_data [4];
  logic [IN_TAG_WIDTH-1:0]  in_tag [4];
  logic [3:0]               out_advance;
  logic [7:0]               scan_chain [5];

  for (genvar p = 0; p < 2; p++) begin : g_west_links
    assign in_valid[p] = west_in_valid[p];
    assign in_data[p] = west_in_data[p];
    assign in_tag[p] = west_in_tag[p];
    assign ft_in[p] = east_in_bundle[p];
    assign in_valid[p + 2] = ft_out[p][0];
    assign in_data[p + 2] = ft_out[p][128:1];
    assign in_tag[p + 2] = ft_out[p][142:129];
    assign ft_in[p + 2] = {3'b000, out_tag[p], out_data[p], out_valid[p]};
  end

  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[4];

  qrd_partition u_partition_0 (
    .clk           (clk),
    .rst_n         (partition_rst_n[0]),
    .in_valid      (in_valid[0]),
    .in_data       (in_data[0]),
    .in_tag        (in_tag[0]),
    .out_valid     (out_valid[0]),
    .out_data      (out_data[0]),
    .out_tag       (out_tag[0]),
    .out_advance   (out_advance[0]),
    .ft_in         (ft_in[0]),
    .ft_out        (ft_out[0]),
    .credit_return (credit_return[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1])
  );

  qrd_partition u_partition_1 (
    .clk           (clk),
    .rst_n         (partition_rst_n[1]),
    .in_valid      (in_valid[1]),
    .in_data       (in_data[1]),
    .in_tag        (in_tag[1]),
    .out_valid     (out_valid[1]),
    .out_data      (out_data[1]),
    .out_tag       (out_tag[1]),
    .out_advance   (out_advance[1]),
    .ft_in         (ft_in[1]),
    .ft_out        (ft_out[1]),
    .credit_return (credit_return[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2])
  );

  qrd_partition u_partition_2 (
    .clk           (clk),
    .rst_n         (partition_rst_n[2]),
    .in_valid      (in_valid[2]),
    .in_data       (in_data[2]),
    .in_tag        (in_tag[2]),
    .out_valid     (out_valid[2]),
    .out_data      (out_data[2]),
    .out_tag       (out_tag[2]),
    .out_advance   (out_advance[2]),
    .ft_in         (ft_in[2]),
    .ft_out        (ft_out[2]),
    .credit_return (credit_return[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3])
  );

  qrd_partition u_partition_3 (
    .clk           (clk),
    .rst_n         (partition_rst_n[3]),
    .in_valid      (in_valid[3]),
    .in_data       (in_data[3]),
    .in_tag        (in_tag[3]),
    .out_valid     (out_valid[3]),
    .out_data      (out_data[3]),
    .out_tag       (out_tag[3]),
    .out_advance   (out_advance[3]),
    .ft_in         (ft_in[3]),
    .ft_out        (ft_out[3]),
    .credit_return (credit_return[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_chain[4])
  );

  // result merge
  logic                     east_valid [2];
  logic [127:0]             east_data [2];
  logic [OUT_TAG_WIDTH-1:0] east_tag [2];
  logic [FT_WIDTH-1:0]      west_result [2];

  for (genvar p = 0; p < 2; p++) begin : g_east_links
    assign east_valid[p] = out_valid[p + 2];
    assign east_data[p] = out_data[p + 2];
    assign east_tag[p] = out_tag[p + 2];
    assign west_result[p] = ft_out[p + 2];
  end

  qrd_result_merge u_result_merge (
    .clk               (clk),
    .rst_n             (east_rst_n),
    .port_open         (egress_open),
    .scan_en           (scan_en),
    .east_valid        (east_valid),
    .east_data         (east_data),
    .east_tag          (east_tag),
    .west_bundle       (west_result),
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

endmodule
