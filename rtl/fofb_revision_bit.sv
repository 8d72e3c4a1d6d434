// Metal-programmable revision bit

module fofb_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Place both tie cells. The one that the bit does not use keeps an open
  // output, so that a metal change can move the bit's net over to it.
  (* keep *) sg13g2_tiehi u_tie_high (
    .L_HI (high)
  );

  (* keep *) sg13g2_tielo u_tie_low (
    .L_LO (low)
  );

  // Join the bit to one cell
  assign value = VALUE ? high : low;

endmodule
