// Tie cells of the revision bits

module sg13g2_tiehi (
  output L_HI
);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (
  output L_LO
);
  assign L_LO = 1'b0;
endmodule
