timeunit 1ns;
timeprecision 1ps;

module bf_lane_tb;

  localparam int BEAMS_MAX = 64;
  localparam int WORDS_PER_BEAM = 65;              // 64 issues, then the result

  real  period = 7.518;
  logic core_clk = 0;
  logic rst_n = 0;
  logic beam_start = 0;
  logic [15:0] beam_slope = '0;
  logic [4:0]  beam_sample = '0;
  logic [31:0] operand = '0;

  wire [7:0]  addr_issue;
  wire        issue_valid;
  wire        acc_valid;
  wire [15:0] result_re;
  wire [15:0] result_im;
  wire        scan_out;

  bf_lane dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (1'b0),
    .scan_out    (scan_out),
    .beam_start  (beam_start),
    .beam_slope  (beam_slope),
    .beam_sample (beam_sample),
    .addr_issue  (addr_issue),
    .issue_valid (issue_valid),
    .operand     (operand),
    .acc_valid   (acc_valid),
    .result_re   (result_re),
    .result_im   (result_im)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // CASE
  string case_name = "lane";
  string case_dir;
  logic [31:0] bank [8 * 256];
  logic [31:0] beams [BEAMS_MAX];
  logic [31:0] expected [BEAMS_MAX * WORDS_PER_BEAM];
  int    beam_count = 0;

  int    errors = 0;
  string first_error = "";
  int    issue_errors = 0;

  function automatic void note(string message);
    $display("%.0f ns lane: %s", $realtime, message);
    if (errors == 0)
      first_error = message;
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

  // EDGE COUNT AND BEAM SCHEDULE
  // Edge S of beam i is start_edge[i], counted on core_clk rising edges.
  int edge_count = 0;
  int start_edge [BEAMS_MAX];

  // BANK CHANNEL
  // Bank address register, SRAM access and bank read register: the word for
  // an address issued at edge 0 is driven at edge 3 and taken by the lane at
  // edge 4. Other cycles carry random words.
  logic       pipe_valid [2];
  logic [7:0] pipe_address [2];
  int         pipe_element [2];

  // ISSUE, ACCUMULATE AND RESULT CHECKS
  int first_issue_edge = -1;
  int first_acc_edge = -1;
  int acc_count [BEAMS_MAX];

  always @(posedge core_clk) begin
    int beam;
    int element;
    int offset;

    edge_count++;

    // the address sampled here was issued at the previous edge
    beam = -1;
    for (int i = 0; i < beam_count; i++)
      if (edge_count - 2 - start_edge[i] >= 0 && edge_count - 2 - start_edge[i] < 64)
        beam = i;
    if (rst_n && beam >= 0) begin
      element = edge_count - 2 - start_edge[beam];
      if (issue_valid !== 1'b1) begin
        issue_errors++;
        if (issue_errors <= 8)
          note($sformatf("beam %0d element %0d: issue_valid low at edge S+%0d", beam, element,
                         element + 1));
      end else if (addr_issue !== expected[beam * WORDS_PER_BEAM + element][7:0]) begin
        issue_errors++;
        if (issue_errors <= 8)
          note($sformatf("beam %0d element %0d: addr_issue 0x%02h, expected 0x%02h", beam, element,
                         addr_issue, expected[beam * WORDS_PER_BEAM + element][7:0]));
      end
      if (issue_valid === 1'b1 && first_issue_edge < 0)
        first_issue_edge = edge_count;
    end else if (rst_n && issue_valid !== 1'b0) begin
      issue_errors++;
      if (issue_errors <= 8)
        note($sformatf("issue_valid high outside a beam at edge %0d", edge_count));
    end

    if (rst_n && acc_valid === 1'b1) begin
      if (first_acc_edge < 0)
        first_acc_edge = edge_count;
      offset = -1;
      for (int i = 0; i < beam_count; i++)
        if (edge_count - 9 - start_edge[i] >= 0 && edge_count - 9 - start_edge[i] < 64)
          offset = i;
      if (offset < 0)
        note($sformatf("acc_valid high outside a beam's accumulation at edge %0d", edge_count));
      else
        acc_count[offset]++;
    end

    operand <= pipe_valid[1] ? bank[(pipe_element[1] % 8) * 256 + pipe_address[1]] : $urandom;
    pipe_valid[1] <= pipe_valid[0];
    pipe_address[1] <= pipe_address[0];
    pipe_element[1] <= pipe_element[0];
    pipe_valid[0] <= rst_n && issue_valid === 1'b1 && beam >= 0;
    pipe_address[0] <= addr_issue;
    pipe_element[0] <= (beam >= 0) ? element : 0;
  end

  // returns at the falling edge after rising edge number target
  task automatic wait_edge(int target);
    @(negedge core_clk);
    while (edge_count < target)
      @(negedge core_clk);
  endtask

  task automatic check_result(int beam, string when);
    logic [31:0] want;
    want = expected[beam * WORDS_PER_BEAM + 64];
    if ({result_re, result_im} !== want)
      note($sformatf("beam %0d (slope %0d, m %0d) result (%0d, %0d) %s, expected (%0d, %0d)", beam,
                     $signed(beams[beam][15:0]), beams[beam][20:16], $signed(result_re),
                     $signed(result_im), when, $signed(want[31:16]), $signed(want[15:0])));
  endtask

  // Each result is loaded at S+72 and must hold until the next beam's S+72.
  bit schedule_ready = 0;

  initial begin
    wait (schedule_ready);
    for (int i = 0; i < beam_count; i++) begin
      wait_edge(start_edge[i] + 72);
      check_result(i, "after S+72");
      if (i + 1 < beam_count) begin
        wait_edge(start_edge[i + 1] + 71);
        check_result(i, "before the next beam's S+72");
      end else begin
        repeat (40) @(negedge core_clk);
        check_result(i, "40 cycles later");
      end
    end
  end

  // MAIN
  // Beams follow each other at 64 and 80 cycles, the rounds of four and five
  // lanes, with one longer pause.
  initial begin
    int gap;

    void'($value$plusargs("case=%s", case_name));
    case_dir = {"tests/cases/", case_name};
    if (!readable({case_dir, "/bank.hex"}) || !readable({case_dir, "/beams.hex"})
        || !readable({case_dir, "/expect.hex"})) begin
      $display("BENCH FAIL lane case files missing in %s", case_dir);
      $finish;
    end
    foreach (beams[i])
      beams[i] = 32'hFFFF_FFFF;
    $readmemh({case_dir, "/bank.hex"}, bank);
    $readmemh({case_dir, "/beams.hex"}, beams);
    $readmemh({case_dir, "/expect.hex"}, expected);
    while (beam_count < BEAMS_MAX && beams[beam_count] != 32'hFFFF_FFFF)
      beam_count++;
    $display("lane case: %0d beams, core_clk %.3f ns", beam_count, period);
    foreach (acc_count[i])
      acc_count[i] = 0;
    pipe_valid[0] = 0;
    pipe_valid[1] = 0;

    start_edge[0] = 20;
    for (int i = 1; i < beam_count; i++) begin
      gap = (i % 4 == 3) ? 80 : 64;
      if (i == beam_count / 2)
        gap = 150;
      start_edge[i] = start_edge[i - 1] + gap;
    end

    repeat (5) @(negedge core_clk);
    rst_n = 1;

    schedule_ready = 1;
    for (int i = 0; i < beam_count; i++) begin
      wait_edge(start_edge[i] - 1);
      beam_start = 1;
      beam_slope = beams[i][15:0];
      beam_sample = beams[i][20:16];
      @(posedge core_clk);
      #(period / 4.0);
      beam_start = 0;
      beam_slope = 16'($urandom);
      beam_sample = 5'($urandom);
    end
    wait_edge(start_edge[beam_count - 1] + 120);

    for (int i = 0; i < beam_count; i++)
      if (acc_count[i] != 64)
        note($sformatf("beam %0d: acc_valid high for %0d elements, expected 64", i, acc_count[i]));

    if (first_issue_edge < 0 || first_acc_edge < 0)
      note("no issue or no accumulator update seen");
    else
      $display("FIGURE lane_latency %0d", first_acc_edge - first_issue_edge);
    if (first_acc_edge - first_issue_edge != 7)
      note($sformatf("issue to accumulator update %0d cycles, expected 7", first_acc_edge - first_issue_edge));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  end

  initial begin
    #(200000.0);
    $display("BENCH FAIL watchdog at %.0f ns", $realtime);
    $finish;
  end

endmodule
