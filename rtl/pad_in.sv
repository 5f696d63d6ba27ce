// Input pad cell wrapper.
module pad_in (
  input wire  pad,
  output logic p2c
);

  // The cell declares its pad pin inout, so the port reaches it through a net
  // of its own to keep simulators from taking the cell as a driver of an input.
  // Pad supplies are joined by abutment in the ring and have no port here.
  wire pad_net;

  assign pad_net = pad;

  sg13g2_IOPadIn u_cell (
    .pad (pad_net),
    .p2c (p2c)
  );

endmodule
