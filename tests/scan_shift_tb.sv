`timescale 1ns/10ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int LONGEST = 2;      // longest expected chain in flops

  localparam real PERIOD = 40.0;
  localparam int LATENCY_LIMIT = 2 * LONGEST;
  localparam int CYCLES = LATENCY_LIMIT + LONGEST + 64;

  // PORTS
  logic              core_clk = 0;
  logic              rst_n = 1;
  logic              test_mode = 1;
  logic              scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef LANE_ONLY
  bf_lane dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0]),
    .scan_out    (scan_out[0]),
    .beam_start  (1'b0),
    .beam_sample (5'd0),
    .beam_slope  (16'd0),
    .operand     (32'd0),
    .issue_valid (),
    .addr_issue  (),
    .acc_valid   (),
    .result_re   (),
    .result_im   ()
  );
`else
  wire [7:0] out_data;

  simcoe_bf dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .adc_b_data     ({{(12 - CHAINS){1'b0}}, scan_in}),
    .out_data       (out_data),
    .adc_clk        (1'b0),
    .adc_a_data     (12'd0),
    .adc_a_fsync    (1'b0),
    .adc_b_fsync    (1'b0),
    .spi_sck        (1'b0),
    .spi_cs_n       (1'b1),
    .spi_mosi       (1'b0),
    .spi_miso       (),
    .ping_trig      (1'b0),
    .out_clk        (),
    .out_line_start (),
    .out_valid      (),
    .irq            ()
  );

  assign scan_out = out_data[CHAINS-1:0];
`endif

  // PATTERN
  // Each chain takes a 32-bit maximal-length sequence from a seed of its own,
  // so that only the true latency can match and data crossing over from
  // another chain fails.
  logic        shifted_in [CHAINS][CYCLES];
  logic        shifted_out [CHAINS][CYCLES];
  logic [31:0] lfsr [CHAINS];

  // SHIFT
  // Inputs change with the clock low and outputs are sampled 1 ns before the
  // rising edge, so an output equals the input of as many cycles ago as the
  // chain has flops.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_in[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      #(PERIOD / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
      end
      #(1.0);
      core_clk = 1;
      #(PERIOD / 2.0);
      core_clk = 0;
    end

    report();
    $finish;
  end

  // LATENCY SEARCH
  // Outputs up to the chain length still carry the power-on state, so only
  // later ones are compared.
  task automatic report();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int best_latency = 0;
      int best_errors = CYCLES + 1;
      int ones = 0;
      int power_on_ones = 0;

      for (int latency = 1; latency <= LATENCY_LIMIT; latency++) begin
        int errors = 0;
        for (int cycle = latency; cycle < CYCLES && errors < best_errors; cycle++) begin
          if (shifted_out[chain][cycle] !== shifted_in[chain][cycle - latency]) begin
            errors++;
          end
        end
        if (errors < best_errors) begin
          best_errors = errors;
          best_latency = latency;
        end
      end

      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (shifted_out[chain][cycle] === 1'b1 && cycle < best_latency) begin
          power_on_ones++;
        end else if (shifted_out[chain][cycle] === 1'b1) begin
          ones++;
        end
      end
      $display("SCAN CHAIN %0d LATENCY %0d ERRORS %0d COMPARED %0d ONES %0d POWER_ON_ONES %0d",
               chain, best_latency, best_errors, CYCLES - best_latency, ones, power_on_ones);
    end
    $display("SCAN DONE %0d CYCLES", CYCLES);
  endtask

endmodule
