timeunit 1ns;
timeprecision 1ps;

module scan_en_func_tb;

  // REGISTER MAP
  localparam logic [9:0] ID          = 10'h000;
  localparam logic [9:0] CONTROL     = 10'h001;
  localparam logic [9:0] PING_RANGES = 10'h002;
  localparam logic [9:0] IRQ_STATUS  = 10'h004;
  localparam logic [9:0] IRQ_ENABLE  = 10'h005;
  localparam logic [9:0] LINE_COUNT  = 10'h008;
  localparam logic [9:0] CHIRP_TAP   = 10'h010;
  localparam logic [9:0] COEF        = 10'h100;

  localparam logic [31:0] ID_VALUE = 32'h5BF0_0001;
  localparam logic [31:0] DONE = 32'h01;
  localparam logic [31:0] PING = 32'h5;            // keeps trig_enable set
  localparam logic [31:0] TAP_FIELDS = 32'h0FFF_0FFF;

  localparam real ADC_PERIOD = 130.2;
  localparam real CORE_PERIOD = 7.518;
  localparam real RESET_MIN = 261.0;               // two adc_clk periods
  localparam real CS_AFTER_RESET = 100.0;
  localparam real SPI_LAST_EDGE = 2775.0;          // spi_cs_n falling to the 56th rising edge
  localparam real GROUP_TIME = 128 * ADC_PERIOD;

  // PORTS
  logic core_clk = 0;
  logic adc_clk = 0;
  logic rst_n = 0;
  logic ping_trig = 0;
  logic test_mode = 0;
  logic scan_en = 1;

  wire [11:0] adc_a_data;
  wire        adc_a_fsync;
  wire [11:0] adc_b_data;
  wire        adc_b_fsync;
  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire [7:0]  out_data;
  wire        out_clk;
  wire        out_line_start;
  wire        out_valid;
  wire        irq;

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

  adc_source u_adc (
    .adc_clk (adc_clk),
    .a_data  (adc_a_data),
    .a_fsync (adc_a_fsync),
    .b_data  (adc_b_data),
    .b_fsync (adc_b_fsync)
  );

  spi_host u_spi (
    .sck  (spi_sck),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  out_monitor u_mon (
    .rst_n          (rst_n),
    .out_clk        (out_clk),
    .out_data       (out_data),
    .out_line_start (out_line_start),
    .out_valid      (out_valid)
  );

  // CLOCKS
  // The core clock starts 1.37 ns late so that its edges stay off the adc_clk edges.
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

  // RUN STATE
  string case_name = "steer_edges";
  string case_dir;
  int    errors = 0;
  int    registers = 0;
  int    register_errors = 0;
  real   watchdog_ns = 3.0e6;

  logic [31:0] coef [256];
  logic [31:0] taps [16];
  logic [31:0] params [16];
  int    skew;
  int    trigger_frame;
  int    trigger_source;
  int    ranges;
  int    expected_lines;
  realtime reset_rise = 0;

  function automatic void note(string message);
    $display("%.0f ns bench: %s", $realtime, message);
    errors++;
  endfunction

  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // CASE FILES
  function automatic bit load_case();
    case_dir = {"tests/cases/", case_name};
    foreach (params[i])
      params[i] = '0;
    if (!readable({case_dir, "/params.hex"}) || !readable({case_dir, "/coef.hex"})
        || !readable({case_dir, "/taps.hex"})) begin
      note($sformatf("case files missing in %s", case_dir));
      return 0;
    end
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/coef.hex"}, coef);
    $readmemh({case_dir, "/taps.hex"}, taps);
    skew = int'(signed'(params[1]));
    trigger_frame = int'(params[2]);
    ranges = int'(params[3]);
    expected_lines = int'(params[4]);
    trigger_source = int'(params[6]);
    if (params[7] != 1) begin
      note($sformatf("case %s has %0d windows, only one is driven here", case_name, params[7]));
      return 0;
    end
    if (!u_adc.load(case_dir)) begin
      note($sformatf("ADC files missing in %s", case_dir));
      return 0;
    end
    u_adc.set_length(int'(params[0]));
    u_adc.skew = skew;
    if (!u_mon.load({case_dir, "/expect.hex"}, expected_lines)) begin
      note($sformatf("expect.hex missing in %s", case_dir));
      return 0;
    end
    $display("case %s: %0d frames, skew %0d, trigger frame %0d, %0d lines", case_name,
             params[0], skew, trigger_frame, expected_lines);
    return 1;
  endfunction

  // REGISTER READ-BACK
  task automatic check_register(input logic [9:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input string name);
    logic [31:0] value;
    u_spi.read(address, value);
    registers++;
    if ((value & mask) !== (expected & mask)) begin
      register_errors++;
      note($sformatf("register %s (0x%03h) read 0x%08h, expected 0x%08h under mask 0x%08h",
                     name, address, value, expected, mask));
    end
  endtask

  task automatic wait_spi_allowed();
    realtime earliest;
    earliest = reset_rise + CS_AFTER_RESET;
    if ($realtime < earliest)
      #(earliest - $realtime);
  endtask

  // RESET AND STREAM
  // The shading is loaded before the stream starts, and the coefficient SRAM keeps it through
  // the second reset, after which bus A's first frame sync comes on the first adc_clk edge
  // allowed. With a negative skew bus B's first sync is sampled in reset.
  task automatic reset_for_stream();
    rst_n = 0;
    u_adc.stop();
    if (skew < 0) begin
      @(posedge adc_clk);
      u_adc.start();
      repeat (-skew - 2)
        @(posedge adc_clk);
      #(40.0);
      rst_n = 1;
      reset_rise = $realtime;
    end else begin
      #(RESET_MIN - 1.0);
      @(posedge adc_clk);
      #(40.0);
      rst_n = 1;
      reset_rise = $realtime;
      @(posedge adc_clk);
      @(posedge adc_clk);
      u_adc.start();
    end
  endtask

  // A pin trigger rises while bus A drives element 16 of the trigger frame, and an SPI
  // trigger has the 56th rising edge of its CONTROL write in that cycle.
  task automatic trigger();
    int target;
    target = trigger_frame * 32 + 16;
    if (u_adc.cycle > target - (trigger_source ? 22 : 0))
      note($sformatf("setup ran past the trigger in frame %0d (bus A cycle %0d)", trigger_frame, u_adc.cycle));
    if (trigger_source) begin
      wait (u_adc.cycle >= target - 22);
      #(22.0 * ADC_PERIOD - SPI_LAST_EDGE);
      u_spi.write(CONTROL, PING);
    end else begin
      wait (u_adc.cycle >= target);
      ping_trig = 1;
      #(4.0 * CORE_PERIOD);
      ping_trig = 0;
    end
  endtask

  // RUN
  task automatic run();
    int coef_words [6] = '{0, 31, 63, 64, 111, 159};   // shading and slope words
    realtime limit;

    // power-up and shading
    #(300.0);
    rst_n = 1;
    reset_rise = $realtime;
    wait_spi_allowed();
    check_register(ID, ID_VALUE, '1, "ID");
    for (int w = 0; w < 64; w++)
      u_spi.write(COEF + 10'(w), coef[w]);

    reset_for_stream();
    wait_spi_allowed();

    // setup writes
    u_spi.write(IRQ_ENABLE, DONE);
    u_spi.write(PING_RANGES, 32'(ranges));
    for (int w = 64; w < 160; w++)
      u_spi.write(COEF + 10'(w), coef[w]);
    for (int k = 0; k < 16; k++)
      u_spi.write(CHIRP_TAP + 10'(k), taps[k]);
    u_spi.write(COEF + 10'd160, 32'hA5C3_5A3C);
    u_spi.write(COEF + 10'd255, 32'h3C5A_C3A5);

    // read-back
    check_register(ID, ID_VALUE, '1, "ID");
    check_register(CONTROL, 32'h4, '1, "CONTROL");
    check_register(IRQ_ENABLE, DONE, '1, "IRQ_ENABLE");
    check_register(PING_RANGES, 32'(ranges), '1, "PING_RANGES");
    for (int k = 0; k < 16; k++)
      check_register(CHIRP_TAP + 10'(k), taps[k], TAP_FIELDS, $sformatf("CHIRP_TAP %0d", k));
    foreach (coef_words[i])
      check_register(COEF + 10'(coef_words[i]), coef[coef_words[i]], '1, $sformatf("COEF %0d", coef_words[i]));
    check_register(COEF + 10'd160, 32'hA5C3_5A3C, '1, "COEF 160");
    check_register(COEF + 10'd255, 32'h3C5A_C3A5, '1, "COEF 255");

    // window
    u_mon.compare = 1;
    trigger();
    limit = $realtime + (expected_lines + 3) * GROUP_TIME;
    while (u_mon.lines_done < expected_lines && $realtime < limit)
      #(100.0);
    if (u_mon.lines_done < expected_lines)
      note($sformatf("%0d of %0d lines seen", u_mon.lines_done, expected_lines));

    // Done raises irq once the last line has left, and no further line may start.
    limit = $realtime + 2.0 * GROUP_TIME;
    while (irq !== 1'b1 && $realtime < limit)
      #(100.0);
    if (irq !== 1'b1)
      note("no irq for done after the window");
    #(100.0 * CORE_PERIOD);
    if (u_mon.lines_started != expected_lines)
      note($sformatf("%0d lines started, %0d expected", u_mon.lines_started, expected_lines));
    check_register(IRQ_STATUS, DONE, '1, "IRQ_STATUS");
    check_register(LINE_COUNT, 32'(expected_lines), 32'hFFFF, "LINE_COUNT");
  endtask

  // WATCHDOG
  initial begin
    #(1.0);
    #(watchdog_ns);
    $display("SCAN_EN_FUNC watchdog at %.0f ns", $realtime);
    $finish;
  end

  // MAIN
  initial begin
    int value;
    if ($value$plusargs("scan_en=%d", value))
      scan_en = value[0];
    void'($value$plusargs("case=%s", case_name));
    $display("scan_en %b, test_mode %b, case %s", scan_en, test_mode, case_name);

    if (load_case())
      run();

    errors += u_spi.errors + u_mon.errors - u_mon.mismatches;
    $display("%.0f ns: %0d SPI transfers", $realtime, u_spi.transfers);
    $display("SCAN_EN_FUNC RESULT scan_en %0d registers %0d register_errors %0d lines %0d expected_lines %0d bytes %0d mismatches %0d errors %0d",
             scan_en, registers, register_errors, u_mon.lines_done, expected_lines,
             u_mon.bytes_total, u_mon.mismatches, errors);
    $finish;
  end

endmodule
