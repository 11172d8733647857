// Metal revision of the unit, read in the ID register's low byte. Every bit
// has a pair of tie cells, one high and one low, and takes one of them, so
// that a change of metal alone can set it by moving the wire to the other.
module metal_revision (
  output logic [7:0] revision
);

  localparam logic [7:0] REVISION = 8'h00;

  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_tie_low (
      .L (low)
    );

    assign revision[index] = REVISION[index] ? high : low;
  end

endmodule
