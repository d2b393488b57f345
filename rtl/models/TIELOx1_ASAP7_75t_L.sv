// written from the cell's Liberty function, because the platform's Verilog
// models cover only the RVT flavour of this cell
module TIELOx1_ASAP7_75t_L (
  output logic L
);

  assign L = 1'b0;

endmodule
