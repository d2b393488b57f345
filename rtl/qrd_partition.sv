module qrd_partition
  import qrd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     in_valid,
  input  logic [127:0]             in_data,
  input  logic [IN_TAG_WIDTH-1:0]  in_tag,

  output logic                     out_valid,
  output logic [127:0]             out_data,
  output logic [OUT_TAG_WIDTH-1:0] out_tag,
  input  logic                     out_advance,

  input  logic [FT_WIDTH-1:0]      ft_in,
  output logic [FT_WIDTH-1:0]      ft_out,

  output logic                     credit_return,

  input  logic                     scan_en,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out
);

  // reset register, one stage in every copy. It has one flop for each unit,
  // so that no single flop drives the whole reset net.
  logic [3:0] unit_reset_n;

  always_ff @(posedge clk) begin
    unit_reset_n <= {4{rst_n}};
  end

  // input register
  logic                    input_valid;
  logic [127:0]            input_data;
  logic [IN_TAG_WIDTH-1:0] input_tag;

  always_ff @(posedge clk) begin
    if (!unit_reset_n[0]) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  // No gate here: in_valid comes from the port with most of the cycle
  // spent outside, too late for a gate's enable above these registers.
  always_ff @(posedge clk) begin
    input_data <= in_data;
    input_tag <= in_tag;
  end

  // input buffer
  logic                    tone_available;
  logic [511:0]            tone_rows;
  logic [IN_TAG_WIDTH-1:0] tone_tag;
  logic                    tone_take;

  qrd_input_buffer u_input_buffer (
    .clk            (clk),
    .rst_n          (unit_reset_n[0]),
    .test_enable    (scan_en),
    .in_valid       (input_valid),
    .in_data        (input_data),
    .in_tag         (input_tag),
    .tone_available (tone_available),
    .tone_rows      (tone_rows),
    .tone_tag       (tone_tag),
    .tone_take      (tone_take)
  );

  // engine
  logic [7:0]   wr_valid;
  logic [127:0] wr_data [8];
  logic [7:0]   wr_high;
  logic [6:0]   wr_slot [8];
  logic         tag_valid;
  logic [6:0]   tag_slot;
  logic [6:0]   tag_data;

  qrd_engine u_engine (
    .clk            (clk),
    .rst_n          (unit_reset_n[1]),
    .test_enable    (scan_en),
    .first_word     (input_valid && input_tag[0]),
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

  // result store and output engine
  logic         read_request;
  logic [6:0]   read_slot;
  logic [3:0]   read_word;
  logic [7:0]   read_hot;
  logic         read_last;
  logic [127:0] read_data;
  logic [6:0]   read_tag;
  logic [7:0]   free_pointer;
  logic         tone_complete;

  qrd_result_store u_result_store (
    .clk              (clk),
    .rst_n            (unit_reset_n[2]),
    .test_enable      (scan_en),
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

  qrd_output_engine u_output_engine (
    .clk              (clk),
    .rst_n            (unit_reset_n[3]),
    .test_enable      (scan_en),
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

  // feedthrough station
  qrd_feedthrough u_feedthrough (
    .clk         (clk),
    .rst_n       (unit_reset_n[3]),
    .test_enable (scan_en),
    .ft_in       (ft_in),
    .ft_out      (ft_out)
  );

  // chains are stitched after placement
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

endmodule
