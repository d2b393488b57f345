module qrd_output_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         out_advance,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [10:0]  out_tag,
  output logic         credit_return,

  input  logic         tone_complete,
  output logic [7:0]   free_pointer,
  output logic         read_request,
  output logic [6:0]   read_slot,
  output logic [3:0]   read_word,
  output logic [7:0]   read_hot,
  output logic         read_last,
  input  logic [127:0] read_data,
  input  logic [6:0]   read_tag
);

  logic       advance;
  logic       read_pending;
  logic [3:0] pending_word;

  // advance register at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= out_advance;
    end
  end

  // complete tones not yet read. tone_ready is the registered form of a
  // nonzero count, and the word decodes are registered too, so that the read
  // decision and the SRAM selects are one gate from the flops.
  logic [7:0] ready_count;
  logic       tone_ready;
  logic       tone_done;
  logic       word_last;
  logic       last_read;

  assign last_read = read_request && word_last;
  assign read_last = last_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_done <= 1'b0;
      ready_count <= '0;
      tone_ready <= 1'b0;
    end else begin
      tone_done <= tone_complete;
      if (tone_done && !last_read) begin
        ready_count <= ready_count + 8'd1;
      end else if (!tone_done && last_read) begin
        ready_count <= ready_count - 8'd1;
      end
      tone_ready <= tone_done || !(ready_count == 8'd0 || (ready_count == 8'd1 && last_read));
    end
  end

  // word read when a complete tone is stored
  assign read_request = advance && tone_ready;
  assign read_slot = free_pointer[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= '0;
      read_hot <= 8'd1;
      word_last <= 1'b0;
      free_pointer <= '0;
      read_pending <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      read_pending <= read_request;
      credit_return <= last_read;
      if (read_request) begin
        read_word <= read_word + 4'd1;
        // words 0-7 come from SRAMs 0-3 and words 8-15 from SRAMs 4-7, each SRAM twice
        if (read_word[2:0] == 3'd7) begin
          read_hot <= {read_hot[6:0], read_hot[7]};
        end else begin
          read_hot <= {read_hot[6:4], read_hot[7], read_hot[2:0], read_hot[3]};
        end
        word_last <= read_word == 4'd14;
        if (last_read) begin
          free_pointer <= free_pointer + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      pending_word <= read_word;
    end
  end

  // output register, held between words
  logic output_clk;

  qrd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (!rst_n || read_pending),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      out_data <= '0;
      out_tag <= '0;
    end else begin
      out_data <= read_data;
      out_tag <= {read_tag, pending_word};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_pending;
    end
  end

endmodule
