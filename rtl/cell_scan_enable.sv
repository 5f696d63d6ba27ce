// Scan shift enable qualified by test mode through a kit AND cell.
module cell_scan_enable (
  input  logic scan_en,
  input  logic test_mode,
  output logic shift
);

  sg13g2_and2_2 u_cell (
    .A (scan_en),
    .B (test_mode),
    .X (shift)
  );

endmodule
