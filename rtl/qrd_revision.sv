module qrd_revision #(
  parameter logic [7:0] VALUE
) (
  output logic [7:0] revision
);

  // Every bit has both tie cells, and only the one that VALUE selects drives
  // the output. The other stays in the layout, so a metal-only change can
  // flip the bit by moving one wire.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_L u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_L u_low (
      .L (low)
    );

    if (VALUE[i]) begin : g_one
      assign revision[i] = high;
    end else begin : g_zero
      assign revision[i] = low;
    end
  end

endmodule
