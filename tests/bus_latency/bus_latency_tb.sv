module bus_latency_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_PERIOD_PS = 833;
  localparam int REG_CLK_PERIOD_PS = 3333;
  localparam int BOUND = 4;
  localparam int TONES = 64;
  localparam int DRIVE_PS = 100;

  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic ingress_valid;
  wire ingress_ready;
  logic [255:0] ingress_data;
  logic [5:0] ingress_exponent;
  logic ingress_first;
  logic ingress_start;
  logic ingress_last;
  wire egress_valid;
  wire [511:0] egress_data;
  wire [3:0] egress_lane_valid;
  wire egress_first;
  wire egress_last;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  charoite_qrd dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .ingress_data(ingress_data),
    .ingress_exponent(ingress_exponent),
    .ingress_first(ingress_first),
    .ingress_start(ingress_start),
    .ingress_last(ingress_last),
    .egress_valid(egress_valid),
    .egress_ready(1'b1),
    .egress_data(egress_data),
    .egress_lane_valid(egress_lane_valid),
    .egress_first(egress_first),
    .egress_last(egress_last),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'h0),
    .reg_wdata(32'h0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  // probes into the design
  logic [7:0] sram_read;
  logic [127:0] sram_data [8];
  logic [3:0] input_load;
  logic [127:0] input_word [4];
  logic [3:0] output_load;
  logic [127:0] output_word [4];

  assign sram_read[0] = dut.u_channel_buffer.g_bank[0].g_sram[0].u_sram.enable && !dut.u_channel_buffer.g_bank[0].g_sram[0].u_sram.write;
  assign sram_read[1] = dut.u_channel_buffer.g_bank[0].g_sram[1].u_sram.enable && !dut.u_channel_buffer.g_bank[0].g_sram[1].u_sram.write;
  assign sram_read[2] = dut.u_channel_buffer.g_bank[0].g_sram[2].u_sram.enable && !dut.u_channel_buffer.g_bank[0].g_sram[2].u_sram.write;
  assign sram_read[3] = dut.u_channel_buffer.g_bank[0].g_sram[3].u_sram.enable && !dut.u_channel_buffer.g_bank[0].g_sram[3].u_sram.write;
  assign sram_read[4] = dut.u_channel_buffer.g_bank[1].g_sram[0].u_sram.enable && !dut.u_channel_buffer.g_bank[1].g_sram[0].u_sram.write;
  assign sram_read[5] = dut.u_channel_buffer.g_bank[1].g_sram[1].u_sram.enable && !dut.u_channel_buffer.g_bank[1].g_sram[1].u_sram.write;
  assign sram_read[6] = dut.u_channel_buffer.g_bank[1].g_sram[2].u_sram.enable && !dut.u_channel_buffer.g_bank[1].g_sram[2].u_sram.write;
  assign sram_read[7] = dut.u_channel_buffer.g_bank[1].g_sram[3].u_sram.enable && !dut.u_channel_buffer.g_bank[1].g_sram[3].u_sram.write;
  assign sram_data[0] = dut.u_channel_buffer.g_bank[0].g_sram[0].u_sram.read_data;
  assign sram_data[1] = dut.u_channel_buffer.g_bank[0].g_sram[1].u_sram.read_data;
  assign sram_data[2] = dut.u_channel_buffer.g_bank[0].g_sram[2].u_sram.read_data;
  assign sram_data[3] = dut.u_channel_buffer.g_bank[0].g_sram[3].u_sram.read_data;
  assign sram_data[4] = dut.u_channel_buffer.g_bank[1].g_sram[0].u_sram.read_data;
  assign sram_data[5] = dut.u_channel_buffer.g_bank[1].g_sram[1].u_sram.read_data;
  assign sram_data[6] = dut.u_channel_buffer.g_bank[1].g_sram[2].u_sram.read_data;
  assign sram_data[7] = dut.u_channel_buffer.g_bank[1].g_sram[3].u_sram.read_data;
  assign input_load[0] = dut.u_partition_0.input_valid;
  assign input_load[1] = dut.u_partition_1.input_valid;
  assign input_load[2] = dut.u_partition_2.input_valid;
  assign input_load[3] = dut.u_partition_3.input_valid;
  assign input_word[0] = dut.u_partition_0.input_data;
  assign input_word[1] = dut.u_partition_1.input_data;
  assign input_word[2] = dut.u_partition_2.input_data;
  assign input_word[3] = dut.u_partition_3.input_data;
  assign output_load[0] = dut.u_partition_0.out_valid;
  assign output_load[1] = dut.u_partition_1.out_valid;
  assign output_load[2] = dut.u_partition_2.out_valid;
  assign output_load[3] = dut.u_partition_3.out_valid;
  assign output_word[0] = dut.u_partition_0.out_data;
  assign output_word[1] = dut.u_partition_1.out_data;
  assign output_word[2] = dut.u_partition_2.out_data;
  assign output_word[3] = dut.u_partition_3.out_data;

  bit ingress_taken;
  int expected_distribution;
  int expected_result;
  int errors;
  longint edge_count;
  logic [7:0] read_last;
  longint read_edge [8][$];
  logic [127:0] read_word [8][$];
  longint output_edge [4][$];
  logic [127:0] output_value [4][$];
  int distribution_seen [4];
  int distribution_min [4];
  int distribution_max [4];
  int result_seen [4];
  int result_min [4];
  int result_max [4];
  int first_result [4];

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_PS / 2);
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #1000;
    forever begin
      #(REG_CLK_PERIOD_PS / 2);
      reg_clk = ~reg_clk;
    end
  end

  function automatic void note(int partition, int cycles, ref int seen, ref int low, ref int high);
    if (seen == 0 || cycles < low) begin
      low = cycles;
    end
    if (seen == 0 || cycles > high) begin
      high = cycles;
    end
    seen++;
  endfunction

  // every event is named by the edge that loads its register
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    read_last <= sram_read;
    for (int s = 0; s < 8; s++) begin
      if (read_last[s]) begin
        read_edge[s].push_back(edge_count - 1);
        read_word[s].push_back(sram_data[s]);
      end
    end

    // distribution: the latest read of the same word, from any bank and sram
    for (int p = 0; p < 4; p++) begin
      if (input_load[p] === 1'b1 && input_word[p] != '0) begin
        longint source;
        source = -1;
        for (int s = 0; s < 8; s++) begin
          for (int i = read_word[s].size() - 1; i >= 0; i--) begin
            if (read_word[s][i] == input_word[p]) begin
              if (read_edge[s][i] > source) begin
                source = read_edge[s][i];
              end
              break;
            end
          end
        end
        if (source < 0) begin
          errors++;
          $display("ERROR edge %0d: partition %0d input word %h was never read from the channel buffer", edge_count - 1, p, input_word[p]);
        end
        else begin
          note(p, int'(edge_count - 1 - source), distribution_seen[p], distribution_min[p], distribution_max[p]);
        end
      end
    end

    // results: the partition output register to the egress register
    for (int p = 0; p < 4; p++) begin
      if (output_load[p] === 1'b1) begin
        output_edge[p].push_back(edge_count - 1);
        output_value[p].push_back(output_word[p]);
      end
    end
    if (egress_valid === 1'b1) begin
      for (int p = 0; p < 4; p++) begin
        if (output_value[p].size() == 0 || output_value[p][0] != egress_data[128 * p +: 128]) begin
          errors++;
          $display("ERROR edge %0d: egress lane %0d carries %h, not the next word of partition %0d", edge_count - 1, p, egress_data[128 * p +: 128], p);
        end
        else begin
          if (result_seen[p] == 0) begin
            first_result[p] = int'(edge_count - 1 - output_edge[p][0]);
          end
          note(p, int'(edge_count - 1 - output_edge[p][0]), result_seen[p], result_min[p], result_max[p]);
          void'(output_edge[p].pop_front());
          void'(output_value[p].pop_front());
        end
      end
    end
  end

  // inputs change just after the edge, and the edge's transfer is taken from the flag
  always @(posedge clk) begin
    ingress_taken = ingress_valid && ingress_ready;
  end

  task automatic send_burst(int tones);
    for (int t = 0; t < tones; t++) begin
      for (int b = 0; b < 2; b++) begin
        ingress_valid = 1'b1;
        for (int i = 0; i < 8; i++) begin
          ingress_data[32 * i +: 32] = $urandom;
        end
        ingress_exponent = 6'($urandom);
        ingress_first = (b == 0);
        ingress_start = (b == 0 && t == 0);
        ingress_last = (b == 1 && t == tones - 1);
        do begin
          @(posedge clk);
          #(DRIVE_PS);
        end while (!ingress_taken);
      end
    end
    ingress_valid = 1'b0;
    ingress_first = 1'b0;
    ingress_start = 1'b0;
    ingress_last = 1'b0;
  endtask

  initial begin
    errors = 0;
    ingress_taken = 1'b0;
    edge_count = 0;
    read_last = '0;
    expected_distribution = 4;
    expected_result = 2;
    void'($value$plusargs("distribution_cycles=%d", expected_distribution));
    void'($value$plusargs("result_cycles=%d", expected_result));
    for (int p = 0; p < 4; p++) begin
      distribution_seen[p] = 0;
      distribution_min[p] = 0;
      distribution_max[p] = 0;
      result_seen[p] = 0;
      result_min[p] = 0;
      result_max[p] = 0;
      first_result[p] = 0;
    end
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    ingress_valid = 1'b0;
    ingress_data = '0;
    ingress_exponent = '0;
    ingress_first = 1'b0;
    ingress_start = 1'b0;
    ingress_last = 1'b0;
    #(100 * CLK_PERIOD_PS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #(DRIVE_PS);
    send_burst(TONES);
    repeat (2000) @(posedge clk);

    // every word of every partition, both paths
    for (int p = 0; p < 4; p++) begin
      $display("partition %0d: distribution %0d to %0d cycles over %0d words, results %0d to %0d cycles over %0d words (first %0d)",
        p, distribution_min[p], distribution_max[p], distribution_seen[p], result_min[p], result_max[p], result_seen[p], first_result[p]);
      if (distribution_seen[p] != 4 * TONES / 4 || result_seen[p] != 16 * TONES / 4) begin
        errors++;
        $display("ERROR partition %0d: %0d input words and %0d result words seen", p, distribution_seen[p], result_seen[p]);
      end
      if (distribution_min[p] != expected_distribution || distribution_max[p] != expected_distribution || distribution_max[p] > BOUND) begin
        errors++;
        $display("ERROR partition %0d: distribution takes %0d to %0d cycles, the plan has %0d", p, distribution_min[p], distribution_max[p], expected_distribution);
      end
      if (first_result[p] != expected_result || first_result[p] > BOUND) begin
        errors++;
        $display("ERROR partition %0d: results take %0d cycles with the egress FIFO empty, the plan has %0d", p, first_result[p], expected_result);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
