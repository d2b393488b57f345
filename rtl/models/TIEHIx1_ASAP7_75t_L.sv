// written from the cell's Liberty function, because the platform's Verilog
// models cover only the RVT flavour of this cell
module TIEHIx1_ASAP7_75t_L (
  output logic H
);

  assign H = 1'b1;

endmodule
