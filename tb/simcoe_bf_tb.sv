timeunit 1ns;
timeprecision 1ps;

module simcoe_bf_tb;

  // REGISTER MAP
  localparam logic [9:0] ID           = 10'h000;
  localparam logic [9:0] CONTROL      = 10'h001;
  localparam logic [9:0] PING_RANGES  = 10'h002;
  localparam logic [9:0] STATUS       = 10'h003;
  localparam logic [9:0] IRQ_STATUS   = 10'h004;
  localparam logic [9:0] IRQ_ENABLE   = 10'h005;
  localparam logic [9:0] PERF_RANGE   = 10'h006;
  localparam logic [9:0] PERF_LATENCY = 10'h007;
  localparam logic [9:0] LINE_COUNT   = 10'h008;
  localparam logic [9:0] CHIRP_TAP    = 10'h010;
  localparam logic [9:0] COEF         = 10'h100;

  localparam logic [31:0] ID_VALUE = 32'h5BF0_0001;

  localparam logic [31:0] DONE         = 32'h01;  // IRQ_STATUS and IRQ_ENABLE bits
  localparam logic [31:0] OVERRUN      = 32'h02;
  localparam logic [31:0] FAULT_A      = 32'h04;
  localparam logic [31:0] FAULT_B      = 32'h08;
  localparam logic [31:0] OVERFLOWS    = 32'h30;
  localparam logic [31:0] TRIG_IGNORED = 32'h40;
  localparam logic [31:0] ALL_EVENTS   = 32'h7F;

  localparam logic [31:0] PING = 32'h5;             // CONTROL writes keep trig_enable set
  localparam logic [31:0] STOP = 32'h6;

  localparam int S_WINDOW = 0;
  localparam int S_LINE   = 1;
  localparam int S_WARM   = 2;
  localparam int S_IDLE   = 3;

  localparam real ADC_PERIOD = 130.2;
  localparam real RESET_MIN = 261.0;               // two adc_clk periods
  localparam real CS_AFTER_RESET = 100.0;
  localparam real SPI_LAST_EDGE = 2775.0;          // spi_cs_n falling to the 56th rising edge
  localparam real GROUP_TIME = 128 * ADC_PERIOD;   // one complex sample, 16.67 us

  // PORTS
  real  core_period = 7.518;
  real  adc_period = ADC_PERIOD;
  bit   core_clock_held = 0;                     // core_clk stays low while set
  logic core_clk = 0;
  logic adc_clk = 0;
  logic rst_n = 0;
  logic ping_trig = 0;
  logic test_mode = 0;
  logic scan_en = 0;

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
  // The core clock starts 1.37 ns late so that its edges do not fall on the
  // adc_clk edges at the start of a run.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    u_mon.core_period = core_period;
    #(1.37);
    forever begin
      if (core_clock_held)
        wait (!core_clock_held);
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
    end
  end

  initial begin
    forever begin
      adc_clk = 1;
      #(adc_period / 2.0);
      adc_clk = 0;
      #(adc_period / 2.0);
    end
  end

  // RUN STATE
  string test_name = "workload";
  string case_name = "workload";
  string case_dir;
  int    seed = 1;
  int    errors = 0;
  string first_error = "";
  real   watchdog_ns = 3.0e6;

  logic [31:0] coef [256];
  logic [31:0] taps [16];
  logic [31:0] params [16];
  int    frames;
  int    skew;
  int    trigger_frame;
  int    ranges;
  int    expected_lines;
  int    first_group;
  int    trigger_source;
  int    windows;
  int    second_frame;
  int    second_ranges;
  int    load_frame;

  realtime reset_rise = 0;
  realtime irq_rise = 0;
  int    lines_at_irq = -1;

  function automatic void note(string message);
    $display("%.0f ns bench: %s", $realtime, message);
    if (errors == 0)
      first_error = message;
    errors++;
  endfunction

  // irq rises only for done in the case runs, so the line count at its
  // rising edge tells whether done came after the last line
  always @(posedge irq) begin
    irq_rise = $realtime;
    lines_at_irq = u_mon.lines_done;
  end

  // FILTER SRAM ENABLES
  // The history SRAM model counts enabled clock edges at its pins. A line
  // must give 96 x 9 of them (eight reads and one write a beam), and every
  // enable must be low once the filter is idle. The count restarts when a
  // reset is released, because a reset ends the line in the filter.
  localparam int FILTER_ENABLES_PER_LINE = 96 * 9;

  int filter_lines = 0;
  int filter_enables_base = 0;
  int filter_lines_base = 0;

  always @(posedge out_clk) begin
    if (rst_n && out_valid && out_line_start)
      filter_lines++;
  end

  always @(posedge rst_n) begin
    filter_enables_base = filter_sram::enables;
    filter_lines_base = filter_lines;
    filter_sram::overlaps = 0;
  end

  task automatic check_filter_enables(string when);
    int enables;
    int lines;
    enables = filter_sram::enables - filter_enables_base;
    lines = filter_lines - filter_lines_base;
    if (filter_sram::level.num() != 3)
      note($sformatf("%0d filter SRAM models seen %s, expected 3", filter_sram::level.num(), when));
    foreach (filter_sram::level[name])
      if (filter_sram::level[name] !== 1'b0)
        note($sformatf("filter SRAM enable %b with the filter idle %s (%s)", filter_sram::level[name], when, name));
    if (enables != FILTER_ENABLES_PER_LINE * lines)
      note($sformatf("filter SRAMs enabled on %0d edges for %0d lines %s, expected %0d",
                     enables, lines, when, FILTER_ENABLES_PER_LINE * lines));
    if (filter_sram::overlaps > 0)
      note($sformatf("%0d edges with two filter SRAMs enabled %s", filter_sram::overlaps, when));
    filter_enables_base = filter_sram::enables;
    filter_lines_base = filter_lines;
    filter_sram::overlaps = 0;
  endtask

  // CASE FILES
  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit load_case(string name);
    case_dir = {"tests/cases/", name};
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
    frames = int'(params[0]);
    skew = int'(signed'(params[1]));
    trigger_frame = int'(params[2]);
    ranges = int'(params[3]);
    expected_lines = int'(params[4]);
    first_group = int'(params[5]);
    trigger_source = int'(params[6]);
    windows = int'(params[7]);
    second_frame = int'(params[8]);
    second_ranges = int'(params[9]);
    load_frame = int'(params[11]);
    if (!u_adc.load(case_dir)) begin
      note($sformatf("ADC files missing in %s", case_dir));
      return 0;
    end
    u_adc.set_length(frames);
    u_adc.skew = skew;
    if (!u_mon.load({case_dir, "/expect.hex"}, expected_lines)) begin
      note($sformatf("expect.hex missing in %s", case_dir));
      return 0;
    end
    $display("case %s: %0d frames, skew %0d, trigger frame %0d (%s), %0d ranges, %0d lines from group %0d",
             name, frames, skew, trigger_frame, trigger_source ? "SPI" : "pin", ranges,
             expected_lines, first_group);
    if (windows > 1)
      $display("case %s: second window at frame %0d with %0d ranges", name, second_frame, second_ranges);
    return 1;
  endfunction

  // RESET
  // After a release the ADC stream restarts so that its first word is
  // sampled on the first adc_clk edge after the adc domain leaves reset.
  task automatic release_reset(bit restart_adc);
    rst_n = 1;
    reset_rise = $realtime;
    if (restart_adc) begin
      fork
        begin
          @(posedge adc_clk);
          @(posedge adc_clk);
          u_adc.start();
        end
      join_none
    end
  endtask

  task automatic assert_reset();
    rst_n = 0;
    u_adc.stop();
    #(1.0);
    check_outputs_low("with rst_n low");
  endtask

  task automatic check_outputs_low(string when);
    logic [7:0] data_mask;
    // out_data[3:0] carry the scan chains while test_mode is high
    data_mask = test_mode ? 8'hF0 : 8'hFF;
    if (out_valid !== 1'b0 || out_line_start !== 1'b0 || (out_data & data_mask) !== 8'd0
        || out_clk !== 1'b0 || irq !== 1'b0)
      note($sformatf("outputs not low %s: out_clk %b out_valid %b out_line_start %b out_data 0x%02h irq %b",
                     when, out_clk, out_valid, out_line_start, out_data, irq));
  endtask

  task automatic wait_spi_allowed();
    realtime earliest;
    earliest = reset_rise + CS_AFTER_RESET;
    if ($realtime < earliest)
      #(earliest - $realtime);
  endtask

  // Raise ping_trig at the first time allowed after rst_n rises, four core
  // periods, so that the synchronizer has seen the pin low after reset.
  task automatic ping_first_cycle();
    realtime earliest;
    earliest = reset_rise + 4.0 * core_period;
    if ($realtime < earliest)
      #(earliest - $realtime);
    pulse_ping();
  endtask

  task automatic pulse_ping();
    ping_trig = 1;
    #(4.0 * core_period);
    ping_trig = 0;
    #(4.0 * core_period);
  endtask

  task automatic check_reset_values(bit window_open);
    u_spi.expect_read(ID, ID_VALUE, '1, "ID");
    u_spi.expect_read(CONTROL, 32'h4, '1, "CONTROL");
    u_spi.expect_read(PING_RANGES, 32'h40, '1, "PING_RANGES");
    u_spi.expect_read(STATUS, {31'b0, window_open}, 32'h7, "STATUS");
    u_spi.expect_read(IRQ_STATUS, 32'h0, '1, "IRQ_STATUS");
    u_spi.expect_read(PERF_RANGE, 32'h0, '1, "PERF_RANGE");
    u_spi.expect_read(PERF_LATENCY, 32'h0, '1, "PERF_LATENCY");
    u_spi.expect_read(LINE_COUNT, 32'h0, '1, "LINE_COUNT");
    u_spi.expect_read(CHIRP_TAP + 10'd5, 32'h0, '1, "CHIRP_TAP 5");
  endtask

  // SETUP
  // The case's samples are shaded from frame 0, so the shading weights are
  // written before the stream starts. The coefficient SRAM keeps them through
  // the second reset, after which bus A's first frame sync comes on the first
  // adc_clk edge allowed.
  task automatic power_up();
    #(300.0);
    rst_n = 1;
    reset_rise = $realtime;
  endtask

  task automatic load_shading();
    for (int w = 0; w < 64; w++)
      u_spi.write(COEF + 10'(w), coef[w]);
  endtask

  task automatic load_slopes();
    for (int w = 64; w < 160; w++)
      u_spi.write(COEF + 10'(w), coef[w]);
  endtask

  task automatic load_taps();
    for (int k = 0; k < 16; k++)
      u_spi.write(CHIRP_TAP + 10'(k), taps[k]);
  endtask

  task automatic check_loaded();
    u_spi.expect_read(COEF + 10'd3, coef[3], '1, "COEF 3");
    u_spi.expect_read(COEF + 10'd64, coef[64], '1, "COEF 64");
    u_spi.expect_read(COEF + 10'd159, coef[159], '1, "COEF 159");
    u_spi.expect_read(CHIRP_TAP + 10'd15, taps[15], 32'h0FFF_0FFF, "CHIRP_TAP 15");
  endtask

  task automatic check_all_taps();
    for (int k = 0; k < 16; k++)
      u_spi.expect_read(CHIRP_TAP + 10'(k), taps[k], 32'h0FFF_0FFF, $sformatf("CHIRP_TAP %0d", k));
  endtask

  // With a negative skew bus B's first sync is sampled in reset and bus A's
  // on the first edge after it, so the reset is released between the two.
  task automatic reset_for_stream();
    assert_reset();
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
      release_reset(1);
    end
  endtask

  task automatic prepare_case(int ping_ranges, logic [31:0] irq_enable, bit with_slopes, bit with_taps);
    u_adc.random_data = 0;
    power_up();
    wait_spi_allowed();
    u_spi.expect_read(ID, ID_VALUE, '1, "ID");
    load_shading();
    reset_for_stream();
    wait_spi_allowed();
    u_spi.write(IRQ_ENABLE, irq_enable);
    u_spi.write(PING_RANGES, 32'(ping_ranges));
    if (with_slopes)
      load_slopes();
    if (with_taps) begin
      load_taps();
      check_loaded();
    end
    u_spi.expect_read(IRQ_ENABLE, irq_enable, '1, "IRQ_ENABLE");
    u_spi.expect_read(PING_RANGES, 32'(ping_ranges), '1, "PING_RANGES");
  endtask

  // TRIGGERS
  // A trigger is placed while bus A drives element 16 of its frame. By SPI,
  // the 56th rising edge of the CONTROL write lands there.
  task automatic trigger_at(int frame, int source);
    int target;
    target = frame * 32 + 16;
    if (u_adc.cycle > target - (source ? 22 : 0))
      note($sformatf("trigger for frame %0d is late (bus A cycle %0d)", frame, u_adc.cycle));
    if (source) begin
      wait (u_adc.cycle >= target - 22);
      #(22.0 * adc_period - SPI_LAST_EDGE);
      u_spi.write(CONTROL, PING);
    end else begin
      wait (u_adc.cycle >= target);
      pulse_ping();
    end
  endtask

  // WAITS
  task automatic wait_lines(int count, real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (u_mon.lines_done < count && $realtime < limit)
      #(100.0);
    if (u_mon.lines_done < count)
      note($sformatf("%0d of %0d lines seen after %.0f ns", u_mon.lines_done, count, timeout_ns));
  endtask

  task automatic wait_irq(real timeout_ns, string what);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (irq !== 1'b1 && $realtime < limit)
      @(posedge core_clk);
    if (irq !== 1'b1)
      note($sformatf("no irq for %s within %.0f ns", what, timeout_ns));
  endtask

  // Out_clk low and still, nothing on the bus, for the whole stretch.
  task automatic expect_quiet(real length_ns, string when);
    int edges;
    int started;
    realtime limit;
    edges = u_mon.clock_edges;
    started = u_mon.lines_started;
    limit = $realtime + length_ns;
    while ($realtime < limit) begin
      #(core_period);
      if (out_clk !== 1'b0 || out_valid !== 1'b0) begin
        note($sformatf("out_clk %b out_valid %b %s", out_clk, out_valid, when));
        break;
      end
    end
    if (u_mon.clock_edges != edges)
      note($sformatf("out_clk ran %0d cycles %s", u_mon.clock_edges - edges, when));
    if (u_mon.lines_started != started)
      note($sformatf("%0d extra lines %s", u_mon.lines_started - started, when));
  endtask

  task automatic read_status(output logic [31:0] value);
    u_spi.read(STATUS, value);
  endtask

  // Window closed, no line, root gates closed, part warm.
  task automatic check_closed(string when);
    logic [31:0] status;
    read_status(status);
    if (status[S_WINDOW] || status[S_LINE] || !status[S_IDLE] || !status[S_WARM])
      note($sformatf("STATUS 0x%08h %s, expected window 0, line 0, warm 1, idle 1", status, when));
    if (status[6:4] < 3 || status[6:4] > 5)
      note($sformatf("STATUS reports %0d lanes", status[6:4]));
  endtask

  // After the last line: done raised irq after that line, and then the bus
  // goes quiet with out_clk stopped low.
  task automatic finish_window(int lines, string when);
    wait_irq(4.0 * GROUP_TIME, {"done ", when});
    if (irq === 1'b1 && lines_at_irq != lines)
      note($sformatf("irq rose after %0d of %0d lines %s", lines_at_irq, lines, when));
    #(8.0 * 4.0 * core_period);
    expect_quiet(GROUP_TIME * 1.2, {"after ", when});
    check_closed(when);
    check_filter_enables(when);
    u_spi.expect_read(IRQ_STATUS, DONE, '1, {"IRQ_STATUS ", when});
    u_spi.write(IRQ_STATUS, DONE);
    #(50.0);
    if (irq !== 1'b0)
      note($sformatf("irq still high after clearing done %s", when));
  endtask

  // Gate closing. The root gates close five core cycles after irq rises for
  // done. The STATUS read starts during the last line and holds its last
  // address edge until 1.5 core periods after that rise, so the register is
  // taken while the gates must still be open.
  task automatic check_gate_delay(int lines);
    logic [31:0] value;
    realtime limit;
    limit = $realtime + (lines + 3) * GROUP_TIME;
    while (u_mon.lines_started < lines && $realtime < limit)
      #(100.0);
    if (u_mon.lines_started < lines || irq === 1'b1) begin
      note($sformatf("no STATUS read before done: %0d of %0d lines started, irq %b",
                     u_mon.lines_started, lines, irq));
      return;
    end

    u_spi.hold_edge = 16;
    u_spi.hold_release = 0;
    fork
      u_spi.read(STATUS, value);
      begin
        fork
          wait (irq === 1'b1);
          #(4.0 * GROUP_TIME);
        join_any
        disable fork;
        if (irq === 1'b1)
          #(1.5 * core_period);
        u_spi.hold_release = 1;
      end
    join
    if (value[S_IDLE] || !value[S_WARM])
      note($sformatf("STATUS 0x%08h read 1.5 core periods after irq for done, expected warm 1, idle 0",
                     value));
  endtask

  // The workload run is left at its length for the power figures.
  task automatic collect_lines(int lines);
    if (test_name != "workload")
      check_gate_delay(lines);
    wait_lines(lines, (lines + 3) * GROUP_TIME);
    $display("%.0f ns bench: %0d lines received", $realtime, u_mon.lines_done);
    finish_window(lines, "after the window");
    if (u_mon.lines_started != lines)
      note($sformatf("%0d lines started, %0d expected", u_mon.lines_started, lines));
    u_spi.expect_read(LINE_COUNT, 32'(u_mon.lines_total), 32'hFFFF, "LINE_COUNT");
  endtask

  // CASE RUN
  task automatic run_case();
    prepare_case(ranges, ALL_EVENTS, 1, 1);
    u_mon.compare = 1;
    if (u_adc.cycle >= trigger_frame * 32)
      note($sformatf("setup ran past the trigger frame %0d", trigger_frame));
    trigger_at(trigger_frame, trigger_source);
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    collect_lines(expected_lines);
    $display("FIGURE window_end_ns %0d", longint'(irq_rise));
  endtask

  task automatic read_figures();
    logic [31:0] value;
    int lanes;
    int rounds;
    int round_cycles;
    int expected;

    // expected line time from the schedule, for the N_LANES that STATUS reports
    u_spi.read(STATUS, value);
    lanes = int'(value[6:4]);
    rounds = (96 + lanes - 1) / lanes;
    round_cycles = (16 * lanes > 64) ? 16 * lanes : 64;
    expected = 3 * lanes + 10 + 80 + round_cycles * (rounds - 1) + 16 * (95 % lanes) + 24;
    u_spi.read(PERF_RANGE, value);
    $display("FIGURE range_cycles %0d", value[15:0]);
    if (int'(value[15:0]) < expected || int'(value[15:0]) > expected + 6)
      note($sformatf("PERF_RANGE reads %0d, expected %0d to %0d for %0d lanes", value[15:0], expected, expected + 6, lanes));
    u_spi.read(PERF_LATENCY, value);
    $display("FIGURE lane_latency %0d", value[7:0]);
    if (value[7:0] != 8'd7)
      note($sformatf("PERF_LATENCY reads %0d, the lane pipeline gives 7", value[7:0]));
  endtask

  // RUNS
  task automatic run_workload();
    run_case();
    read_figures();
    check_all_taps();
  endtask

  // The slopes are written from the case's load frame on and the taps after
  // the part is warm, both with the root gates closed. The window is opened
  // by CONTROL.ping.
  task automatic run_load_idle();
    prepare_case(ranges, ALL_EVENTS, 0, 0);
    wait (u_adc.cycle >= load_frame * 32);
    u_spi.expect_read(STATUS, 32'h08, 32'h0B, "STATUS before loading the slopes");
    load_slopes();
    wait (u_adc.cycle >= 128 * 32);
    u_spi.expect_read(STATUS, 32'h0C, 32'h0F, "STATUS before loading the taps");
    load_taps();
    check_loaded();
    u_spi.expect_read(STATUS, 32'h0C, 32'h0F, "STATUS after loading the taps");
    u_mon.compare = 1;
    trigger_at(trigger_frame, 1);
    collect_lines(expected_lines);
  endtask

  // A one-line window on the warming sample, then an idle gap with the root
  // gates closed and capture running, then the case's window by SPI. The
  // case's lines read samples captured during the gap.
  task automatic run_idle_gap();
    realtime gap_start;
    prepare_case(1, ALL_EVENTS, 1, 1);
    trigger_at(125, 0);
    wait_lines(1, 3.0 * GROUP_TIME);
    finish_window(1, "after the first window");
    gap_start = irq_rise;
    u_spi.write(PING_RANGES, 32'(ranges));
    u_mon.clear_counts();
    u_mon.compare = 1;
    trigger_at(trigger_frame, trigger_source);
    $display("%.0f ns bench: idle gap of %.0f ns before the second window", $realtime,
             $realtime - gap_start);
    collect_lines(expected_lines);
  endtask

  // Idle: window closed, adc_clk running, SPI quiet. Out_clk must never
  // start in this run.
  task automatic run_idle();
    logic [31:0] value;
    u_adc.random_data = 0;
    #(300.0);
    release_reset(1);
    wait_spi_allowed();
    u_spi.write(IRQ_ENABLE, ALL_EVENTS);
    load_shading();
    load_taps();
    #(GROUP_TIME);

    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    for (int i = 0; i < 6; i++) begin
      expect_quiet(GROUP_TIME, "in idle");
      if (irq !== 1'b0)
        note("irq high in idle");
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));

    read_status(value);
    if (value[S_WINDOW] || value[S_LINE] || !value[S_IDLE])
      note($sformatf("STATUS 0x%08h in idle, expected window 0, line 0, idle 1", value));
    u_spi.expect_read(IRQ_STATUS, 32'h0, '1, "IRQ_STATUS in idle");
    if (u_mon.clock_edges != 0)
      note($sformatf("out_clk ran %0d cycles in the idle run", u_mon.clock_edges));
  endtask

  // Window phase: CONTROL.stop at several points of a line, given as the
  // time of the stop's 56th SCK edge after the edge that completes the
  // window's first sample. The first window uses the case's trigger and its
  // line is checked byte for byte, and each later window starts in a phase 1
  // frame after the previous one has ended.
  task automatic run_window_phase();
    real offsets [6] = '{600.0, 4000.0, 8000.0, 11500.0, 15500.0, -3000.0};
    int  group;
    int  frame;
    int  started_before;
    realtime complete;
    realtime stop_at;

    prepare_case(64, ALL_EVENTS, 1, 1);
    u_mon.compare = 1;
    u_mon.expected_lines = 1;
    frame = trigger_frame;

    foreach (offsets[i]) begin
      group = frame / 4;
      started_before = u_mon.lines_started;
      trigger_at(frame, 0);
      complete = u_adc.edge_time(group * 128 + 127, adc_period);
      stop_at = complete + offsets[i] - SPI_LAST_EDGE;
      if (stop_at > $realtime)
        #(stop_at - $realtime);
      u_spi.write(CONTROL, STOP);
      $display("%.0f ns bench: stop %0d at %.0f ns after group %0d completed, line %0s at beam %0d",
               $realtime, i, $realtime - 130.0 - complete, group,
               (u_mon.lines_started > started_before) ? "out" : "not out", u_mon.byte_index);

      if (offsets[i] < 0.0) begin
        #(2.0 * GROUP_TIME);
        if (u_mon.lines_started != started_before)
          note($sformatf("stop before the first sample still gave %0d lines",
                         u_mon.lines_started - started_before));
        expect_quiet(GROUP_TIME, "after a stop before the first sample");
        u_spi.write(IRQ_STATUS, ALL_EVENTS);
      end else begin
        wait_lines(started_before + 1, 2.0 * GROUP_TIME);
        finish_window(started_before + 1, $sformatf("stop %0d", i));
        if (u_mon.lines_started != started_before + 1)
          note($sformatf("stop %0d: %0d lines in the window, expected 1", i,
                         u_mon.lines_started - started_before));
      end
      u_mon.compare = 0;
      frame = (u_adc.cycle / 128 + 1) * 4 + 1;
    end
  endtask

  // STOP SWEEP
  // CONTROL.stop is swept across the start of a window's third line, its
  // 56th SCK edge in thirds of a core cycle from 4 cycles before the cycle
  // that starts the line to 2 after. Done is raised in the first quiet cycle
  // and out_clk parks only at the end of its period, so each step runs four
  // windows that put every phase of out_clk on the stop.
  localparam int  SWEEP_STEPS = 19;
  localparam int  SWEEP_FIRST = -12;               // thirds of a core cycle
  localparam int  CROSSING_EDGES = 17;
  localparam int  STOP_EDGES = 3;
  localparam int  PING_LEAD = 5800;                // core cycles from the ping to the stop
  localparam real PHASE_TOLERANCE = 0.25;

  realtime core_origin = 0;
  realtime line_end = 0;                           // out_valid falling after a line's last byte

  initial begin
    @(posedge core_clk);
    core_origin = $realtime;
  end

  always @(negedge out_valid) begin
    if (rst_n && u_mon.byte_index == 96)
      line_end = $realtime;
  end

  function automatic real core_phase(realtime moment);
    real cycles;
    cycles = (moment - core_origin) / core_period;
    return cycles - $floor(cycles);
  endfunction

  // A group's last words pass the FIFO pointer synchronizer on the first
  // core edge after the adc_clk edge two periods after its last sample, and
  // the sequencer starts the line on the 17th core edge after that one. Only
  // groups whose crossing falls within a quarter cycle of the middle of a
  // core cycle are used, so that the line starts on that edge in every
  // window. The result is 0 for any other group.
  function automatic realtime line_start_edge(int group);
    realtime crossing;
    real phase;
    crossing = u_adc.edge_time(group * 128 + 127, adc_period) + 2.0 * adc_period;
    phase = core_phase(crossing);
    if (phase < 0.5 - PHASE_TOLERANCE || phase > 0.5 + PHASE_TOLERANCE)
      return 0;
    return crossing + (1.0 - phase + CROSSING_EDGES) * core_period;
  endfunction

  // One window: CONTROL.ping, the stop, then the bus and irq checks. The
  // write is taken on the third core edge after its 56th SCK edge. The ping
  // leads the stop by a whole number of cycles, so both pass the SPI
  // synchronizer alike and the lead sets the phase of out_clk at the stop.
  task automatic stop_window(int step, int shift, int group, output int lines);
    int      started;
    int      finished;
    realtime opened;
    realtime line_start;
    realtime stop_edge;
    realtime ping_edge;
    string   when;

    when = $sformatf("stop step %0d (%.2f cycles) shift %0d", step, (SWEEP_FIRST + step) / 3.0, shift);
    line_start = line_start_edge(group);
    stop_edge = line_start - STOP_EDGES * core_period
                + (SWEEP_FIRST + step + 0.5) / 3.0 * core_period;
    ping_edge = stop_edge - (PING_LEAD + shift) * core_period;
    started = u_mon.lines_started;
    finished = u_mon.lines_done;
    opened = $realtime;

    #(ping_edge - SPI_LAST_EDGE - $realtime);
    u_spi.write(CONTROL, PING);
    #(stop_edge - SPI_LAST_EDGE - $realtime);
    u_spi.write(CONTROL, STOP);
    wait_irq(2.0 * GROUP_TIME, when);

    // A third line leaves the bus about one group after its sample.
    if (line_start + 1.3 * GROUP_TIME > $realtime)
      #(line_start + 1.3 * GROUP_TIME - $realtime);
    lines = u_mon.lines_started - started;
    $display("%.0f ns bench: %s, group %0d, %0d lines, irq %.1f cycles after the last byte",
             $realtime, when, group, lines, (irq_rise - line_end) / core_period);
    if (lines < 2 || lines > 3)
      note($sformatf("%s: %0d lines in the window, expected 2 or 3", when, lines));
    if (u_mon.byte_index != 96 || u_mon.lines_done - finished != lines)
      note($sformatf("%s: %0d lines started, %0d completed", when, lines, u_mon.lines_done - finished));
    if (irq_rise > opened && line_end > opened && irq_rise < line_end)
      note($sformatf("%s: irq rose %0d core cycles before the last byte of line %0d left the bus",
                     when, int'((line_end - irq_rise) / core_period), lines));

    check_closed(when);
    check_filter_enables(when);
    u_spi.expect_read(IRQ_STATUS, DONE, '1, {"IRQ_STATUS after ", when});
    u_spi.write(IRQ_STATUS, DONE);
    #(50.0);
    if (irq !== 1'b0)
      note($sformatf("irq still high after clearing done, %s", when));
  endtask

  task automatic run_stop_sweep();
    int    lines [SWEEP_STEPS][4];
    int    group;
    int    first_late;
    bit    ordered;
    string counts;

    prepare_case(10, DONE, 1, 1);
    u_mon.compare = 0;
    group = first_group + 1;

    foreach (lines[step, shift]) begin
      // next group with a usable crossing and room for the ping write
      do
        group++;
      while (line_start_edge(group) == 0
             || line_start_edge(group) - (PING_LEAD + STOP_EDGES + 10) * core_period
                - SPI_LAST_EDGE < $realtime);
      stop_window(step, shift, group, lines[step][shift]);
    end

    // Early steps must give two lines and late ones three, with one change
    // between them inside the sweep, or the stop never met the line start.
    first_late = -1;
    ordered = 1;
    counts = "";
    foreach (lines[step, shift]) begin
      counts = {counts, $sformatf("%0d", lines[step][shift]), (shift == 3) ? " " : ""};
      if (lines[step][shift] == 3 && first_late < 0)
        first_late = step;
      if (lines[step][shift] != lines[step][0]
          || lines[step][shift] != ((first_late >= 0 && step >= first_late) ? 3 : 2))
        ordered = 0;
    end
    if (!ordered || first_late <= 0)
      note($sformatf("stop sweep did not cross the third line's start in order, lines per step: %s", counts));
    else
      $display("stop sweep: the third line starts from step %0d (%.2f cycles)", first_late,
               (SWEEP_FIRST + first_late) / 3.0);
  endtask

  // Mid-traffic resets. A reset in the middle of a line that also cuts an
  // SPI transfer, then an SPI access, a ping and a frame sync each in the
  // first cycle allowed, then a transfer cut by spi_cs_n. The case's window
  // then runs after a new warm-up and is checked line by line.
  task automatic run_resets_traffic();
    logic [31:0] unused;
    bit clean;

    prepare_case(ranges, ALL_EVENTS, 1, 1);
    trigger_at(trigger_frame, 0);
    wait (u_mon.lines_started > 0 && u_mon.byte_index >= 40);

    fork
      u_spi.frame(1, PING_RANGES, 32'h0000_1234, 56, unused, clean);
      begin
        #(28.0 * 50.0);
        $display("%.0f ns bench: reset at beam %0d of line 0, SPI bit 28", $realtime, u_mon.byte_index);
        assert_reset();
        #(RESET_MIN);
        for (int i = 0; i < 40; i++) begin
          #(core_period);
          check_outputs_low("in reset");
        end
      end
    join
    release_reset(1);

    // first cycle allowed for each port
    fork
      ping_first_cycle();
      begin
        wait_spi_allowed();
        u_spi.write(IRQ_ENABLE, ALL_EVENTS);
      end
    join
    u_spi.expect_read(IRQ_ENABLE, ALL_EVENTS, '1, "IRQ_ENABLE after reset");
    check_reset_values(1);
    check_outputs_low("after reset");

    // spi_cs_n cuts: one bit short, and in the middle of a read
    u_spi.frame(1, PING_RANGES, 32'h0000_1234, 55, unused, clean);
    u_spi.expect_read(PING_RANGES, 32'h40, '1, "PING_RANGES after a cut write");
    u_spi.frame(0, ID, 32'h0, 40, unused, clean);
    u_spi.expect_read(ID, ID_VALUE, '1, "ID after a cut read");

    u_spi.write(CONTROL, STOP);
    u_spi.expect_read(STATUS, 32'h0, 32'h3, "STATUS after stop");
    u_spi.write(IRQ_STATUS, ALL_EVENTS);

    // the coefficient SRAM keeps its words through reset, the taps do not
    load_taps();
    u_spi.write(PING_RANGES, 32'(ranges));
    check_loaded();
    u_mon.clear_counts();
    u_mon.compare = 1;
    trigger_at(trigger_frame, 0);
    wait_lines(expected_lines, (expected_lines + 3) * GROUP_TIME);
    finish_window(expected_lines, "after the reset");

    // A reset in the middle of a line, with no trigger after it, leaves no
    // line in progress and the root gates closed.
    u_mon.compare = 0;
    u_spi.write(CONTROL, PING);
    wait_beam(expected_lines + 1, 20, 2.0 * GROUP_TIME);
    $display("%.0f ns bench: reset at beam %0d of a line, no trigger after it", $realtime, u_mon.byte_index);
    assert_reset();
    #(RESET_MIN);
    release_reset(1);
    wait_spi_allowed();
    u_spi.expect_read(STATUS, 32'h08, 32'h0F, "STATUS after a reset inside a line");
    u_spi.expect_read(IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after a reset inside a line");
    expect_quiet(GROUP_TIME / 4.0, "after a reset inside a line");
  endtask

  // Wait, in core periods, until the given line has shown the given beam.
  task automatic wait_beam(int line, int beam, real timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while ((u_mon.lines_started < line || u_mon.byte_index < beam) && $realtime < limit)
      #(core_period);
    if (u_mon.lines_started < line || u_mon.byte_index < beam)
      note($sformatf("line %0d did not reach beam %0d within %.0f ns", line, beam, timeout_ns));
  endtask

  // Resets at the minimum length from random states. Each reset is followed
  // by the reset values, a fault-free restart of both buses and a working
  // SPI access in the first allowed cycle.
  task automatic random_traffic();
    int kind;
    kind = $urandom_range(3);
    case (kind)
      0: u_spi.write(PING_RANGES, $urandom & 32'hFFFF);
      1: u_spi.write(IRQ_ENABLE, $urandom & ALL_EVENTS);
      2: u_spi.write(CHIRP_TAP + 10'($urandom_range(15)), $urandom);
      default: u_spi.write(CONTROL, {29'b0, 3'($urandom_range(7)) & 3'b101});
    endcase
    if ($urandom_range(3) == 0)
      pulse_ping();
    if ($urandom_range(3) == 0)
      u_adc.short_a = 1;
    if ($urandom_range(3) == 0)
      u_adc.drop_sync_b = 1;
  endtask

  task automatic after_min_reset(string when, bit pinged);
    check_reset_values(pinged);
    if (pinged)
      u_spi.write(CONTROL, STOP);
    #(3.0 * 32.0 * adc_period);
    // A window closed by stop, even before any line, ends with done set.
    u_spi.expect_read(IRQ_STATUS, pinged ? 32'h1 : 32'h0, '1, {"IRQ_STATUS after ", when});
    check_outputs_low({"after ", when});
  endtask

  task automatic run_resets_min();
    logic [31:0] unused;
    bit clean;
    int bit_index;
    real offset;

    u_adc.random_data = 1;

    // Power-up in test mode with core_clk held low. The reset synchronizers
    // pass rst_n straight through, so the outputs must be low although no
    // core_clk edge came while rst_n was low. The short release first gives
    // an asserting edge from any start state.
    test_mode = 1;
    #(20.0);
    rst_n = 1;
    #(20.0);
    rst_n = 0;
    #(RESET_MIN);
    check_outputs_low("after a reset without core_clk");
    rst_n = 1;
    reset_rise = $realtime;
    #(20.0);
    check_outputs_low("after a release without core_clk");
    core_clock_held = 0;
    repeat (4)
      @(posedge core_clk);
    #(1.0);
    test_mode = 0;

    // Edges with test_mode high are scan capture. Every clock gate is open,
    // so a netlist register loads on each edge whatever its enable, and the
    // registers are read only after a reset in operation.
    assert_reset();
    #(RESET_MIN);
    release_reset(1);
    wait_spi_allowed();
    check_reset_values(0);
    u_spi.expect_read(IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after test mode and a reset");

    // rst_n alone and rst_n with spi_cs_n high, from random states
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 3; j++)
        random_traffic();
      #($urandom_range(5000) * 1.0 + $urandom_range(999) * 0.001);
      if (i % 2 == 0) begin
        assert_reset();
        #(RESET_MIN - 1.0);
        release_reset(1);
        ping_first_cycle();
        wait_spi_allowed();
      end else begin
        // together: the reset starts inside a transfer that spi_cs_n then cuts
        bit_index = $urandom_range(55, 1);
        fork
          u_spi.frame(1, PING_RANGES, $urandom, bit_index, unused, clean);
          begin
            #($urandom_range(25 + 50 * bit_index) * 1.0);
            assert_reset();
            #(RESET_MIN - 1.0);
            release_reset(1);
          end
        join
        wait_spi_allowed();
      end
      after_min_reset($sformatf("minimum reset %0d", i), i % 2 == 0);
    end

    // spi_cs_n alone: cut at a random bit, then the next transfer works
    for (int i = 0; i < 4; i++) begin
      bit_index = $urandom_range(55, 1);
      u_spi.frame(1, PING_RANGES, 32'h5A5A, bit_index, unused, clean);
      u_spi.expect_read(PING_RANGES, 32'h40, '1, $sformatf("PING_RANGES after a cut at bit %0d", bit_index));
    end

    // a minimum rst_n pulse starting in each SCK cycle of a write
    for (int cycle = 0; cycle < 56; cycle++) begin
      offset = 25.0 + 50.0 * cycle + $urandom_range(49) * 1.0 + $urandom_range(999) * 0.001;
      fork
        u_spi.frame(1, PING_RANGES, 32'h1000 + 32'(cycle), 56, unused, clean);
        begin
          #(offset);
          assert_reset();
          #(RESET_MIN - 1.0);
          release_reset(1);
        end
      join
      wait_spi_allowed();
      u_spi.expect_read(PING_RANGES, 32'h40, '1, $sformatf("PING_RANGES after a reset in SCK cycle %0d", cycle));
      if (cycle % 8 == 7) begin
        u_spi.write(PING_RANGES, 32'h2000 + 32'(cycle));
        u_spi.expect_read(PING_RANGES, 32'h2000 + 32'(cycle), '1, "PING_RANGES written after a reset");
      end
    end
  endtask

  // Frame faults on each bus, FIFO overflow by a fast adc_clk burst, the
  // window controls that need no line, and overruns met by a reset.
  task automatic expect_irq_status(logic [31:0] expected, logic [31:0] mask, string when);
    logic [31:0] value;
    u_spi.read(IRQ_STATUS, value);
    if ((value & mask) !== (expected & mask))
      note($sformatf("IRQ_STATUS 0x%08h %s, expected 0x%08h under mask 0x%08h", value, when, expected, mask));
  endtask

  task automatic fault_case(string name, logic [31:0] flag);
    #(3.0 * 32.0 * adc_period);
    expect_irq_status(flag, ALL_EVENTS, name);
    if (irq !== 1'b1)
      note($sformatf("irq low after %s", name));
    u_spi.write(IRQ_STATUS, flag);
    #(50.0);
    expect_irq_status(32'h0, ALL_EVENTS, {"after clearing ", name});
    if (irq !== 1'b0)
      note($sformatf("irq high after clearing %s", name));
  endtask

  task automatic run_faults();
    u_adc.random_data = 1;
    #(300.0);
    release_reset(1);
    wait_spi_allowed();
    u_spi.write(IRQ_ENABLE, FAULT_A | FAULT_B | OVERFLOWS);
    #(3.0 * 32.0 * adc_period);
    expect_irq_status(32'h0, ALL_EVENTS, "with clean frames");

    u_adc.short_a = 1;
    fault_case("a short frame on bus A", FAULT_A);
    u_adc.drop_sync_a = 1;
    fault_case("a missing sync on bus A", FAULT_A);
    u_adc.short_b = 1;
    fault_case("a short frame on bus B", FAULT_B);
    u_adc.drop_sync_b = 1;
    fault_case("a missing sync on bus B", FAULT_B);

    // masked: the flag is set but irq stays low until it is enabled
    u_spi.write(IRQ_ENABLE, FAULT_B | OVERFLOWS);
    u_adc.short_a = 1;
    #(3.0 * 32.0 * adc_period);
    expect_irq_status(FAULT_A, ALL_EVENTS, "with fault A masked");
    if (irq !== 1'b0)
      note("irq high with its fault masked");
    u_spi.write(IRQ_ENABLE, FAULT_A | FAULT_B | OVERFLOWS);
    #(50.0);
    if (irq !== 1'b1)
      note("irq low after enabling a set fault");
    u_spi.write(IRQ_STATUS, ALL_EVENTS);

    // Adc_clk at 4 ns for eight frames outruns the core side of both FIFOs.
    u_adc.drive_delay = 1.0;
    @(posedge adc_clk);
    #(2.0);
    adc_period = 4.0;
    #(8.0 * 32.0 * 4.0);
    @(posedge adc_clk);
    adc_period = ADC_PERIOD;
    #(2.0);
    u_adc.drive_delay = 20.0;
    #(3.0 * 32.0 * adc_period);
    expect_irq_status(OVERFLOWS, ALL_EVENTS & ~TRIG_IGNORED, "after the fast adc_clk burst");
    if (irq !== 1'b1)
      note("irq low after FIFO overflow");
    u_spi.write(IRQ_STATUS, ALL_EVENTS);
    #(3.0 * 32.0 * adc_period);
    expect_irq_status(32'h0, ALL_EVENTS, "after clearing the overflow");

    // The part is not warm here, so these windows open and close without a
    // line.
    u_spi.write(PING_RANGES, 32'd4);
    u_spi.write(CONTROL, PING);
    u_spi.expect_read(STATUS, 32'h1, 32'h3, "STATUS after CONTROL.ping");
    pulse_ping();
    expect_irq_status(TRIG_IGNORED, ALL_EVENTS & ~DONE, "after a ping in an open window");
    u_spi.write(CONTROL, STOP);
    u_spi.expect_read(STATUS, 32'h0, 32'h1, "STATUS after CONTROL.stop");
    u_spi.write(CONTROL, PING | STOP);
    u_spi.expect_read(STATUS, 32'h0, 32'h1, "STATUS after ping and stop in one write");
    u_spi.write(PING_RANGES, 32'd0);
    u_spi.write(CONTROL, PING);
    u_spi.expect_read(STATUS, 32'h0, 32'h1, "STATUS after a ping with PING_RANGES 0");
    u_spi.write(PING_RANGES, 32'd4);
    u_spi.write(CONTROL, 32'h0);
    pulse_ping();
    u_spi.expect_read(STATUS, 32'h0, 32'h1, "STATUS after the pin with trig_enable 0");
    u_spi.expect_read(CONTROL, 32'h0, '1, "CONTROL with trig_enable 0");

    // Overrun: with adc_clk 10% fast a sample completes every 1,995 core
    // cycles, before a three-lane line of about 2,140 has finished, so the
    // second sample of a window is skipped and flagged.
    u_spi.write(CONTROL, 32'h4);
    u_spi.write(IRQ_STATUS, ALL_EVENTS);
    @(posedge adc_clk);
    #(2.0);
    adc_period = 0.9 * ADC_PERIOD;
    wait_warm(40 * 4 * 32 * adc_period);
    u_spi.write(PING_RANGES, 32'd3);
    u_spi.write(CONTROL, PING);
    #(6.0 * 4.0 * 32.0 * adc_period);
    expect_irq_status(OVERRUN, OVERRUN, "after a window with adc_clk 10% fast");
    u_spi.write(CONTROL, STOP);
    run_overrun_resets();
    @(posedge adc_clk);
    adc_period = ADC_PERIOD;
  endtask

  task automatic wait_warm(realtime timeout);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    do begin
      #(20000.0);
      u_spi.read(STATUS, value);
    end while (!value[2] && $realtime - start < timeout);
    if (!value[2])
      note("the part did not become warm");
  endtask

  // OVERRUN UNDER RESET
  // The window's first line is the group before one whose completion crosses
  // into core_clk near the middle of a cycle, so the overrun that this
  // completion raises comes a fixed number of cycles after the edge that
  // line_start_edge gives for it.
  task automatic open_overrun_window(output realtime reference_edge);
    int group;
    wait_warm(40 * 4 * 32 * adc_period);
    group = u_adc.cycle / 128 + 3;
    while (line_start_edge(group + 1) == 0)
      group++;
    trigger_at(4 * group + 1, 0);
    reference_edge = line_start_edge(group + 1);
  endtask

  // A first window finds the edge on which irq rises for the overrun. Then
  // rst_n falls half a cycle before each of the five core edges up to that
  // one, so one reset is asserted while the sequencer's overrun pulse is
  // still on its way to IRQ_STATUS. After every reset IRQ_STATUS must read 0
  // and irq must stay low with all events enabled.
  localparam int OVERRUN_RESETS = 5;

  task automatic run_overrun_resets();
    realtime reference_edge;
    realtime fall;
    int lead;
    string when;

    // The frame faults above moved the frame boundaries off the bus A cycle
    // count, so the stream is restarted by a reset first.
    assert_reset();
    #(RESET_MIN - 1.0);
    release_reset(1);
    wait_spi_allowed();
    u_spi.write(IRQ_ENABLE, OVERRUN);
    open_overrun_window(reference_edge);
    if (irq !== 1'b0)
      note("irq high before the overrun");
    wait_irq(2.0 * 128.0 * adc_period, "the overrun before the resets");
    if (irq !== 1'b1)
      return;
    lead = int'((irq_rise - reference_edge) / core_period);
    $display("%.0f ns bench: irq for the overrun rose %0d core cycles after its reference edge", $realtime, lead);
    u_spi.write(CONTROL, STOP);

    for (int i = 0; i < OVERRUN_RESETS; i++) begin
      when = $sformatf("a reset %.1f cycles before the edge of irq for an overrun", i + 0.5);
      open_overrun_window(reference_edge);
      fall = reference_edge + (lead - i - 0.5) * core_period;
      if (fall < $realtime)
        note($sformatf("%s comes too late", when));
      else
        #(fall - $realtime);
      assert_reset();
      #(RESET_MIN - 1.0);
      release_reset(1);
      wait_spi_allowed();
      expect_irq_status(32'h0, ALL_EVENTS, {"after ", when});
      u_spi.write(IRQ_ENABLE, ALL_EVENTS);
      #(50.0);
      if (irq !== 1'b0)
        note($sformatf("irq high after %s", when));
    end
  endtask

  // Two windows: a trigger inside the first is ignored, and one while its
  // last line drains opens the second at once. The ignored trigger comes
  // from the other source, before the completion of the window's last sample.
  task automatic run_retrigger();
    logic [31:0] value;
    int ignored_frame;

    prepare_case(ranges, DONE, 1, 1);
    u_mon.compare = 1;
    trigger_at(trigger_frame, trigger_source);

    ignored_frame = (ranges > 1) ? trigger_frame + 4 : trigger_frame + 1;
    trigger_at(ignored_frame, trigger_source ? 0 : 1);
    u_spi.expect_read(IRQ_STATUS, TRIG_IGNORED, ALL_EVENTS, "IRQ_STATUS after a trigger in the window");
    u_spi.write(IRQ_STATUS, TRIG_IGNORED);

    // the status read just before the second trigger shows the drain
    wait (u_adc.cycle >= second_frame * 32 + 16 - 30);
    read_status(value);
    if (value[S_WINDOW] || !value[S_LINE])
      note($sformatf("STATUS 0x%08h before the second trigger, expected window 0 and a line draining", value));
    trigger_at(second_frame, 0);

    wait_lines(expected_lines, (expected_lines + 3) * GROUP_TIME);
    finish_window(expected_lines, "after the second window");
    if (u_mon.lines_started != expected_lines)
      note($sformatf("%0d lines started, %0d expected", u_mon.lines_started, expected_lines));
  endtask

  // WATCHDOG
  initial begin
    #(1.0);
    #(watchdog_ns);
    $display("BENCH FAIL watchdog: %s stopped at %.0f ns", test_name, $realtime);
    $finish;
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_clock_held = test_name == "resets_min";
    if (test_name == "stop_sweep" || test_name == "window_phase" || test_name == "faults")
      watchdog_ns = 1.5e7;
    $display("run %s, case %s, seed %0d, core_clk %.3f ns", test_name, case_name, seed, core_period);

    if (test_name != "resets_min" && test_name != "faults") begin
      if (!load_case(case_name))
        test_name = "none";
    end

    case (test_name)
      "workload":       run_workload();
      "idle":           run_idle();
      "steer_edges":    run_case();
      "idle_gap":       run_idle_gap();
      "load_idle":      run_load_idle();
      // sign-off runs at most twelve runs, so the stop sweep rides on this one
      "window_phase":   begin
        run_window_phase();
        run_stop_sweep();
      end
      "stop_sweep":     run_stop_sweep();
      "resets_traffic": run_resets_traffic();
      "resets_min":     run_resets_min();
      "faults":         run_faults();
      "bus_skew":       run_case();
      "retrigger":      run_retrigger();
      "none":           ;
      default:          note($sformatf("unknown test %s", test_name));
    endcase

    errors += u_spi.errors + u_mon.errors;
    if (first_error == "")
      first_error = (u_mon.first_error != "") ? u_mon.first_error : u_spi.first_error;
    $display("%.0f ns: %0d lines, %0d bytes, %0d SPI transfers, %0d errors", $realtime,
             u_mon.lines_done, u_mon.bytes_total, u_spi.transfers, errors);
    if (u_mon.mismatches > 0)
      $display("%0d bytes differ from the model, first: %s", u_mon.mismatches, u_mon.first_mismatch);
    if (u_mon.pauses > 0)
      $display("%0d out_clk faults inside lines", u_mon.pauses);
    if (errors == 0)
      $display("BENCH PASS");
    else if (u_mon.mismatches > 0)
      $display("BENCH FAIL %0d errors, first mismatch: %s", errors, u_mon.first_mismatch);
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  end

endmodule
