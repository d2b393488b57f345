module qrd_egress_fifo #(
  parameter int WIDTH = 519,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             arrive,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty
);

  // one-hot pointers keep the read mux to an and-or tree
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] entry_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push && !pop) begin
        empty <= 1'b0;
      end else if (pop && !push) begin
        empty <= {read_select[DEPTH-2:0], read_select[DEPTH-1]} == write_select;
      end
    end
  end

  assign entry_input = rst_n ? push_data : '0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    // the entry under the write pointer is free, so it takes every arriving
    // beat; push only moves the pointer, and egress_ready stays off the gate
    qrd_clock_gate u_gate (
      .clk         (clk),
      .enable      ((arrive && write_select[i]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= entry_input;
    end

    assign entry[i] = value;
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {WIDTH{read_select[i]}});
    end
  end

endmodule
