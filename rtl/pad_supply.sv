// Supply pad cell wrapper, one kind per instance.
module pad_supply #(
  parameter string KIND = "vdd"   // vdd, vss, iovdd or iovss
) ();

  // The supply pins are Liberty pg_pins, joined by abutment in the ring and
  // by the flow's global connections, so the cells have no netlist pins.
  if (KIND == "vdd") begin : g_vdd
    (* keep *) sg13g2_IOPadVdd u_cell ();
  end else if (KIND == "vss") begin : g_vss
    (* keep *) sg13g2_IOPadVss u_cell ();
  end else if (KIND == "iovdd") begin : g_iovdd
    (* keep *) sg13g2_IOPadIOVdd u_cell ();
  end else begin : g_iovss
    (* keep *) sg13g2_IOPadIOVss u_cell ();
  end

endmodule
