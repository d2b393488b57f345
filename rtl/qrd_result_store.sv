module qrd_result_store
  import qrd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [7:0]   wr_valid,
  input  logic [127:0] wr_data [8],
  input  logic [7:0]   wr_high,
  input  logic [6:0]   wr_slot [8],

  input  logic         tag_valid,
  input  logic [6:0]   tag_slot,
  input  logic [6:0]   tag_data,

  input  logic         read_request,
  input  logic [6:0]   read_slot,
  input  logic [3:0]   read_word,
  input  logic [7:0]   read_hot,
  input  logic         read_last,
  output logic [127:0] read_data,
  output logic [6:0]   read_tag,

  input  logic [7:0]   free_pointer,
  output logic         tone_complete
);

  localparam int WINDOW = 16;

  logic [7:0] complete_pointer;

  logic [7:0]   read_hit;
  logic [7:0]   head_valid;
  logic [7:0]   head_address [8];
  logic [127:0] head_data [8];
  logic [7:0]   store_write;
  logic [127:0] sram_data [8];
  logic [2:0]   read_sram;

  // SRAMs 0-3 hold the R words and SRAMs 4-7 the reflector words, group A at
  // even and group B at odd addresses
  for (genvar j = 0; j < 8; j++) begin : g_column
    assign read_hit[j] = read_request && read_hot[j];
    assign store_write[j] = head_valid[j] && !read_hit[j];

    qrd_write_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (test_enable),
      .push         (wr_valid[j]),
      .push_address ({wr_slot[j], wr_high[j]}),
      .push_data    (wr_data[j]),
      .pop          (store_write[j]),
      .head_valid   (head_valid[j]),
      .head_address (head_address[j]),
      .head_data    (head_data[j])
    );

    // reads always win the single port
    qrd_sram_256x128 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (read_hit[j] || head_valid[j]),
      .write       (store_write[j]),
      .address     (read_hit[j] ? {read_slot, read_word[2]} : head_address[j]),
      .write_data  (head_data[j]),
      .read_data   (sram_data[j])
    );
  end

  // read data select
  always_ff @(posedge clk) begin
    if (read_request) begin
      read_sram <= {read_word[3], read_word[1:0]};
    end
  end

  assign read_data = sram_data[read_sram];

  // checks start one edge after rst_n has been low on two edges in a row,
  // because from a random start state rst_n can be low for a single edge
  // while the units around this one still run on their start values. These
  // flops feed only the assertions, so synthesis removes them.
  bit reset_low = 1'b0;
  bit reset_done = 1'b0;
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= !rst_n;
    reset_done <= reset_done || (reset_low && !rst_n);
    reset_seen <= reset_done;
  end

  // written words of the slots in flight, one cycle behind the SRAM writes
  logic [7:0]  written;
  logic [7:0]  written_address [8];
  logic [15:0] word_mask [WINDOW];
  logic [WINDOW-1:0] slot_full;
  logic [6:0]  complete_slot;
  logic        tone_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written <= store_write;
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_written
    logic       address_clk;
    logic [7:0] address;

    qrd_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || store_write[j]),
      .test_enable (test_enable),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= head_address[j];
    end

    assign written_address[j] = address;
  end

  assign complete_slot = complete_pointer[6:0];
  assign tone_done = slot_full[complete_slot[3:0]];
  assign tone_complete = tone_done;

  for (genvar k = 0; k < WINDOW; k++) begin : g_mask
    logic        slot_write;
    logic        slot_clear;
    logic        mask_clk;
    logic [15:0] mask;

    always_comb begin
      slot_write = 1'b0;
      for (int j = 0; j < 8; j++) begin
        slot_write = slot_write || (written[j] && written_address[j][4:1] == k[3:0]);
      end
    end

    // the slot's own full flag stands for tone_done here, which keeps the
    // 16-way select off the gate's enable
    assign slot_clear = slot_full[k] && complete_slot[3:0] == k[3:0];

    // one gate for the sixteen word flags of a slot
    qrd_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || slot_write || slot_clear),
      .test_enable (test_enable),
      .gated_clk   (mask_clk)
    );

    for (genvar w = 0; w < WORDS_PER_TONE; w++) begin : g_word
      localparam int SRAM = 4 * (w / 8) + w % 4;

      logic arrival;

      assign arrival = written[SRAM] && written_address[SRAM][4:0] == {k[3:0], 1'((w / 4) % 2)};

      always_ff @(posedge mask_clk) begin
        if (!rst_n) begin
          mask[w] <= 1'b0;
        end else if (slot_clear) begin
          mask[w] <= 1'b0;
        end else if (arrival) begin
          mask[w] <= 1'b1;
        end
      end

      word_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        arrival |-> !word_mask[k][w]);
    end

    assign word_mask[k] = mask;

    // full lags the mask by one cycle and is looked at again only 16 tones later
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_full[k] <= 1'b0;
      end else begin
        slot_full[k] <= &word_mask[k];
      end
    end
  end

  // tones complete in slot order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_pointer <= '0;
    end else if (tone_done) begin
      complete_pointer <= complete_pointer + 8'd1;
    end
  end

  // tag store
  logic [6:0] tag_store [RESULT_SLOTS];

  for (genvar s = 0; s < RESULT_SLOTS; s++) begin : g_tag
    logic       tag_clk;
    logic [6:0] value;

    qrd_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (tag_valid && tag_slot == s[6:0])),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      value <= rst_n ? tag_data : '0;
    end

    assign tag_store[s] = value;
  end

  // tag of the slot read, for the output register two edges after the read.
  // The select has its own copy of the head slot and is split over those two
  // cycles, because the store is 128 entries deep.
  logic [6:0] tag_pointer;
  logic [6:0] tag_group [8];
  logic [2:0] tag_group_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_pointer <= '0;
    end else if (read_last) begin
      tag_pointer <= tag_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      tag_group[g] <= tag_store[{3'(g), tag_pointer[3:0]}];
    end
    tag_group_select <= tag_pointer[6:4];
  end

  assign read_tag = tag_group[tag_group_select];

  // allocation count, kept for the checks below
  logic [7:0] allocate_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
    end else if (tag_valid) begin
      allocate_pointer <= allocate_pointer + 8'd1;
    end
  end

  slot_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    tag_valid |-> tag_slot == allocate_pointer[6:0]);

  slot_was_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    tag_valid |-> 8'(allocate_pointer - free_pointer) < 8'(RESULT_SLOTS));

  read_decodes: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    read_request |-> read_hot == 8'd1 << {read_word[3], read_word[1:0]} && read_last == (read_word == 4'd15));

  read_complete_only: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    read_request |-> free_pointer != complete_pointer && read_slot == free_pointer[6:0]
      && tag_pointer == read_slot);

  for (genvar j = 0; j < 8; j++) begin : g_check
    logic [6:0] offset;

    assign offset = wr_slot[j] - complete_slot;

    // a write must land in a slot allocated since its last tone was read
    write_allocated: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      wr_valid[j] |-> 8'(offset) < 8'(allocate_pointer - complete_pointer));

    write_in_window: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      wr_valid[j] |-> offset < 7'(WINDOW));

    one_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      !(read_hit[j] && store_write[j]));

    // the two-word queue relies on at least three unread cycles between reads of one SRAM
    read_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      read_hit[j] |-> !$past(read_hit[j], 1) && !$past(read_hit[j], 2) && !$past(read_hit[j], 3));
  end

endmodule
