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
  output logic         framing_error
);

  localparam int ENTRY_WIDTH = 256 + 6 + 3;

  // two-entry input buffer behind a registered ready
  logic [ENTRY_WIDTH-1:0] entry [2];
  logic [ENTRY_WIDTH-1:0] entry_input;
  logic [1:0]             entry_clk;
  logic                   write_pointer;
  logic                   read_pointer;
  logic [1:0]             count;
  logic [1:0]             count_next;
  logic                   ready;
  logic                   in_tone;
  logic                   in_tone_next;
  logic                   push;
  logic                   pop;

  assign ingress_ready = ready && port_open;
  assign push = ingress_valid && ingress_ready;
  assign entry_input = rst_n ? {ingress_last, ingress_start, ingress_first, ingress_exponent, ingress_data} : '0;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    qrd_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_pointer == i[0]) || !rst_n),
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
  assign count_next = count + 2'(push) - 2'(pop);
  assign in_tone_next = push ? ingress_first : in_tone;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      in_tone <= 1'b0;
      ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
      in_tone <= in_tone_next;
      ready <= count_next != 2'd2 && (ingress_enable || in_tone_next);
    end
  end

  // framing
  logic [ENTRY_WIDTH-1:0] head;
  logic                   head_valid;
  logic                   head_first;
  logic                   head_start;
  logic                   head_last;
  logic                   aligned;
  logic                   expect_second;
  logic                   forward;
  logic                   drop;
  logic                   misframed;

  assign head = entry[read_pointer];
  assign head_valid = count != 2'd0;
  assign head_first = head[262];
  assign head_start = head[263] && head_first;
  assign head_last = head[264];

  always_comb begin
    forward = 1'b0;
    drop = 1'b0;
    misframed = 1'b0;
    if (head_valid) begin
      if (!aligned) begin
        forward = head_start;
        drop = !head_start;
      end else if (!expect_second) begin
        forward = head_first;
        drop = !head_first;
        misframed = !head_first;
      end else begin
        forward = 1'b1;
        misframed = head_first;
      end
    end
  end

  assign beat_valid = forward;
  assign beat_second = !head_first;
  assign beat_data = head[255:0];
  assign beat_exponent = head[261:256];
  assign beat_start = head_start;
  assign beat_last = head_last && !head_first;
  assign pop = drop || (forward && beat_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      expect_second <= 1'b0;
      tone_accepted <= 1'b0;
      beat_dropped <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      if (forward && beat_ready) begin
        aligned <= 1'b1;
        expect_second <= head_first;
      end
      tone_accepted <= forward && beat_ready && !head_first;
      // a replaced partial tone counts its beat 0 as dropped
      beat_dropped <= drop || (forward && beat_ready && misframed);
      framing_error <= (drop && misframed) || (forward && beat_ready && misframed);
    end
  end

endmodule
