// Simcoe-BF chip top: pad ring, clock root, capture, snapshot banks, lanes, filter and control.
module simcoe_bf #(
  parameter int N_LANES = 3
) (
  input  wire [11:0] adc_a_data,
  input  wire        adc_clk,
  input  wire        adc_a_fsync,
  input  wire [11:0] adc_b_data,
  input  wire        adc_b_fsync,
  input  wire        test_mode,
  input  wire        scan_en,
  output wire [7:0]  out_data,
  output wire        out_clk,
  output wire        out_line_start,
  output wire        out_valid,
  output wire        irq,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        ping_trig
);

  // WEST PADS
  logic [11:0] adc_a_data_in;
  logic        adc_clk_in;
  logic        adc_a_fsync_in;

  for (genvar k = 0; k < 12; k++) begin : g_pad_adc_a_data
    pad_in u_pad (.pad(adc_a_data[k]), .p2c (adc_a_data_in[k]));
  end
  pad_in u_pad_adc_clk (.pad(adc_clk), .p2c (adc_clk_in));
  pad_in u_pad_adc_a_fsync (.pad(adc_a_fsync), .p2c (adc_a_fsync_in));
  (* keep *) pad_supply #(.KIND("vdd")) u_pad_vdd_west ();
  (* keep *) pad_supply #(.KIND("vss")) u_pad_vss_west ();
  (* keep *) pad_supply #(.KIND("iovdd")) u_pad_iovdd_west ();
  (* keep *) pad_supply #(.KIND("iovss")) u_pad_iovss_west ();

  // SOUTH PADS
  logic [11:0] adc_b_data_in;
  logic        adc_b_fsync_in;
  logic        test_mode_in;
  logic        scan_en_in;

  for (genvar k = 0; k < 12; k++) begin : g_pad_adc_b_data
    pad_in u_pad (.pad(adc_b_data[k]), .p2c (adc_b_data_in[k]));
  end
  pad_in u_pad_adc_b_fsync (.pad(adc_b_fsync), .p2c (adc_b_fsync_in));
  pad_in u_pad_test_mode (.pad(test_mode), .p2c (test_mode_in));
  pad_in u_pad_scan_en (.pad(scan_en), .p2c (scan_en_in));

  // scan_en is read only in test mode, so a board may hold it at either
  // level in operation. Every SCE pin of the chip and the lanes takes this
  // gated net.
  logic scan_shift;

  cell_scan_enable u_scan_enable (
    .scan_en   (scan_en_in),
    .test_mode (test_mode_in),
    .shift     (scan_shift)
  );
  (* keep *) pad_supply #(.KIND("vdd")) u_pad_vdd_south ();
  (* keep *) pad_supply #(.KIND("vss")) u_pad_vss_south ();
  (* keep *) pad_supply #(.KIND("iovdd")) u_pad_iovdd_south ();
  (* keep *) pad_supply #(.KIND("iovss")) u_pad_iovss_south ();

  // EAST PADS
  logic [7:0] out_data_pin;
  logic       out_clk_pin;
  logic       out_line_start_pin;
  logic       out_valid_pin;
  logic       irq_pin;

  for (genvar k = 0; k < 8; k++) begin : g_pad_out_data
    pad_out u_pad (.pad(out_data[k]), .c2p (out_data_pin[k]));
  end
  pad_out u_pad_out_clk (.pad(out_clk), .c2p (out_clk_pin));
  pad_out u_pad_out_line_start (.pad(out_line_start), .c2p (out_line_start_pin));
  pad_out u_pad_out_valid (.pad(out_valid), .c2p (out_valid_pin));
  pad_out u_pad_irq (.pad(irq), .c2p (irq_pin));
  (* keep *) pad_supply #(.KIND("vdd")) u_pad_vdd_east ();
  (* keep *) pad_supply #(.KIND("vss")) u_pad_vss_east ();
  (* keep *) pad_supply #(.KIND("iovdd")) u_pad_iovdd_east ();
  (* keep *) pad_supply #(.KIND("iovss")) u_pad_iovss_east ();

  // NORTH PADS
  logic spi_sck_in;
  logic spi_cs_n_in;
  logic spi_mosi_in;
  logic spi_miso_pin;
  logic core_clk_in;
  logic rst_pad_n;
  logic ping_trig_in;

  pad_in u_pad_spi_sck (.pad(spi_sck), .p2c (spi_sck_in));
  pad_in u_pad_spi_cs_n (.pad(spi_cs_n), .p2c (spi_cs_n_in));
  pad_in u_pad_spi_mosi (.pad(spi_mosi), .p2c (spi_mosi_in));
  pad_out u_pad_spi_miso (.pad(spi_miso), .c2p (spi_miso_pin));
  pad_in u_pad_core_clk (.pad(core_clk), .p2c (core_clk_in));
  pad_in u_pad_rst_n (.pad(rst_n), .p2c (rst_pad_n));
  pad_in u_pad_ping_trig (.pad(ping_trig), .p2c (ping_trig_in));
  (* keep *) pad_supply #(.KIND("vdd")) u_pad_vdd_north ();
  (* keep *) pad_supply #(.KIND("vss")) u_pad_vss_north ();
  (* keep *) pad_supply #(.KIND("iovdd")) u_pad_iovdd_north ();
  (* keep *) pad_supply #(.KIND("iovss")) u_pad_iovss_north ();

  // CLOCKS AND RESETS
  logic               core_clk_root;
  logic [N_LANES-1:0] lane_clk;
  logic               seq_clk;
  logic               mf_clk;
  logic               env_clk;
  logic               adc_clk_root;
  logic               spi_sck_root;
  logic               core_rst_n;
  logic               adc_rst_n;
  logic [N_LANES-1:0] lane_clk_en;
  logic               seq_clk_en;
  logic               mf_clk_en;
  logic               env_clk_en;

  bf_clocks #(.N_LANES(N_LANES)) u_clocks (
    .core_clk_in (core_clk_in),
    .adc_clk_in  (adc_clk_in),
    .spi_sck_in  (spi_sck_in),
    .rst_pad_n   (rst_pad_n),
    .test_mode   (test_mode_in),
    .scan_en     (scan_shift),
    .lane_clk_en (lane_clk_en),
    .seq_clk_en  (seq_clk_en),
    .mf_clk_en   (mf_clk_en),
    .env_clk_en  (env_clk_en),
    .core_clk    (core_clk_root),
    .lane_clk    (lane_clk),
    .seq_clk     (seq_clk),
    .mf_clk      (mf_clk),
    .env_clk     (env_clk),
    .adc_clk     (adc_clk_root),
    .spi_sck     (spi_sck_root),
    .core_rst_n  (core_rst_n),
    .adc_rst_n   (adc_rst_n)
  );

  // CAPTURE
  logic        frame_started;
  logic [1:0]  frame_phase;
  logic [4:0]  frame_group;
  logic [4:0]  frame_element;
  logic        a_valid;
  logic [37:0] a_word;
  logic        b_valid;
  logic [37:0] b_word;
  logic [1:0]  fault_toggle;

  adc_front #(.PRIMARY(1'b1)) u_adc_a (
    .adc_clk          (adc_clk_root),
    .adc_rst_n        (adc_rst_n),
    .data             (adc_a_data_in),
    .fsync            (adc_a_fsync_in),
    .frame_started_in (1'b0),
    .frame_phase_in   (2'd0),
    .frame_group_in   (5'd0),
    .frame_element_in (5'd0),
    .frame_started    (frame_started),
    .frame_phase      (frame_phase),
    .frame_group      (frame_group),
    .frame_element    (frame_element),
    .sample_valid     (a_valid),
    .sample_word      (a_word),
    .fault_toggle     (fault_toggle[0])
  );

  // Bus B exports its own frame state too, which nothing reads.
  /* verilator lint_off UNUSEDSIGNAL */
  logic       b_frame_started;
  logic [1:0] b_frame_phase;
  logic [4:0] b_frame_group;
  logic [4:0] b_frame_element;
  /* verilator lint_on UNUSEDSIGNAL */

  adc_front #(.PRIMARY(1'b0)) u_adc_b (
    .adc_clk          (adc_clk_root),
    .adc_rst_n        (adc_rst_n),
    .data             (adc_b_data_in),
    .fsync            (adc_b_fsync_in),
    .frame_started_in (frame_started),
    .frame_phase_in   (frame_phase),
    .frame_group_in   (frame_group),
    .frame_element_in (frame_element),
    .frame_started    (b_frame_started),
    .frame_phase      (b_frame_phase),
    .frame_group      (b_frame_group),
    .frame_element    (b_frame_element),
    .sample_valid     (b_valid),
    .sample_word      (b_word),
    .fault_toggle     (fault_toggle[1])
  );

  // SHADING AND BANK WRITES
  logic [1:0]  overflow_toggle;
  logic        shade_coef_req;
  logic [7:0]  shade_coef_addr;
  logic        shade_coef_ack;
  logic [31:0] coef_rdata;
  logic [7:0]  bank_busy;
  logic [7:0]  bank_wr_en;
  logic [7:0]  bank_wr_addr;
  logic [31:0] bank_wr_data;
  logic        sample_done;
  logic [4:0]  sample_index;

  snap_write u_snap_write (
    .adc_clk         (adc_clk_root),
    .adc_rst_n       (adc_rst_n),
    .core_clk        (core_clk_root),
    .core_rst_n      (core_rst_n),
    .a_valid         (a_valid),
    .a_word          (a_word),
    .b_valid         (b_valid),
    .b_word          (b_word),
    .overflow_toggle (overflow_toggle),
    .coef_req        (shade_coef_req),
    .coef_addr       (shade_coef_addr),
    .coef_ack        (shade_coef_ack),
    .coef_rdata      (coef_rdata),
    .bank_busy       (bank_busy),
    .bank_wr_en      (bank_wr_en),
    .bank_wr_addr    (bank_wr_addr),
    .bank_wr_data    (bank_wr_data),
    .sample_done     (sample_done),
    .sample_index    (sample_index)
  );

  // SNAPSHOT BANKS
  logic [7:0]       bank_rd_en;
  logic [7:0][7:0]  bank_rd_addr;
  logic [7:0][31:0] bank_data;

  for (genvar j = 0; j < 8; j++) begin : g_bank
    snap_bank u_bank (
      .core_clk   (core_clk_root),
      .seq_clk    (seq_clk),
      .core_rst_n (core_rst_n),
      .rd_en      (bank_rd_en[j]),
      .rd_addr    (bank_rd_addr[j]),
      .wr_en      (bank_wr_en[j]),
      .wr_addr    (bank_wr_addr),
      .wr_data    (bank_wr_data),
      .rd_data    (bank_data[j])
    );
  end

  // LANE SEQUENCER AND CROSSBAR
  logic                    range_start;
  logic [4:0]              range_sample;
  logic [3:0]              range_count;
  logic                    seq_busy;
  logic                    slope_coef_req;
  logic [7:0]              slope_coef_addr;
  logic                    slope_coef_ack;
  logic [N_LANES-1:0]      beam_start;
  logic [15:0]             beam_slope;
  logic [4:0]              beam_sample;
  logic [7:0][2:0]         bank_lane;
  logic [N_LANES-1:0][2:0] lane_bank;
  logic                    mf_slot;
  logic [2:0]              mf_lane;
  logic [6:0]              mf_beam;
  logic                    mf_first;
  logic                    mf_last;
  logic [3:0]              mf_count;
  logic [4:0]              mf_sample;

  lane_seq #(.N_LANES(N_LANES)) u_lane_seq (
    .seq_clk      (seq_clk),
    .core_rst_n   (core_rst_n),
    .range_start  (range_start),
    .range_sample (range_sample),
    .range_count  (range_count),
    .seq_busy     (seq_busy),
    .coef_req     (slope_coef_req),
    .coef_addr    (slope_coef_addr),
    .coef_ack     (slope_coef_ack),
    .coef_rdata   (coef_rdata),
    .beam_start   (beam_start),
    .beam_slope   (beam_slope),
    .beam_sample  (beam_sample),
    .bank_busy    (bank_busy),
    .bank_lane    (bank_lane),
    .lane_bank    (lane_bank),
    .mf_slot      (mf_slot),
    .mf_lane      (mf_lane),
    .mf_beam      (mf_beam),
    .mf_first     (mf_first),
    .mf_last      (mf_last),
    .mf_count     (mf_count),
    .mf_sample    (mf_sample)
  );

  logic [N_LANES-1:0][7:0]  lane_addr;
  logic [N_LANES-1:0][31:0] lane_operand;

  bank_xbar #(.N_LANES(N_LANES)) u_xbar (
    .lane_addr    (lane_addr),
    .bank_busy    (bank_busy),
    .bank_lane    (bank_lane),
    .lane_bank    (lane_bank),
    .bank_data    (bank_data),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_addr (bank_rd_addr),
    .lane_operand (lane_operand)
  );

  // BEAM LANES
  // Scan chains are stitched by the flow, which also reconnects scan_in,
  // scan_out and scan_tail.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [N_LANES-1:0]      issue_valid;      // lane 0 only, for the counters
  logic [N_LANES-1:0]      acc_valid;
  logic [N_LANES-1:0]      lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [N_LANES*16-1:0]   lane_re;
  logic [N_LANES*16-1:0]   lane_im;

  if (N_LANES > 0) begin : g_lane_0
    bf_lane u_lane_0 (
      .core_clk    (lane_clk[0]),
      .rst_n       (core_rst_n),
      .test_mode   (test_mode_in),
      .scan_en     (scan_shift),
      .scan_in     (1'b0),
      .scan_out    (lane_scan_out[0]),
      .beam_start  (beam_start[0]),
      .beam_slope  (beam_slope),
      .beam_sample (beam_sample),
      .addr_issue  (lane_addr[0]),
      .issue_valid (issue_valid[0]),
      .operand     (lane_operand[0]),
      .acc_valid   (acc_valid[0]),
      .result_re   (lane_re[0*16 +: 16]),
      .result_im   (lane_im[0*16 +: 16])
    );
  end

  if (N_LANES > 1) begin : g_lane_1
    bf_lane u_lane_1 (
      .core_clk    (lane_clk[1]),
      .rst_n       (core_rst_n),
      .test_mode   (test_mode_in),
      .scan_en     (scan_shift),
      .scan_in     (1'b0),
      .scan_out    (lane_scan_out[1]),
      .beam_start  (beam_start[1]),
      .beam_slope  (beam_slope),
      .beam_sample (beam_sample),
      .addr_issue  (lane_addr[1]),
      .issue_valid (issue_valid[1]),
      .operand     (lane_operand[1]),
      .acc_valid   (acc_valid[1]),
      .result_re   (lane_re[1*16 +: 16]),
      .result_im   (lane_im[1*16 +: 16])
    );
  end

  if (N_LANES > 2) begin : g_lane_2
    bf_lane u_lane_2 (
      .core_clk    (lane_clk[2]),
      .rst_n       (core_rst_n),
      .test_mode   (test_mode_in),
      .scan_en     (scan_shift),
      .scan_in     (1'b0),
      .scan_out    (lane_scan_out[2]),
      .beam_start  (beam_start[2]),
      .beam_slope  (beam_slope),
      .beam_sample (beam_sample),
      .addr_issue  (lane_addr[2]),
      .issue_valid (issue_valid[2]),
      .operand     (lane_operand[2]),
      .acc_valid   (acc_valid[2]),
      .result_re   (lane_re[2*16 +: 16]),
      .result_im   (lane_im[2*16 +: 16])
    );
  end

  if (N_LANES > 3) begin : g_lane_3
    bf_lane u_lane_3 (
      .core_clk    (lane_clk[3]),
      .rst_n       (core_rst_n),
      .test_mode   (test_mode_in),
      .scan_en     (scan_shift),
      .scan_in     (1'b0),
      .scan_out    (lane_scan_out[3]),
      .beam_start  (beam_start[3]),
      .beam_slope  (beam_slope),
      .beam_sample (beam_sample),
      .addr_issue  (lane_addr[3]),
      .issue_valid (issue_valid[3]),
      .operand     (lane_operand[3]),
      .acc_valid   (acc_valid[3]),
      .result_re   (lane_re[3*16 +: 16]),
      .result_im   (lane_im[3*16 +: 16])
    );
  end

  if (N_LANES > 4) begin : g_lane_4
    bf_lane u_lane_4 (
      .core_clk    (lane_clk[4]),
      .rst_n       (core_rst_n),
      .test_mode   (test_mode_in),
      .scan_en     (scan_shift),
      .scan_in     (1'b0),
      .scan_out    (lane_scan_out[4]),
      .beam_start  (beam_start[4]),
      .beam_slope  (beam_slope),
      .beam_sample (beam_sample),
      .addr_issue  (lane_addr[4]),
      .issue_valid (issue_valid[4]),
      .operand     (lane_operand[4]),
      .acc_valid   (acc_valid[4]),
      .result_re   (lane_re[4*16 +: 16]),
      .result_im   (lane_im[4*16 +: 16])
    );
  end

  // MATCHED FILTER
  logic [3:0]  tap_index;
  logic [23:0] tap_value;
  logic        y_valid;
  logic [33:0] y_re;
  logic [33:0] y_im;
  logic        y_first;
  logic        y_last;
  logic        mf_busy;

  mf_core #(.N_LANES(N_LANES)) u_mf (
    .mf_clk     (mf_clk),
    .core_rst_n (core_rst_n),
    .lane_re    (lane_re),
    .lane_im    (lane_im),
    .mf_slot    (mf_slot),
    .mf_lane    (mf_lane),
    .mf_beam    (mf_beam),
    .mf_first   (mf_first),
    .mf_last    (mf_last),
    .mf_count   (mf_count),
    .mf_sample  (mf_sample),
    .tap_index  (tap_index),
    .tap_value  (tap_value),
    .y_valid    (y_valid),
    .y_re       (y_re),
    .y_im       (y_im),
    .y_first    (y_first),
    .y_last     (y_last),
    .mf_busy    (mf_busy)
  );

  // ENVELOPE AND OUTPUT
  logic [7:0] env_data;
  logic       env_busy;
  logic       env_run;
  logic       line_written;
  logic       line_sent;
  logic [3:0] scan_tail;

  env_out u_env (
    .env_clk          (env_clk),
    .core_rst_n       (core_rst_n),
    .run              (env_run),
    .y_valid          (y_valid),
    .y_re             (y_re),
    .y_im             (y_im),
    .y_first          (y_first),
    .y_last           (y_last),
    .out_clk_o        (out_clk_pin),
    .out_data_o       (env_data),
    .out_line_start_o (out_line_start_pin),
    .out_valid_o      (out_valid_pin),
    .env_busy         (env_busy),
    .line_written     (line_written),
    .line_sent        (line_sent)
  );

  assign scan_tail = 4'd0;
  assign out_data_pin[7:4] = env_data[7:4];
  assign out_data_pin[3:0] = test_mode_in ? scan_tail : env_data[3:0];

  // CONTROL
  ctrl #(.N_LANES(N_LANES)) u_ctrl (
    .core_clk        (core_clk_root),
    .core_rst_n      (core_rst_n),
    .spi_sck         (spi_sck_root),
    .rst_pad_n       (rst_pad_n),
    .test_mode       (test_mode_in),
    .spi_cs_n        (spi_cs_n_in),
    .spi_mosi        (spi_mosi_in),
    .spi_miso        (spi_miso_pin),
    .ping_trig       (ping_trig_in),
    .irq             (irq_pin),
    .lane_clk_en     (lane_clk_en),
    .seq_clk_en      (seq_clk_en),
    .mf_clk_en       (mf_clk_en),
    .env_clk_en      (env_clk_en),
    .env_run         (env_run),
    .sample_done     (sample_done),
    .sample_index    (sample_index),
    .range_start     (range_start),
    .range_sample    (range_sample),
    .range_count     (range_count),
    .seq_busy        (seq_busy),
    .mf_busy         (mf_busy),
    .env_busy        (env_busy),
    .line_written    (line_written),
    .line_sent       (line_sent),
    .lane0_issue     (issue_valid[0]),
    .lane0_acc       (acc_valid[0]),
    .fault_toggle    (fault_toggle),
    .overflow_toggle (overflow_toggle),
    .shade_coef_req  (shade_coef_req),
    .shade_coef_addr (shade_coef_addr),
    .shade_coef_ack  (shade_coef_ack),
    .slope_coef_req  (slope_coef_req),
    .slope_coef_addr (slope_coef_addr),
    .slope_coef_ack  (slope_coef_ack),
    .coef_rdata      (coef_rdata),
    .tap_index       (tap_index),
    .tap_value       (tap_value)
  );

endmodule
