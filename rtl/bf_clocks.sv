// Clock root: test clock selection, root clock gates and reset synchronizers.
module bf_clocks #(
  parameter int N_LANES = 4
) (
  input  logic               core_clk_in,
  input  logic               adc_clk_in,
  input  logic               spi_sck_in,
  input  logic               rst_pad_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [N_LANES-1:0] lane_clk_en,
  input  logic               seq_clk_en,
  input  logic               mf_clk_en,
  input  logic               env_clk_en,
  output logic               core_clk,
  output logic [N_LANES-1:0] lane_clk,
  output logic               seq_clk,
  output logic               mf_clk,
  output logic               env_clk,
  output logic               adc_clk,
  output logic               spi_sck,
  output logic               core_rst_n,
  output logic               adc_rst_n
);

  assign core_clk = core_clk_in;

  // Shift enable is only read by the scan cells that the flow inserts.
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // TEST CLOCK SELECTION
  cell_clock_mux u_adc_mux (
    .clk0   (adc_clk_in),
    .clk1   (core_clk_in),
    .select (test_mode),
    .clk    (adc_clk)
  );

  cell_clock_mux u_spi_mux (
    .clk0   (spi_sck_in),
    .clk1   (core_clk_in),
    .select (test_mode),
    .clk    (spi_sck)
  );

  // ROOT GATES
  for (genvar k = 0; k < N_LANES; k++) begin : g_lane_gate
    cell_clock_gate u_gate (
      .clk         (core_clk_in),
      .enable      (lane_clk_en[k]),
      .test_enable (test_mode),
      .gated_clk   (lane_clk[k])
    );
  end

  cell_clock_gate u_seq_gate (
    .clk         (core_clk_in),
    .enable      (seq_clk_en),
    .test_enable (test_mode),
    .gated_clk   (seq_clk)
  );

  cell_clock_gate u_mf_gate (
    .clk         (core_clk_in),
    .enable      (mf_clk_en),
    .test_enable (test_mode),
    .gated_clk   (mf_clk)
  );

  cell_clock_gate u_env_gate (
    .clk         (core_clk_in),
    .enable      (env_clk_en),
    .test_enable (test_mode),
    .gated_clk   (env_clk)
  );

  // RESET SYNCHRONIZERS
  cell_reset_sync u_core_reset (
    .clk        (core_clk_in),
    .rst_n      (rst_pad_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  cell_reset_sync u_adc_reset (
    .clk        (adc_clk),
    .rst_n      (rst_pad_n),
    .test_mode  (test_mode),
    .rst_sync_n (adc_rst_n)
  );

endmodule
