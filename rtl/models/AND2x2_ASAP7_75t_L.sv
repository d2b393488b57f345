// written from the cell's Liberty function, because the platform's Verilog
// models cover only the RVT flavour of this gate
module AND2x2_ASAP7_75t_L (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A && B;

endmodule
