// Behavioural models of the clock gate and AND cells that the RTL instantiates, for the project's own simulations.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  // Latch open while the clock is low
  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_and2_2 (
  input  wire A,
  input  wire B,
  output wire X
);

  assign X = A & B;

endmodule
