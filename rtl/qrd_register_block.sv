module qrd_register_block
  import qrd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_hold_n,
  input  logic        request,
  input  logic        held_write,
  input  logic [11:0] held_address,
  input  logic [31:0] held_data,
  output logic        ack,
  output logic [31:0] rdata,
  input  logic        tone_accepted,
  input  logic        beat_dropped,
  input  logic        unpacker_aligned,
  input  logic        framing_error,
  input  logic        lane_mismatch,
  input  logic [2:0]  tones_delivered,
  output logic        ingress_enable
);

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] TONES_IN_WORD = 10'h003;
  localparam logic [9:0] TONES_OUT_WORD = 10'h004;
  localparam logic [9:0] DROPPED_BEATS_WORD = 10'h005;

  localparam logic [7:0] VERSION = 8'h05;

  logic        request_seen;
  logic        access;
  logic [9:0]  word;
  logic [2:0]  status;
  logic [31:0] tones_in;
  logic [31:0] tones_out;
  logic [31:0] dropped_beats;
  logic [31:0] read_value;
  logic [7:0]  revision;
  logic [31:0] id_value;

  qrd_sync #(
    .TEST_BYPASS (1'b0)
  ) u_request_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .bypass (1'b0),
    .d      (request),
    .q      (request_seen)
  );

  qrd_revision #(
    .VALUE (VERSION)
  ) u_revision (
    .revision (revision)
  );

  assign id_value = {16'h5152, revision, 8'(LANES)};

  // no new access once a core reset has begun
  assign access = request_seen && !ack && core_hold_n;
  assign word = held_address[11:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= request_seen && (ack || core_hold_n);
    end
  end

  // read mux
  always_comb begin
    case (word)
      ID_WORD:            read_value = id_value;
      CONTROL_WORD:       read_value = {31'b0, ingress_enable};
      STATUS_WORD:        read_value = {29'b0, status};
      TONES_IN_WORD:      read_value = tones_in;
      TONES_OUT_WORD:     read_value = tones_out;
      DROPPED_BEATS_WORD: read_value = dropped_beats;
      default:            read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (access) begin
      rdata <= held_write ? '0 : read_value;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_enable <= 1'b1;
    end else if (access && held_write && word == CONTROL_WORD) begin
      ingress_enable <= held_data[0];
    end
  end

  // beat_dropped follows the drop by one edge, and a dropped beat never
  // changes the unpacker's alignment, so unpacker_aligned still tells the
  // two kinds of drop apart
  logic align_drop;
  logic framing_drop;

  assign align_drop = beat_dropped && !unpacker_aligned;
  assign framing_drop = beat_dropped && unpacker_aligned;

  // sticky flags, a new event wins over a clear
  logic [2:0] status_clear;
  logic [2:0] status_set;

  assign status_clear = (access && held_write && word == STATUS_WORD) ? held_data[2:0] : 3'b000;
  assign status_set = {align_drop, framing_error, lane_mismatch};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 3'b000;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tones_in <= '0;
      tones_out <= '0;
      dropped_beats <= '0;
    end else begin
      tones_in <= tones_in + 32'(tone_accepted);
      tones_out <= tones_out + 32'(tones_delivered);
      dropped_beats <= dropped_beats + 32'(framing_drop);
    end
  end

endmodule
