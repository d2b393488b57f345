module qrd_ingress_unpacker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_open,
  input  logic         scan_en,
  input  logic         ingress_enable,
  input  logic         ingress_valid,
  output logic         ingress_ready,
  input  logic [255:0] ingress_data,
  input  logic [5:0]   ingress_exponent,
  input  logic         ingress_first,
  input  logic         ingress_start,
  input  logic         ingress_last,
  output logic         beat_valid,
  output logic         beat_second,
  output logic [255:0] beat_data,
  output logic [5:0]   beat_exponent,
  output logic         beat_start,
  output logic         beat_last,
  input  logic         beat_ready,
  output logic         tone_accepted,
  output logic         beat_dropped,
  output logic         aligned,
  output logic         framing_error,
  output logic         stopped
);

  localparam int ENTRY_WIDTH = 256 + 6 + 3;

  // framing at the port, so the buffer holds only beats that are kept
  logic ready;
  logic push;
  logic expect_second;
  logic keep;
  logic drop;
  logic misframed;
  logic start;

  assign ingress_ready = ready && port_open;
  assign push = ingress_valid && ingress_ready;
  assign start = ingress_start && ingress_first;

  always_comb begin
    keep = 1'b0;
    misframed = 1'b0;
    if (!aligned) begin
      keep = start;
    end else if (!expect_second) begin
      keep = ingress_first;
      misframed = !ingress_first;
    end else begin
      keep = 1'b1;
      misframed = ingress_first;
    end
    drop = !keep;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      expect_second <= 1'b0;
      tone_accepted <= 1'b0;
      beat_dropped <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      if (push && keep) begin
        aligned <= 1'b1;
        expect_second <= ingress_first;
      end
      tone_accepted <= push && keep && !ingress_first;
      // a partial tone cut by a new beat 0 counts that beat 0 as dropped
      beat_dropped <= push && (drop || misframed);
      framing_error <= push && misframed;
    end
  end

  // two-entry buffer behind the registered ready
  logic [ENTRY_WIDTH-1:0] entry [2];
  logic [ENTRY_WIDTH-1:0] entry_input;
  logic [1:0]             entry_clk;
  logic                   write;
  logic                   write_pointer;
  logic                   read_pointer;
  logic [1:0]             count;
  logic [1:0]             count_next;
  logic                   pop;
  logic                   in_tone_next;

  assign write = push && keep;
  assign entry_input = rst_n ? {ingress_last && !ingress_first, start, ingress_first, ingress_exponent, ingress_data} : '0;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    qrd_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write && write_pointer == i[0]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= entry_input;
    end

    assign entry[i] = value;
  end

  // ready is a flop, so it is raised only while a beat of the next cycle fits
  assign count_next = count + 2'(write) - 2'(pop);
  assign in_tone_next = (push && keep) ? ingress_first : expect_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ write;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
      ready <= count_next != 2'd2 && (ingress_enable || in_tone_next);
    end
  end

  // beats to the channel buffer
  logic [ENTRY_WIDTH-1:0] head;

  assign head = entry[read_pointer];
  assign beat_valid = count != 2'd0;
  assign beat_second = !head[262];
  assign beat_data = head[255:0];
  assign beat_exponent = head[261:256];
  assign beat_start = head[263];
  assign beat_last = head[264];
  assign pop = beat_valid && beat_ready;

  // ready low with nothing held means no tone is open at the port either
  assign stopped = !ingress_enable && !ready && count == 2'd0;

endmodule
