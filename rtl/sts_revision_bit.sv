module sts_revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both ties stay in the netlist beside their load, so that a metal revision
  // flips the bit by moving its net from one tie to the other.
  (* keep *) TIEHIx1_ASAP7_75t_R u_tie_high (
    .H (high)
  );

  (* keep *) TIELOx1_ASAP7_75t_R u_tie_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
