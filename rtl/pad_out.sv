// Output pad cell wrapper with the 16 mA driver.
module pad_out (
  output wire pad,
  input logic c2p
);

  // Pad supplies are joined by abutment in the ring and have no port here.
  sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (c2p)
  );

endmodule
