timeunit 1ns;
timeprecision 1ps;

module spi_host (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  wire  miso
);

  localparam real HALF = 25.0;                     // 20 MHz SCK
  localparam real MOSI_DELAY = 10.0;               // inside the 22 ns input budget
  localparam real GAP = 100.0;                     // shortest spi_cs_n high time

  int    errors = 0;
  string first_error = "";
  int    transfers = 0;
  bit    busy = 0;

  // One rising edge of the next transfer can be held, SCK low, until the
  // bench sets hold_release, so that a request lands in a chosen core cycle.
  int    hold_edge = 0;                            // 1 to 56, 0 for none
  bit    hold_release = 0;

  initial begin
    sck = 0;
    cs_n = 1;
    mosi = 0;
  end

  function automatic void note(string message);
    $display("%.0f ns spi: %s", $realtime, message);
    if (errors == 0)
      first_error = message;
    errors++;
  endfunction

  // One transfer, cut after the given number of rising edges (56 for a
  // whole one), followed by the shortest spi_cs_n high time.
  task automatic frame(input bit write, input logic [9:0] address, input logic [31:0] data,
                       input int edges, output logic [31:0] read_data, output bit miso_clean);
    logic [55:0] bits;

    bits = {write, 5'b0, address, 8'b0, data};
    read_data = '0;
    miso_clean = 1;
    busy = 1;
    cs_n = 0;
    mosi = bits[55];

    for (int i = 55; i >= 56 - edges; i--) begin
      #(HALF);
      if (56 - i == hold_edge) begin
        wait (hold_release);
        hold_edge = 0;
      end
      if (i <= 31)
        read_data[i] = miso;
      else if (miso !== 1'b0)
        miso_clean = 0;
      sck = 1;
      #(MOSI_DELAY);
      if (i > 0)
        mosi = bits[i - 1];
      #(HALF - MOSI_DELAY);
      sck = 0;
    end

    #(5.0);
    cs_n = 1;
    mosi = 0;
    busy = 0;
    transfers++;
    #(GAP);
  endtask

  task automatic write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit clean;
    frame(1, address, data, 56, unused, clean);
  endtask

  task automatic read(input logic [9:0] address, output logic [31:0] data);
    bit clean;
    frame(0, address, 32'h0, 56, data, clean);
    if (!clean)
      note($sformatf("MISO not 0 before the data field of a read of 0x%03h", address));
  endtask

  task automatic expect_read(input logic [9:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string name);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      note($sformatf("%s (0x%03h) read 0x%08h, expected 0x%08h under mask 0x%08h",
                     name, address, data, expected, mask));
  endtask

endmodule
