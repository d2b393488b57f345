module qrd_channel_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_second,
  input  logic [255:0] beat_data,
  input  logic         beat_start,
  input  logic         beat_last,
  input  logic         ingress_stopped,
  output logic         beat_ready,
  output logic         fill_bank,
  output logic [7:0]   fill_position,
  output logic [1:0]   bank_closed,
  output logic [8:0]   bank_count [2],
  input  logic         release_valid,
  input  logic         release_bank,
  input  logic         read_valid,
  input  logic         read_bank,
  input  logic [7:0]   read_address [4],
  output logic [127:0] read_data [4]
);

  // bank state
  logic       partial;
  logic       burst_ended;
  logic       fill_open;
  logic       other_drained;
  logic [8:0] fill_count;
  logic       close;
  logic       accept;

  assign fill_count = bank_count[fill_bank];
  assign fill_open = !bank_closed[fill_bank];
  assign other_drained = !bank_closed[!fill_bank];
  assign fill_position = fill_count[7:0];

  // a bank closes only between tones, and a new burst also closes a bank
  // that holds tones, so every burst starts in lane 0 of a fresh bank
  // a burst start that cuts a partial tone closes the bank too and leaves
  // the partial tone behind, uncounted
  // with ingress disabled and drained, a short quad would wait for tones
  // that cannot come, so the bank closes and the quad leaves padded
  always_comb begin
    close = 1'b0;
    if (fill_open && fill_count != 9'd0) begin
      close = (beat_valid && !beat_second && beat_start)
           || (!partial && fill_count == 9'd256)
           || (!partial && burst_ended)
           || (!partial && fill_count[1:0] == 2'd0 && other_drained)
           || (!partial && ingress_stopped && other_drained);
    end
  end

  assign beat_ready = fill_open && !close;
  assign accept = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      bank_closed <= 2'b00;
      bank_count[0] <= '0;
      bank_count[1] <= '0;
      partial <= 1'b0;
      burst_ended <= 1'b0;
    end else begin
      if (close) begin
        bank_closed[fill_bank] <= 1'b1;
        fill_bank <= !fill_bank;
        burst_ended <= 1'b0;
        partial <= 1'b0;
      end
      if (accept) begin
        partial <= !beat_second;
      end
      if (accept && beat_second) begin
        bank_count[fill_bank] <= fill_count + 9'd1;
        burst_ended <= beat_last;
      end
      if (release_valid) begin
        bank_closed[release_bank] <= 1'b0;
        bank_count[release_bank] <= '0;
      end
    end
  end

  // write request, row w of tone n goes to SRAM (w + n) mod 4
  logic [3:0]   write_enable [2];
  logic [3:0]   write_upper;
  logic [7:0]   write_address;
  logic [255:0] write_data;

  // decoded by bank a cycle early, because each SRAM's clock gate takes its
  // enable before the registers' clock edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable[0] <= '0;
      write_enable[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int j = 0; j < 4; j++) begin
          write_enable[b][j] <= accept && fill_bank == b[0]
            && (2'(j) - fill_position[1:0] - {beat_second, 1'b0}) < 2'd2;
        end
      end
    end
  end

  // The request registers are read only behind write_enable. Their gate
  // takes the beat valid, a flop, since accept arrives too late for it.
  logic request_clk;

  qrd_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (!rst_n || beat_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_address <= fill_position;
    write_data <= beat_data;
    for (int j = 0; j < 4; j++) begin
      write_upper[j] <= 1'(2'(j) - fill_position[1:0] - {beat_second, 1'b0});
    end
  end

  // sram banks
  logic         read_bank_delayed;
  logic [127:0] bank_data [2][4];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar j = 0; j < 4; j++) begin : g_sram
      logic write;
      logic read;

      assign write = write_enable[b][j];
      assign read = read_valid && read_bank == b[0];

      qrd_sram_256x128 u_sram (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (write || read),
        .write       (write),
        .address     (write ? write_address : read_address[j]),
        .write_data  (write_upper[j] ? write_data[255:128] : write_data[127:0]),
        .read_data   (bank_data[b][j])
      );
    end
  end

  always_ff @(posedge clk) begin
    read_bank_delayed <= read_bank;
  end

  for (genvar j = 0; j < 4; j++) begin : g_read
    assign read_data[j] = read_bank_delayed ? bank_data[1][j] : bank_data[0][j];
  end

endmodule
