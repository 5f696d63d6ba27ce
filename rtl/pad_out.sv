// Output pad cell wrapper with the 16 mA driver.
module pad_out (
  output wire pad,
  input logic c2p,
  inout wire  iovdd,
  inout wire  iovss,
  inout wire  vdd,
  inout wire  vss
);

  sg13g2_IOPadOut16mA u_cell (
    .pad   (pad),
    .c2p   (c2p),
    .iovdd (iovdd),
    .iovss (iovss),
    .vdd   (vdd),
    .vss   (vss)
  );

endmodule
