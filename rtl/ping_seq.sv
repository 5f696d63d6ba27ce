// Ping window sequencer with the root clock gate enables.
module ping_seq #(
  parameter int N_LANES = 4
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               trigger,
  input  logic               stop,
  input  logic [15:0]        ping_ranges,
  input  logic               sample_done,
  input  logic [4:0]         sample_index,
  input  logic               seq_busy,
  input  logic               mf_busy,
  input  logic               env_busy,
  input  logic               line_sent,
  output logic               range_start,
  output logic [4:0]         range_sample,
  output logic [3:0]         range_count,
  output logic [N_LANES-1:0] lane_clk_en,
  output logic               seq_clk_en,
  output logic               mf_clk_en,
  output logic               env_clk_en,
  output logic               env_run,
  output logic               window_open,
  output logic               line_busy,
  output logic               warm,
  output logic               gates_closed,
  output logic               done_event,
  output logic               overrun_event,
  output logic               trig_ignored_event
);

  // WARM COUNT
  logic [5:0] completed;    // samples completed since reset, held at 32
  logic       warm_now;

  assign warm_now = completed[5] || completed == 6'd31;
  assign warm     = completed[5];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      completed <= '0;
    end else if (sample_done && !completed[5]) begin
      completed <= completed + 6'd1;
    end
  end

  // COMPUTATION AND DRAIN TRACKING
  // seq_busy may rise a few cycles after range_start, so a short launch
  // count covers that gap. range_start itself counts too, because the edge
  // that raises it can also close the window (a stop at a line start), and
  // launch and in_flight are loaded only on the edge after.
  logic [1:0] launch;
  logic [1:0] in_flight;    // lines started and not yet sent
  logic       computing;
  logic       quiet;

  assign computing = range_start || launch != 2'd0 || seq_busy;
  // env_busy also covers the divider, which runs for as long as env_run
  // is high, so it is left out of the line status.
  assign line_busy = in_flight != 2'd0 || computing || mf_busy;
  assign quiet     = !window_open && !line_busy && !env_busy;
  assign env_run   = window_open || line_busy;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      launch    <= '0;
      in_flight <= '0;
    end else begin
      if (range_start) begin
        launch <= 2'd3;
      end else if (launch != 2'd0) begin
        launch <= launch - 2'd1;
      end
      if (range_start && !line_sent) begin
        in_flight <= in_flight + 2'd1;
      end else if (line_sent && !range_start && in_flight != 2'd0) begin
        in_flight <= in_flight - 2'd1;
      end
    end
  end

  // WINDOW
  // A completed sample counts for the window only from the fourth cycle
  // after the trigger, which also keeps range_start at least two cycles
  // behind the opening of the root gates.
  logic [15:0] lines_started;
  logic [1:0]  settle;
  logic        opening;
  logic        line_due;

  assign opening  = trigger && !stop && !window_open;
  assign line_due = sample_done && window_open && settle == 2'd0 && warm_now;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_open        <= 1'b0;
      lines_started      <= '0;
      settle             <= '0;
      range_start        <= 1'b0;
      range_sample       <= '0;
      range_count        <= '0;
      overrun_event      <= 1'b0;
      trig_ignored_event <= 1'b0;
    end else begin
      range_start        <= 1'b0;
      overrun_event      <= 1'b0;
      trig_ignored_event <= trigger && window_open;

      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      if (line_due && computing) begin
        overrun_event <= 1'b1;
      end else if (line_due && lines_started < ping_ranges) begin
        range_start   <= 1'b1;
        range_sample  <= sample_index;
        range_count   <= lines_started > 16'd15 ? 4'd15 : lines_started[3:0];
        lines_started <= lines_started + 16'd1;
      end

      if (stop) begin
        window_open <= 1'b0;
      end else if (opening) begin
        window_open   <= 1'b1;
        lines_started <= '0;
        settle        <= 2'd3;
      end else if (window_open && lines_started >= ping_ranges) begin
        window_open <= 1'b0;
      end
    end
  end

  // DONE
  // A window that closes arms done, which is raised once the last line has
  // left the output registers. A new window cancels it.
  logic done_armed;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_armed <= 1'b0;
      done_event <= 1'b0;
    end else begin
      done_event <= 1'b0;
      if (opening) begin
        done_armed <= 1'b0;
      end else if (window_open && (stop || lines_started >= ping_ranges)) begin
        done_armed <= 1'b1;
      end else if (done_armed && quiet) begin
        done_armed <= 1'b0;
        done_event <= 1'b1;
      end
    end
  end

  // ROOT GATE ENABLES
  // The gates close only after eight quiet cycles, so that the output
  // branch gives out_clk at least one period with out_valid low.
  logic       gate_open;
  logic [2:0] quiet_count;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gate_open   <= 1'b0;
      quiet_count <= '0;
    end else if (opening) begin
      gate_open   <= 1'b1;
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= '0;
    end else if (quiet_count != 3'd7) begin
      quiet_count <= quiet_count + 3'd1;
    end else begin
      gate_open <= 1'b0;
    end
  end

  assign lane_clk_en  = {N_LANES{gate_open}};
  assign seq_clk_en   = gate_open;
  assign mf_clk_en    = gate_open;
  assign env_clk_en   = gate_open;
  assign gates_closed = !gate_open;

endmodule
