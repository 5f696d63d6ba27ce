`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_PERIOD = 7.518;
  localparam real ADC_PERIOD = 130.2;
  localparam real SCK_HALF = 25.0;
  localparam real RESET_MIN = 261.0;
  localparam real CS_AFTER_RESET = 100.0;
  localparam real CS_GAP = 100.0;

  localparam logic [9:0] ID         = 10'h000;
  localparam logic [9:0] CONTROL    = 10'h001;
  localparam logic [9:0] PING_RANGES = 10'h002;
  localparam logic [9:0] IRQ_STATUS = 10'h004;
  localparam logic [9:0] IRQ_ENABLE = 10'h005;

  // PORTS
  logic        core_clk = 0;
  logic        adc_clk = 0;
  logic        rst_n = 1;
  logic        ping_trig = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [11:0] adc_a_data = '0;
  logic        adc_a_fsync = 0;
  logic [11:0] adc_b_data = '0;
  logic        adc_b_fsync = 0;
  logic        spi_sck = 0;
  logic        spi_cs_n = 1;
  logic        spi_mosi = 0;

  wire  [7:0]  out_data;
  wire         out_clk;
  wire         out_line_start;
  wire         out_valid;
  wire         irq;
  wire         spi_miso;

  simcoe_bf dut (
    .adc_a_data     (adc_a_data),
    .adc_clk        (adc_clk),
    .adc_a_fsync    (adc_a_fsync),
    .adc_b_data     (adc_b_data),
    .adc_b_fsync    (adc_b_fsync),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .out_data       (out_data),
    .out_clk        (out_clk),
    .out_line_start (out_line_start),
    .out_valid      (out_valid),
    .irq            (irq),
    .spi_sck        (spi_sck),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .ping_trig      (ping_trig)
  );

  // CLOCKS
  initial begin
    #(1.37);
    forever begin
      core_clk = 1;
      #(CORE_PERIOD / 2.0);
      core_clk = 0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    forever begin
      adc_clk = 1;
      #(ADC_PERIOD / 2.0);
      adc_clk = 0;
      #(ADC_PERIOD / 2.0);
    end
  end

  // ADC STREAM
  // Both buses carry a counting pattern with a frame sync every 32 edges,
  // changing 20 ns after the rising edge.
  int adc_cycle = 0;

  always @(posedge adc_clk) begin
    #(20.0);
    adc_cycle <= adc_cycle + 1;
    adc_a_fsync <= adc_cycle % 32 == 0;
    adc_b_fsync <= adc_cycle % 32 == 0;
    adc_a_data <= 12'(adc_cycle * 37);
    adc_b_data <= 12'(adc_cycle * 53 + 11);
  end

  // UNKNOWN OUTPUT CHECK
  // An output that is X from the start never makes an event, so the outputs
  // are also sampled on every core_clk edge.
  bit      checking = 0;
  int      unknowns = 0;
  string   first_unknown = "";
  int      out_clk_edges = 0;

  task automatic check_outputs(string when);
    string seen;
    seen = "";
    if (^out_data === 1'bx)
      seen = {seen, $sformatf(" out_data=%b", out_data)};
    if (^out_clk === 1'bx)
      seen = {seen, $sformatf(" out_clk=%b", out_clk)};
    if (^out_valid === 1'bx)
      seen = {seen, $sformatf(" out_valid=%b", out_valid)};
    if (^out_line_start === 1'bx)
      seen = {seen, $sformatf(" out_line_start=%b", out_line_start)};
    if (^irq === 1'bx)
      seen = {seen, $sformatf(" irq=%b", irq)};
    if (^spi_miso === 1'bx)
      seen = {seen, $sformatf(" spi_miso=%b", spi_miso)};
    if (seen != "") begin
      if (unknowns == 0)
        first_unknown = $sformatf("%.1f ns %s:%s", $realtime, when, seen);
      if (unknowns < 10)
        $display("%.1f ns fourstate: unknown output %s:%s", $realtime, when, seen);
      unknowns++;
    end
  endtask

  always @(posedge core_clk or negedge core_clk) begin
    if (checking)
      check_outputs("at a core_clk edge");
  end

  always @(out_data or out_clk or out_valid or out_line_start or irq or spi_miso) begin
    if (checking)
      check_outputs("on a change");
  end

  always @(posedge out_clk) begin
    out_clk_edges++;
  end

  // SPI HOST
  int    errors = 0;
  string first_error = "";

  function automatic void note(string message);
    $display("%.1f ns fourstate: %s", $realtime, message);
    if (errors == 0)
      first_error = message;
    errors++;
  endfunction

  // Mode 0, 56 bits: the chip samples MOSI on rising edges and drives MISO
  // just after them, so MISO is read just before the next rising edge.
  task automatic transfer(input bit write, input logic [9:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    logic [55:0] bits;
    bits = {write, 5'b0, address, 8'b0, data};
    read_data = 'x;
    spi_cs_n = 0;
    spi_mosi = bits[55];
    for (int i = 55; i >= 0; i--) begin
      #(SCK_HALF);
      if (i <= 31)
        read_data[i] = spi_miso;
      spi_sck = 1;
      #(10.0);
      if (i > 0)
        spi_mosi = bits[i - 1];
      #(SCK_HALF - 10.0);
      spi_sck = 0;
    end
    #(5.0);
    spi_cs_n = 1;
    spi_mosi = 0;
    #(CS_GAP);
  endtask

  task automatic spi_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1, address, data, unused);
  endtask

  task automatic expect_read(input logic [9:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    transfer(0, address, 32'h0, value);
    if (value !== expected)
      note($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // RUN
  realtime limit;

  initial begin
    $display("fourstate: core_clk %.3f ns, adc_clk %.1f ns, reset %.0f ns", CORE_PERIOD, ADC_PERIOD, RESET_MIN);

    // rst_n falls after 20 ns so that every asynchronous clear sees an edge.
    // Some output must be unknown before that, or the start state was not.
    #(15.0);
    if (^{out_data, out_clk, out_valid, out_line_start, irq, spi_miso} !== 1'bx)
      note("no output unknown before reset, so the start state was not unknown");
    #(5.0);
    rst_n = 0;
    #(RESET_MIN);
    rst_n = 1;
    checking = 1;
    check_outputs("at reset release");
    #(CS_AFTER_RESET);

    expect_read(ID, 32'h5BF0_0001, "ID");

    // Short window, closed by stop before the part is warm
    spi_write(IRQ_ENABLE, 32'h1);
    spi_write(PING_RANGES, 32'h1);
    spi_write(CONTROL, 32'h5);
    #(2000.0);
    if (out_clk_edges == 0)
      note("out_clk did not run with the window open");
    spi_write(CONTROL, 32'h6);

    limit = $realtime + 5000.0;
    while (irq !== 1'b1 && $realtime < limit)
      @(posedge core_clk);
    if (irq !== 1'b1)
      note("no irq for done after stop");
    expect_read(IRQ_STATUS, 32'h1, "IRQ_STATUS after stop");
    spi_write(IRQ_STATUS, 32'h1);
    #(1000.0);
    if (irq !== 1'b0)
      note("irq still high after clearing done");
    expect_read(ID, 32'h5BF0_0001, "ID after the window");

    checking = 0;
    $display("%.1f ns fourstate: %0d out_clk edges, %0d unknown samples, %0d errors", $realtime,
             out_clk_edges, unknowns, errors);
    if (unknowns > 0)
      $display("FOURSTATE FAIL unknown output, first at %s", first_unknown);
    else if (errors > 0)
      $display("FOURSTATE FAIL %s", first_error);
    else
      $display("FOURSTATE PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(100000.0);
    $display("FOURSTATE FAIL watchdog at %.0f ns", $realtime);
    $finish;
  end

endmodule
