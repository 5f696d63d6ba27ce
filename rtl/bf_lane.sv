// Beam lane that steers and sums the 64 elements of one beam at a time.
module bf_lane (
  input  logic        core_clk,
  input  logic        rst_n,

  // The chain is stitched after synthesis, so these inputs stay unread here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        scan_out,

  input  logic        beam_start,
  input  logic [15:0] beam_slope,
  input  logic [4:0]  beam_sample,

  output logic [7:0]  addr_issue,
  output logic        issue_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] operand,       // {sext16(I), sext16(Q)}
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        acc_valid,
  output logic [15:0] result_re,
  output logic [15:0] result_im
);

  assign scan_out = 1'b0;

  // FIRST DELAY
  // D(0) = 1015808 - ((63 s) >>> 1) is rewritten as 1015840 + (~s << 5)
  // + (s >>> 1) + s[0] and summed through one carry-save stage, because the
  // slope arrives late from the sequencer and two carry chains in series
  // missed the period at placement.
  localparam logic [21:0] START_BASE = 22'd1015840;

  logic [21:0] start_slope;
  logic [21:0] start_term_a;
  logic [21:0] start_term_b;
  logic [21:0] start_sum;
  logic [21:0] start_carry;
  logic [21:0] first_delay;

  assign start_slope = 22'(signed'(beam_slope));
  assign start_term_a = {~start_slope[16:0], 5'b00000};
  assign start_term_b = {start_slope[21], start_slope[21:1]};
  assign start_sum = start_term_a ^ start_term_b ^ START_BASE;
  assign start_carry = {(start_term_a[20:0] & start_term_b[20:0]) | (start_term_a[20:0] & START_BASE[20:0]) | (start_term_b[20:0] & START_BASE[20:0]), 1'b0};
  assign first_delay = start_sum + start_carry + 22'(beam_slope[0]);

  // ELEMENT WALK
  logic        running;
  logic [5:0]  element;
  logic [21:0] delay;              // D(e), 16 fraction bits
  logic [15:0] slope;
  logic [4:0]  sample;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
    end else if (beam_start) begin
      running <= 1'b1;
      element <= '0;
    end else if (running) begin
      running <= element != 6'd63;
      element <= element + 6'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (beam_start) begin
      delay <= first_delay;
      slope <= beam_slope;
      sample <= beam_sample;
    end else if (running) begin
      delay <= delay + {{6{slope[15]}}, slope};
    end
  end

  // COARSE DELAY AND FRACTION
  logic [4:0]  coarse;
  logic [15:0] fraction;

  always_comb begin
    if (delay[21]) begin
      coarse = 5'd0;
      fraction = 16'd0;
    end else if (delay[20:16] == 5'd31) begin
      coarse = 5'd30;
      fraction = 16'd0;
    end else begin
      coarse = delay[20:16];
      fraction = delay[15:0];
    end
  end

  logic [8:0] phase_next;

  assign phase_next = 9'((16'(fraction * 3) + 16'd64) >> 7);

  // ISSUE, EDGE 0
  logic [8:0] phase;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_issue <= '0;
    end else if (running) begin
      addr_issue <= {element[5:3], sample - coarse};
    end
  end

  always_ff @(posedge core_clk) begin
    if (running) begin
      phase <= phase_next;
    end
  end

  // PIPELINE CONTROL, EDGES 0 TO 6
  logic [6:0] stage_valid;
  logic [6:0] stage_first;
  logic [6:0] stage_last;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[5:0], running};
      stage_first <= {stage_first[5:0], running && element == 6'd0};
      stage_last <= {stage_last[5:0], running && element == 6'd63};
    end
  end

  assign issue_valid = stage_valid[0];

  // WEIGHT TABLE, EDGES 1 AND 2
  logic signed [11:0] table_cos;
  logic signed [11:0] table_sin;

  bf_lane_trig u_trig (
    .clk    (core_clk),
    .phase  (phase),
    .cosine (table_cos),
    .sine   (table_sin)
  );

  // WEIGHT DELAY AND OPERAND, EDGES 3 AND 4
  logic signed [11:0] delayed_cos;
  logic signed [11:0] delayed_sin;
  logic signed [11:0] weight_cos;
  logic signed [11:0] weight_sin;
  logic signed [13:0] operand_i;
  logic signed [13:0] operand_q;

  always_ff @(posedge core_clk) begin
    delayed_cos <= table_cos;
    delayed_sin <= table_sin;
    weight_cos <= delayed_cos;
    weight_sin <= delayed_sin;
    operand_i <= operand[29:16];
    operand_q <= operand[13:0];
  end

  // PARTIAL PRODUCTS, EDGE 5
  logic signed [25:0] product_ic;
  logic signed [25:0] product_qs;
  logic signed [25:0] product_qc;
  logic signed [25:0] product_is;

  always_ff @(posedge core_clk) begin
    product_ic <= operand_i * weight_cos;
    product_qs <= operand_q * weight_sin;
    product_qc <= operand_q * weight_cos;
    product_is <= operand_i * weight_sin;
  end

  // COMPLEX SUMS, EDGE 6
  logic signed [26:0] sum_re;
  logic signed [26:0] sum_im;

  always_ff @(posedge core_clk) begin
    sum_re <= 27'(product_ic) + 27'(product_qs);
    sum_im <= 27'(product_qc) - 27'(product_is);
  end

  // ACCUMULATORS, EDGE 7
  logic signed [31:0] acc_re;
  logic signed [31:0] acc_im;
  logic               acc_last;

  always_ff @(posedge core_clk) begin
    if (stage_valid[6] && stage_first[6]) begin
      acc_re <= 32'(sum_re);
      acc_im <= 32'(sum_im);
    end else if (stage_valid[6]) begin
      acc_re <= acc_re + 32'(sum_re);
      acc_im <= acc_im + 32'(sum_im);
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_last <= 1'b0;
    end else begin
      acc_valid <= stage_valid[6];
      acc_last <= stage_valid[6] && stage_last[6];
    end
  end

  // RESULT, EDGE S+72
  function automatic logic [15:0] saturate(input logic signed [31:0] value);
    logic signed [16:0] scaled;
    scaled = 17'(value >>> 15);
    if (scaled[16] == scaled[15]) begin
      return scaled[15:0];
    end else if (scaled[16]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_re <= '0;
      result_im <= '0;
    end else if (acc_last) begin
      result_re <= saturate(acc_re);
      result_im <= saturate(acc_im);
    end
  end

endmodule
