// Lane sequencer that runs the beam rounds of one range line.
module lane_seq #(
  parameter int N_LANES = 4
) (
  input  logic                     seq_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                     core_rst_n,    // also disables the assertions
  /* verilator lint_on SYNCASYNCNET */

  input  logic                     range_start,
  input  logic [4:0]               range_sample,
  input  logic [3:0]               range_count,
  output logic                     seq_busy,

  output logic                     coef_req,
  output logic [7:0]               coef_addr,
  input  logic                     coef_ack,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              coef_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [N_LANES-1:0]       beam_start,
  output logic [15:0]              beam_slope,
  output logic [4:0]               beam_sample,

  output logic [7:0]               bank_busy,
  output logic [7:0][2:0]          bank_lane,
  output logic [N_LANES-1:0][2:0]  lane_bank,

  output logic                     mf_slot,
  output logic [2:0]               mf_lane,
  output logic [6:0]               mf_beam,
  output logic                     mf_first,
  output logic                     mf_last,
  output logic [3:0]               mf_count,
  output logic [4:0]               mf_sample
);

  localparam int BEAMS = 96;
  localparam int ROUND_CYCLES = 16 * N_LANES > 64 ? 16 * N_LANES : 64;
  localparam int LAST_ADDR = 64 + BEAMS - 1;     // slope of beam 95
  localparam int FETCH_CYCLE = 7;                // after the round's last beam_start

  // Filter slot 0 of a round's beams is raised 80 cycles after lane 0 samples
  // its beam_start, which is 16 cycles into the next round with three or four
  // lanes and the next round's start with five. Sixteen cycles later would be
  // too late for lane 4 at five lanes, because it starts at offset 1 and
  // reloads its result 72 cycles after sampling its next start.
  localparam int SLOT_CYCLE = 82;                // round cycle of slot 0

  localparam int RESULT_LAG = 73;                // beam_start cycle to the first cycle of its result

  function automatic int lane_offset(input int lane);
    return lane == 4 ? 1 : 2 * lane;
  endfunction

  // LINE REGISTERS
  logic [4:0] line_sample;
  logic [3:0] line_count;

  always_ff @(posedge seq_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_sample <= '0;
      line_count <= '0;
    end else if (range_start) begin
      line_sample <= range_sample;
      line_count <= range_count;
    end
  end

  assign beam_sample = line_sample;
  assign mf_sample = line_sample;
  assign mf_count = line_count;

  // ROUNDS
  logic       running;
  logic [6:0] round_cycle;
  logic [1:0] round_age;                          // rounds begun, held at 2
  logic [6:0] round_beam;                         // lane 0's beam in this round
  logic       fetching;
  logic       line_done;

  assign line_done = mf_slot && mf_last;

  always_ff @(posedge seq_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seq_busy <= 1'b0;
      running <= 1'b0;
      round_cycle <= '0;
      round_age <= '0;
      round_beam <= '0;
    end else if (range_start) begin
      seq_busy <= 1'b1;
      running <= 1'b0;
    end else if (line_done) begin
      seq_busy <= 1'b0;
      running <= 1'b0;
    end else if (seq_busy && !running && !fetching) begin
      running <= 1'b1;
      round_cycle <= '0;
      round_age <= '0;
      round_beam <= '0;
    end else if (running && round_cycle == 7'(ROUND_CYCLES - 1)) begin
      round_cycle <= '0;
      round_beam <= round_beam + 7'(N_LANES);
      round_age <= round_age == 2'd2 ? 2'd2 : round_age + 2'd1;
    end else if (running) begin
      round_cycle <= round_cycle + 7'd1;
    end
  end

  // SLOPE FETCH
  logic [7:0]              fetch_addr;
  logic [2:0]              fetch_lane;
  logic [N_LANES-1:0][15:0] slope_next;

  always_ff @(posedge seq_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetching <= 1'b0;
      fetch_addr <= '0;
      fetch_lane <= '0;
    end else if (range_start) begin
      fetching <= 1'b1;
      fetch_addr <= 8'd64;
      fetch_lane <= '0;
    end else if (fetching && coef_ack) begin
      fetching <= fetch_lane != 3'(N_LANES - 1) && fetch_addr != 8'(LAST_ADDR);
      fetch_addr <= fetch_addr + 8'd1;
      fetch_lane <= fetch_lane + 3'd1;
    end else if (running && round_cycle == 7'(FETCH_CYCLE) && fetch_addr != 8'(LAST_ADDR + 1)) begin
      fetching <= 1'b1;
      fetch_lane <= '0;
    end
  end

  always_ff @(posedge seq_clk) begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (fetching && coef_ack && fetch_lane == 3'(lane)) begin
        slope_next[lane] <= coef_rdata[15:0];
      end
    end
  end

  assign coef_req = fetching;
  assign coef_addr = fetch_addr;

  // BEAM STARTS
  always_ff @(posedge seq_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beam_start <= '0;
    end else begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        beam_start[lane] <= running && round_cycle == 7'(lane_offset(lane)) && round_beam < 7'(BEAMS - lane);
      end
    end
  end

  always_ff @(posedge seq_clk) begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (running && round_cycle == 7'(lane_offset(lane))) begin
        beam_slope <= slope_next[lane];
      end
    end
  end

  // LANE ISSUE MIRROR
  // Each lane issues element e at the edge S+1+e after sampling beam_start at S.
  // The element count keeps running after the beam so that lane_bank can trail it.
  logic [N_LANES-1:0]      lane_issuing;
  logic [N_LANES-1:0][5:0] lane_element;

  always_ff @(posedge seq_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_issuing <= '0;
      lane_element <= '0;
    end else begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (beam_start[lane]) begin
          lane_issuing[lane] <= 1'b1;
          lane_element[lane] <= '0;
        end else begin
          lane_issuing[lane] <= lane_issuing[lane] && lane_element[lane] != 6'd63;
          lane_element[lane] <= lane_element[lane] + 6'd1;
        end
      end
    end
  end

  // BANK SCHEDULE
  logic [N_LANES-1:0][2:0] element_bank;          // bank of each lane's current element
  logic [7:0]              bank_claim;
  logic [7:0][2:0]         bank_owner;

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_element_bank
    assign element_bank[lane] = lane_element[lane][2:0];
  end

  always_comb begin
    bank_claim = '0;
    bank_owner = bank_lane;
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (lane_issuing[lane] && element_bank[lane] == 3'(bank)) begin
          bank_claim[bank] = 1'b1;
          bank_owner[bank] = 3'(lane);
        end
      end
    end
  end

  // bank_lane is set with the issue (edge 0) for the address register at edge 1,
  // and lane_bank three edges later for the operand register at edge 4.
  always_ff @(posedge seq_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_busy <= '0;
      bank_lane <= '0;
      lane_bank <= '0;
    end else begin
      bank_busy <= bank_claim;
      bank_lane <= bank_owner;
      for (int lane = 0; lane < N_LANES; lane++) begin
        lane_bank[lane] <= element_bank[lane] - 3'd3;
      end
    end
  end

  // FILTER SLOTS
  logic       slot_due;
  logic [2:0] slot_lane;
  logic [6:0] slot_beam;

  always_comb begin
    slot_due = 1'b0;
    slot_lane = '0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (running
          && round_cycle == 7'((SLOT_CYCLE - 1 + 16 * lane) % ROUND_CYCLES)
          && round_age >= 2'((SLOT_CYCLE - 1 + 16 * lane) / ROUND_CYCLES)) begin
        slot_due = 1'b1;
        slot_lane = 3'(lane);
      end
    end
  end

  always_ff @(posedge seq_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mf_slot <= 1'b0;
      mf_lane <= '0;
      mf_beam <= '0;
      mf_first <= 1'b0;
      mf_last <= 1'b0;
      slot_beam <= '0;
    end else begin
      mf_slot <= slot_due;
      if (range_start) begin
        slot_beam <= '0;
      end else if (slot_due) begin
        slot_beam <= slot_beam + 7'd1;
      end
      if (slot_due) begin
        mf_lane <= slot_lane;
        mf_beam <= slot_beam;
        mf_first <= slot_beam == 7'd0;
        mf_last <= slot_beam == 7'(BEAMS - 1);
      end
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  assert property (@(posedge seq_clk) disable iff (!core_rst_n) !(range_start && seq_busy));

  // The next round's slopes must be in before its first beam_start.
  assert property (@(posedge seq_clk) disable iff (!core_rst_n)
                   !(running && round_cycle == 7'(ROUND_CYCLES - 1) && round_beam + 7'(N_LANES) < 7'(BEAMS) && fetching));

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_check
    localparam int SLOT_LAG = SLOT_CYCLE + 16 * lane - lane_offset(lane) - 1;

    for (genvar other = lane + 1; other < N_LANES; other++) begin : g_pair
      assert property (@(posedge seq_clk) disable iff (!core_rst_n)
                       !(lane_issuing[lane] && lane_issuing[other] && lane_element[lane][2:0] == lane_element[other][2:0]));
    end

    // The slot must fall inside the round for which the lane holds this beam's result.
    /* verilator lint_off TICKCOUNT */
    assert property (@(posedge seq_clk) disable iff (!core_rst_n)
                     !(mf_slot && mf_lane == 3'(lane))
                     || SLOT_LAG >= RESULT_LAG && SLOT_LAG < RESULT_LAG + ROUND_CYCLES && $past(beam_start[lane], SLOT_LAG));
    /* verilator lint_on TICKCOUNT */
  end
`endif

endmodule
