// Behavioural model of the clock multiplexer cell that the RTL instantiates, for the project's own simulations.
module sg13g2_mux2_2 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = S ? A1 : A0;

endmodule
