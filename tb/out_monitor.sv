timeunit 1ns;
timeprecision 1ps;

module out_monitor (
  input wire       rst_n,
  input wire       out_clk,
  input wire [7:0] out_data,
  input wire       out_line_start,
  input wire       out_valid
);

  localparam int MAX_LINES = 64;

  real   core_period = 7.518;
  bit    compare = 0;                              // check bytes against the expected lines
  int    expected_lines = 0;
  logic [7:0] expected [MAX_LINES * 96];

  int    errors = 0;
  string first_error = "";
  int    mismatches = 0;
  string first_mismatch = "";
  int    pauses = 0;

  int    lines_started = 0;                        // since the last clear
  int    lines_done = 0;
  int    lines_total = 0;                          // since the last reset
  int    byte_index = 96;                          // next beam of the current line; 96 between lines
  int    bytes_total = 0;
  int    clock_edges = 0;
  realtime last_rise = 0;

  function automatic void note(string message);
    $display("%.0f ns out: %s", $realtime, message);
    if (errors == 0)
      first_error = message;
    errors++;
  endfunction

  // A clock fault repeats every byte, so only the first few are printed.
  function automatic void note_clock(string message);
    if (pauses < 4)
      note(message);
    else
      errors++;
    pauses++;
  endfunction

  function automatic void clear_counts();
    lines_started = 0;
    lines_done = 0;
    bytes_total = 0;
  endfunction

  // expected line file, 96 bytes a line, beam 0 first
  function automatic int load(string path, int lines);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    for (int i = 0; i < MAX_LINES * 96; i++)
      expected[i] = 'x;
    $readmemh(path, expected, 0, lines * 96 - 1);
    expected_lines = lines;
    return 1;
  endfunction

  // OUT_CLK PERIOD
  // Out_clk stops only between windows, so any longer gap inside a line is
  // an error. Edges in reset are not counted, because a start state with
  // the divider high gives one rising edge before reset has acted.
  always @(posedge out_clk) begin
    realtime gap;
    gap = $realtime - last_rise;
    if (clock_edges > 0 && rst_n) begin
      if (gap < 4.0 * core_period - 0.01)
        note_clock($sformatf("out_clk period %.3f ns, expected %.3f ns", gap, 4.0 * core_period));
      else if (gap > 4.0 * core_period + 0.01 && byte_index > 0 && byte_index < 96)
        note_clock($sformatf("out_clk paused %.3f ns inside a line at beam %0d", gap, byte_index));
    end
    last_rise = $realtime;
    if (rst_n)
      clock_edges++;
  end

  // OUTPUT PHASE
  // The output registers change one core cycle after out_clk rises, never with it.
  always @(out_data or out_valid or out_line_start) begin
    realtime since;
    since = $realtime - last_rise;
    if (rst_n && clock_edges > 0 && since < 4.0 * core_period + 0.01
        && (since < core_period - 0.01 || since > core_period + 0.01))
      note($sformatf("output bus changed %.3f ns after out_clk rose, expected one core period",
                     since));
  end

  // LINE FRAMING AND BYTES
  always @(posedge out_clk) begin
    string message;
    if (rst_n) begin
      if (!out_valid) begin
        if (out_line_start)
          note("out_line_start high without out_valid");
        if (out_data !== 8'd0)
          note($sformatf("out_data 0x%02h while out_valid is low", out_data));
      end else begin
        if (out_line_start) begin
          if (byte_index != 96)
            note($sformatf("line %0d cut after %0d bytes", lines_started - 1, byte_index));
          byte_index = 0;
          lines_started++;
        end else if (byte_index == 96) begin
          note("byte outside a line (no out_line_start)");
        end

        if (byte_index < 96) begin
          if (compare && lines_started <= expected_lines) begin
            if (out_data !== expected[(lines_started - 1) * 96 + byte_index]) begin
              message = $sformatf("line %0d beam %0d expected 0x%02h got 0x%02h",
                                  lines_started - 1, byte_index,
                                  expected[(lines_started - 1) * 96 + byte_index], out_data);
              if (mismatches == 0)
                first_mismatch = message;
              if (mismatches < 8)
                note(message);
              else
                errors++;
              mismatches++;
            end
          end
          byte_index++;
          bytes_total++;
          if (byte_index == 96) begin
            lines_done++;
            lines_total++;
          end
        end
      end
    end
  end

  // a reset ends the line in progress
  always @(negedge rst_n) begin
    byte_index = 96;
    lines_total = 0;
  end

endmodule
