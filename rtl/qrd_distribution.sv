module qrd_distribution
  import qrd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    read_valid,
  input  logic [1:0]              read_word,
  input  logic [3:0]              read_lanes,
  input  logic [3:0]              read_quad_index,
  input  logic [127:0]            read_data [4],
  input  logic [7:0]              read_tone [4],
  output logic                    in_valid [2],
  output logic [127:0]            in_data [2],
  output logic [IN_TAG_WIDTH-1:0] in_tag [2],
  output logic [FT_WIDTH-1:0]     ft_bundle [2]
);

  // sideband follows the SRAM read
  logic       sram_valid;
  logic [1:0] sram_word;
  logic [3:0] sram_lanes;
  logic [3:0] sram_quad_index;
  logic       sram_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
    end else begin
      sram_valid <= read_valid;
    end
  end

  qrd_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (!rst_n || read_valid),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  always_ff @(posedge sram_clk) begin
    sram_word <= read_word;
    sram_lanes <= read_lanes;
    sram_quad_index <= read_quad_index;
  end

  // read register
  logic         held_valid;
  logic [1:0]   held_word;
  logic [3:0]   held_lanes;
  logic [3:0]   held_quad_index;
  logic [127:0] held_data [4];
  logic [7:0]   held_tone [4];
  logic         held_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= sram_valid;
    end
  end

  // the quad index changes only with a read, so it is steady in idle cycles
  qrd_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (!rst_n || sram_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= sram_word;
    held_lanes <= sram_lanes;
    held_quad_index <= sram_quad_index;
    held_data <= read_data;
    held_tone <= read_tone;
  end

  // launch register, partition p takes SRAM (p + w) mod 4
  logic                    launch_valid [4];
  logic [127:0]            launch_data [4];
  logic [IN_TAG_WIDTH-1:0] launch_tag [4];
  logic                    launch_clk;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        launch_valid[p] <= 1'b0;
      end else begin
        launch_valid[p] <= held_valid;
      end
    end
  end

  // The launch register also loads in the cycle after a beat, which takes
  // the idle words, and then holds them. Its outputs reach the partition
  // ports, so in idle cycles they must show what an ungated register shows.
  qrd_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (!rst_n || held_valid || launch_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  // padding lanes get zero words and a zero tag apart from the quad index
  always_ff @(posedge launch_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (held_valid && held_lanes[p]) begin
        launch_data[p] <= held_data[2'(p) + held_word];
        launch_tag[p] <= {held_quad_index, held_tone[p][5:0], held_tone[p][7], held_tone[p][6], 1'b1, held_word == 2'd0};
      end else begin
        launch_data[p] <= '0;
        launch_tag[p] <= {held_quad_index, 9'd0, held_valid && held_word == 2'd0};
      end
    end
  end

  // west-strip stations for P0 and P1, and the feedthrough bundles of P2 and P3
  logic station_clk;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        in_valid[p] <= 1'b0;
      end else begin
        in_valid[p] <= launch_valid[p];
      end
    end
  end

  // loads the idle words after a beat, as the launch register does
  qrd_clock_gate u_station_gate (
    .clk         (clk),
    .enable      (!rst_n || launch_valid[0] || in_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (station_clk)
  );

  always_ff @(posedge station_clk) begin
    for (int p = 0; p < 2; p++) begin
      in_data[p] <= launch_data[p];
      in_tag[p] <= launch_tag[p];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_feedthrough
    assign ft_bundle[p] = {launch_tag[p + 2], launch_data[p + 2], launch_valid[p + 2]};
  end

endmodule
