// Matched filter that correlates each beam's last 16 samples with the chirp taps.
module mf_core #(
  parameter int N_LANES = 4
) (
  input  logic                  mf_clk,
  input  logic                  core_rst_n,

  input  logic [N_LANES*16-1:0] lane_re,
  input  logic [N_LANES*16-1:0] lane_im,

  input  logic                  mf_slot,
  input  logic [2:0]            mf_lane,
  input  logic [6:0]            mf_beam,
  input  logic                  mf_first,
  input  logic                  mf_last,
  input  logic [3:0]            mf_count,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]            mf_sample,  // only m mod 16 addresses the history
  // verilator lint_on UNUSEDSIGNAL

  output logic [3:0]            tap_index,
  input  logic [23:0]           tap_value,

  output logic                  y_valid,
  output logic [33:0]           y_re,
  output logic [33:0]           y_im,
  output logic                  y_first,
  output logic                  y_last,
  output logic                  mf_busy
);

  typedef struct packed {
    logic valid;
    logic first;       // first term of a beam
    logic last;        // last term of a beam
    logic beam_first;
    logic beam_last;
  } term_t;

  typedef struct packed {
    logic       keep;     // lag within the line count
    logic       current;  // lag 0, taken from the capture register
    logic       high;     // odd sample of the history word
    logic [1:0] sram;
  } pick_t;

  // SLOT CAPTURE
  logic [31:0] lane_sample;

  always_comb begin
    lane_sample = '0;
    for (int k = 0; k < N_LANES; k++) begin
      if (mf_lane == 3'(k)) begin
        lane_sample = {lane_re[k*16 +: 16], lane_im[k*16 +: 16]};
      end
    end
  end

  logic [31:0] current;      // X_b(m) as {re, im}
  logic [6:0]  beam;
  logic        beam_first;
  logic        beam_last;
  logic [3:0]  line_sample;  // m mod 16
  logic [3:0]  line_count;   // n, held at 15 by the sequencer

  always_ff @(posedge mf_clk) begin
    if (mf_slot) begin
      current <= lane_sample;
    end
  end

  always_ff @(posedge mf_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beam <= '0;
      beam_first <= 1'b0;
      beam_last <= 1'b0;
      line_sample <= '0;
      line_count <= '0;
    end else if (mf_slot) begin
      beam <= mf_beam;
      beam_first <= mf_first;
      beam_last <= mf_last;
      if (mf_first) begin
        line_sample <= mf_sample[3:0];
        line_count <= mf_count;
      end
    end
  end

  // SLOT STEPS
  logic       active;
  logic [3:0] step;

  always_ff @(posedge mf_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active <= 1'b0;
      step <= '0;
    end else if (mf_slot) begin
      active <= 1'b1;
      step <= '0;
    end else if (active) begin
      active <= step != 4'd15;
      step <= step + 4'd1;
    end
  end

  // HISTORY ACCESS
  // Reads run on even steps from the word that holds sample m, so the lag 0
  // term comes first and the capture register is free again by the next slot.
  // The write of X_b(m) follows in step 1. It only touches the half that this
  // beam takes from the capture register, so its order against the reads is free.
  logic [2:0] beam_sram;
  logic       issue_read;
  logic       issue_write;

  assign beam_sram[0] = beam[6:5] == 2'd0;
  assign beam_sram[1] = beam[6:5] == 2'd1;
  assign beam_sram[2] = beam[6:5] == 2'd2;
  assign issue_read = active && !step[0];
  assign issue_write = active && step == 4'd1;

  logic [2:0]  sram_enable;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic        sram_high;    // write mask selects the odd sample
  logic [31:0] sram_wdata;
  logic [2:0]  read_pending;

  always_ff @(posedge mf_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sram_enable <= '0;
      sram_write <= 1'b0;
      sram_addr <= '0;
      sram_high <= 1'b0;
      read_pending <= '0;
    end else begin
      sram_enable <= (issue_read || issue_write) ? beam_sram : 3'b000;
      sram_write <= issue_write;
      if (issue_read) begin
        sram_addr <= {beam[4:0], line_sample[3:1] + step[3:1]};
      end else if (issue_write) begin
        sram_addr <= {beam[4:0], line_sample[3:1]};
        sram_high <= line_sample[0];
      end
      read_pending <= sram_write ? 3'b000 : sram_enable;
    end
  end

  always_ff @(posedge mf_clk) begin
    if (issue_write) begin
      sram_wdata <= current;
    end
  end

  logic [63:0] sram_wmask;
  logic [63:0] rdata_0;
  logic [63:0] rdata_1;
  logic [63:0] rdata_2;

  assign sram_wmask = {{32{sram_high}}, {32{!sram_high}}};

  sram_256x64 u_history_0 (
    .clk    (mf_clk),
    .enable (sram_enable[0]),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  ({sram_wdata, sram_wdata}),
    .wmask  (sram_wmask),
    .rdata  (rdata_0)
  );

  sram_256x64 u_history_1 (
    .clk    (mf_clk),
    .enable (sram_enable[1]),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  ({sram_wdata, sram_wdata}),
    .wmask  (sram_wmask),
    .rdata  (rdata_1)
  );

  sram_256x64 u_history_2 (
    .clk    (mf_clk),
    .enable (sram_enable[2]),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  ({sram_wdata, sram_wdata}),
    .wmask  (sram_wmask),
    .rdata  (rdata_2)
  );

  // Each SRAM has its own read register, placed at its outputs.
  logic [63:0] history_0;
  logic [63:0] history_1;
  logic [63:0] history_2;

  always_ff @(posedge mf_clk) begin
    if (read_pending[0]) begin
      history_0 <= rdata_0;
    end
    if (read_pending[1]) begin
      history_1 <= rdata_1;
    end
    if (read_pending[2]) begin
      history_2 <= rdata_2;
    end
  end

  // TERM PIPELINE
  // Stage 0 is set up in the step, stage 1 asks for the tap and stage 2
  // picks the operands. Stages 3 to 6 go with the operand, product, sum and
  // accumulator registers.
  logic [3:0]      lag;
  term_t [6:0]     term;
  pick_t [2:0]     pick;
  logic [3:0]      term_lag;

  assign lag = {3'b000, line_sample[0]} - step;

  always_ff @(posedge mf_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      term <= '0;
      pick <= '0;
      term_lag <= '0;
      tap_index <= '0;
    end else begin
      term[0].valid <= active;
      term[0].first <= step == 4'd0;
      term[0].last <= step == 4'd15;
      term[0].beam_first <= beam_first;
      term[0].beam_last <= beam_last;
      term[6:1] <= term[5:0];

      pick[0].keep <= (lag <= line_count);
      pick[0].current <= lag == 4'd0;
      pick[0].high <= step[0];
      pick[0].sram <= beam[6:5];
      pick[2:1] <= pick[1:0];

      term_lag <= lag;
      tap_index <= 4'd15 - term_lag;
    end
  end

  // OPERANDS
  logic [63:0] history_word;
  logic [31:0] sample;

  always_comb begin
    case (pick[2].sram)
      2'd0:    history_word = history_0;
      2'd1:    history_word = history_1;
      default: history_word = history_2;
    endcase
  end

  always_comb begin
    sample = pick[2].high ? history_word[63:32] : history_word[31:0];
    if (pick[2].current) begin
      sample = current;
    end
    if (!pick[2].keep) begin
      sample = '0;
    end
  end

  // The MAC uses three products instead of four, which saves about 600
  // cells. The pre-sums are formed here and tap_sum is 13 bits because
  // rI + rQ reaches -4096.
  //   k1 = rI(Xre + Xim), k2 = Xre(rI + rQ), k3 = Xim(rI - rQ)
  //   Re = k1 - k3, Im = k1 - k2
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [11:0] tap_value_i;
  logic signed [11:0] tap_value_q;

  assign sample_re = sample[31:16];
  assign sample_im = sample[15:0];
  assign tap_value_i = tap_value[23:12];
  assign tap_value_q = tap_value[11:0];

  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic signed [16:0] operand_sum;  // Xre + Xim
  logic signed [11:0] tap_i;
  logic signed [12:0] tap_sum;      // rI + rQ
  logic signed [12:0] tap_diff;     // rI - rQ

  always_ff @(posedge mf_clk) begin
    if (term[2].valid) begin
      operand_re <= sample_re;
      operand_im <= sample_im;
      operand_sum <= sample_re + sample_im;
      tap_i <= tap_value_i;
      tap_sum <= tap_value_i + tap_value_q;
      tap_diff <= tap_value_i - tap_value_q;
    end
  end

  // COMPLEX MAC
  logic signed [28:0] product_1;
  logic signed [28:0] product_2;
  logic signed [28:0] product_3;
  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;
  logic signed [33:0] acc_re;
  logic signed [33:0] acc_im;

  always_ff @(posedge mf_clk) begin
    if (term[3].valid) begin
      product_1 <= tap_i * operand_sum;
      product_2 <= tap_sum * operand_re;
      product_3 <= tap_diff * operand_im;
    end
  end

  always_ff @(posedge mf_clk) begin
    if (term[4].valid) begin
      sum_re <= product_1 - product_3;
      sum_im <= product_1 - product_2;
    end
  end

  always_ff @(posedge mf_clk) begin
    if (term[5].valid) begin
      if (term[5].first) begin
        acc_re <= 34'(sum_re);
        acc_im <= 34'(sum_im);
      end else begin
        acc_re <= acc_re + 34'(sum_re);
        acc_im <= acc_im + 34'(sum_im);
      end
    end
  end

  // BEAM OUTPUT
  logic beam_done;

  assign beam_done = term[6].valid && term[6].last;

  always_ff @(posedge mf_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      y_valid <= 1'b0;
      y_re <= '0;
      y_im <= '0;
      y_first <= 1'b0;
      y_last <= 1'b0;
    end else begin
      y_valid <= beam_done;
      if (beam_done) begin
        y_re <= acc_re;
        y_im <= acc_im;
        y_first <= term[6].beam_first;
        y_last <= term[6].beam_last;
      end
    end
  end

  logic terms_pending;

  assign terms_pending = term[0].valid || term[1].valid || term[2].valid || term[3].valid || term[4].valid || term[5].valid || term[6].valid;
  assign mf_busy = mf_slot || active || terms_pending || y_valid;

endmodule
