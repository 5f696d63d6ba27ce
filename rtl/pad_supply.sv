// Supply pad cell wrapper, one kind per instance.
module pad_supply #(
  parameter string KIND = "vdd"   // vdd, vss, iovdd or iovss
) (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss
);

  if (KIND == "vdd") begin : g_vdd
    (* keep *) sg13g2_IOPadVdd u_cell (.iovdd(iovdd), .iovss(iovss), .vdd(vdd), .vss(vss));
  end else if (KIND == "vss") begin : g_vss
    (* keep *) sg13g2_IOPadVss u_cell (.iovdd(iovdd), .iovss(iovss), .vdd(vdd), .vss(vss));
  end else if (KIND == "iovdd") begin : g_iovdd
    (* keep *) sg13g2_IOPadIOVdd u_cell (.iovdd(iovdd), .iovss(iovss), .vdd(vdd), .vss(vss));
  end else begin : g_iovss
    (* keep *) sg13g2_IOPadIOVss u_cell (.iovdd(iovdd), .iovss(iovss), .vdd(vdd), .vss(vss));
  end

endmodule
