// Shading and bank write port for the captured samples of both buses.
module snap_write (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        a_valid,
  input  logic [37:0] a_word,
  input  logic        b_valid,
  input  logic [37:0] b_word,
  output logic [1:0]  overflow_toggle,
  output logic        coef_req,
  output logic [7:0]  coef_addr,
  input  logic        coef_ack,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] coef_rdata,      // bits 31:16 are not used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  bank_busy,
  output logic [7:0]  bank_wr_en,
  output logic [7:0]  bank_wr_addr,
  output logic [31:0] bank_wr_data,
  output logic        sample_done,
  output logic [4:0]  sample_index
);

  // CROSSING FIFOS
  logic        a_ready;
  logic        b_ready;
  logic [37:0] a_head;
  logic [37:0] b_head;
  logic        a_pop;
  logic        b_pop;

  async_fifo #(.WIDTH(38)) u_fifo_a (
    .wr_clk          (adc_clk),
    .wr_rst_n        (adc_rst_n),
    .wr_valid        (a_valid),
    .wr_data         (a_word),
    .overflow_toggle (overflow_toggle[0]),
    .rd_clk          (core_clk),
    .rd_rst_n        (core_rst_n),
    .rd_pop          (a_pop),
    .rd_valid        (a_ready),
    .rd_data         (a_head)
  );

  async_fifo #(.WIDTH(38)) u_fifo_b (
    .wr_clk          (adc_clk),
    .wr_rst_n        (adc_rst_n),
    .wr_valid        (b_valid),
    .wr_data         (b_word),
    .overflow_toggle (overflow_toggle[1]),
    .rd_clk          (core_clk),
    .rd_rst_n        (core_rst_n),
    .rd_pop          (b_pop),
    .rd_valid        (b_ready),
    .rd_data         (b_head)
  );

  // WORD SELECTION
  // One multiplier shades I and then Q. A word that waits is taken in the
  // cycle that the previous write leaves, which keeps the loop at seven
  // cycles against one word every 8.7 cycles while both buses deliver.
  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    SHADE_I,
    SHADE_Q,
    ROUND,
    WRITE
  } state_t;

  state_t state;
  logic   take_b;
  logic   last_b;    // bus of the word taken last
  logic   free;
  logic   written;

  // SHADING PIPELINE
  logic               word_b;
  logic [4:0]         word_group;
  logic [4:0]         word_element;
  logic signed [13:0] factor;    // I, then Q
  logic signed [13:0] word_q;
  logic [15:0]        weight;
  logic signed [22:0] partial_high;
  logic signed [22:0] partial_low;
  logic signed [30:0] rounded;
  logic [13:0]        shaded_i;
  logic [13:0]        shaded_q;
  logic [2:0]         bank;

  // The 14 x 16 multiply is split at bit 8 of the weight and summed with the
  // rounding constant in the next cycle, because one full multiply missed
  // the core period after placement.
  assign rounded = (31'(partial_high) <<< 8) + 31'(partial_low) + 31'sd32768;
  assign bank    = word_element[2:0];

  assign written = state == WRITE && !bank_busy[bank];
  assign free    = state == IDLE || written;
  assign take_b  = b_ready && (!a_ready || !last_b);
  assign a_pop   = free && a_ready && !take_b;
  assign b_pop   = free && take_b;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state        <= IDLE;
      last_b       <= 1'b0;
      word_b       <= 1'b0;
      word_group   <= '0;
      word_element <= '0;
      factor       <= '0;
      word_q       <= '0;
      weight       <= '0;
      partial_high <= '0;
      partial_low  <= '0;
      shaded_i     <= '0;
      shaded_q     <= '0;
    end else begin
      if (a_pop || b_pop) begin
        state        <= FETCH;
        last_b       <= b_pop;
        word_b       <= b_pop;
        word_group   <= b_pop ? b_head[37:33] : a_head[37:33];
        word_element <= b_pop ? b_head[32:28] : a_head[32:28];
        factor       <= b_pop ? b_head[27:14] : a_head[27:14];
        word_q       <= b_pop ? b_head[13:0] : a_head[13:0];
      end else if (written) begin
        state <= IDLE;
      end

      if (state == FETCH && coef_ack) begin
        state  <= SHADE_I;
        weight <= coef_rdata[15:0];
      end

      if (state == SHADE_I || state == SHADE_Q) begin
        partial_high <= factor * $signed({1'b0, weight[15:8]});
        partial_low  <= factor * $signed({1'b0, weight[7:0]});
      end

      if (state == SHADE_I) begin
        state  <= SHADE_Q;
        factor <= word_q;
      end

      if (state == SHADE_Q) begin
        state    <= ROUND;
        shaded_i <= 14'(rounded >>> 16);
      end

      if (state == ROUND) begin
        state    <= WRITE;
        shaded_q <= 14'(rounded >>> 16);
      end
    end
  end

  assign coef_req  = state == FETCH;
  assign coef_addr = {2'b00, word_b, word_element};

  // BANK WRITE PORT
  // The enable goes straight from bank_busy, because the bank address
  // register takes either the lane read or this write at the next edge.
  always_comb begin
    bank_wr_en = '0;
    bank_wr_en[bank] = state == WRITE && !bank_busy[bank];
  end

  assign bank_wr_addr = {word_b, word_element[4:3], word_group};
  assign bank_wr_data = {{2{shaded_i[13]}}, shaded_i, {2{shaded_q[13]}}, shaded_q};

  // SAMPLE COMPLETION
  logic       a_last_seen;
  logic [4:0] a_last_group;
  logic       b_last_seen;
  logic [4:0] b_last_group;
  logic       last_written;

  assign last_written = written && word_element == 5'd31;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      a_last_seen  <= 1'b0;
      a_last_group <= '0;
      b_last_seen  <= 1'b0;
      b_last_group <= '0;
      sample_done  <= 1'b0;
      sample_index <= '0;
    end else begin
      sample_done <= 1'b0;
      if (last_written && !word_b) begin
        if (b_last_seen && b_last_group == word_group) begin
          sample_done  <= 1'b1;
          sample_index <= word_group;
          b_last_seen  <= 1'b0;
        end else begin
          a_last_seen  <= 1'b1;
          a_last_group <= word_group;
        end
      end
      if (last_written && word_b) begin
        if (a_last_seen && a_last_group == word_group) begin
          sample_done  <= 1'b1;
          sample_index <= word_group;
          a_last_seen  <= 1'b0;
        end else begin
          b_last_seen  <= 1'b1;
          b_last_group <= word_group;
        end
      end
    end
  end

endmodule
