module qrd_quad_scheduler
  import qrd_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] bank_closed,
  input  logic [8:0] bank_count [2],
  input  logic [3:0] credit_return,
  output logic       release_valid,
  output logic       release_bank,
  output logic       read_valid,
  output logic       read_bank,
  output logic [7:0] read_address [4],
  output logic [5:0] read_quad,
  output logic [1:0] read_word,
  output logic [3:0] read_lanes,
  output logic [3:0] read_quad_index
);

  // credits, one station on the return
  logic [3:0] credit_seen;
  logic [7:0] credit [4];
  logic       credit_ready;
  logic       quad_ready;
  logic       start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= '0;
      for (int p = 0; p < 4; p++) begin
        credit[p] <= 8'(RESULT_SLOTS);
      end
    end else begin
      credit_seen <= credit_return;
      for (int p = 0; p < 4; p++) begin
        credit[p] <= credit[p] - 8'(start) + 8'(credit_seen[p]);
      end
    end
  end

  // quad selection and pacing
  logic                      bank;
  logic [6:0]                quad;
  logic [6:0]                quad_total;
  logic [8:0]                remaining;
  logic [5:0]                interval;
  logic                      last_quad;
  logic [3:0]                quad_index;

  assign quad_total = 7'((bank_count[bank] + 9'd3) >> 2);
  assign remaining = bank_count[bank] - {quad, 2'b00};
  assign start = quad_ready && credit_ready && interval == '0;

  // the readiness flags lag by a cycle, which is safe because the interval
  // keeps the cycle after a start free of starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_ready <= 1'b0;
      credit_ready <= 1'b0;
    end else begin
      quad_ready <= bank_closed[bank] && quad < quad_total;
      credit_ready <= credit[0] != 0 && credit[1] != 0 && credit[2] != 0 && credit[3] != 0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank <= 1'b0;
      quad <= '0;
      interval <= '0;
      quad_index <= '0;
    end else begin
      if (start) begin
        interval <= 6'(TONE_INTERVAL - 1);
        quad <= quad + 7'd1;
        quad_index <= quad_index + 4'd1;
      end else if (interval != '0) begin
        interval <= interval - 1'b1;
      end
      if (release_valid) begin
        bank <= !bank;
        quad <= '0;
      end
    end
  end

  // four reads a quad, word w of every tone in each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_word <= '0;
      read_bank <= 1'b0;
      read_quad <= '0;
      read_lanes <= '0;
      read_quad_index <= '0;
      last_quad <= 1'b0;
    end else begin
      if (start) begin
        read_valid <= 1'b1;
        read_word <= 2'd0;
        read_bank <= bank;
        read_quad <= quad[5:0];
        read_quad_index <= quad_index;
        last_quad <= quad + 7'd1 == quad_total;
        for (int p = 0; p < 4; p++) begin
          read_lanes[p] <= remaining > 9'(p);
        end
      end else if (read_valid) begin
        read_valid <= read_word != 2'd3;
        read_word <= read_word + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (start) begin
        read_address[j] <= {quad[5:0], 2'(j)};
      end else begin
        read_address[j] <= {read_quad, 2'(j) - read_word - 2'd1};
      end
    end
  end

  // the bank is freed once its last read is at the SRAM inputs
  assign release_valid = read_valid && read_word == 2'd3 && last_quad;
  assign release_bank = read_bank;

endmodule
