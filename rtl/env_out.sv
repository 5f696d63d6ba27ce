// Log envelope of each beam, output FIFO and the forwarded out_clk bus.
module env_out (
  input  logic        env_clk,
  input  logic        core_rst_n,
  input  logic        run,           // window open or a line upstream

  input  logic        y_valid,
  input  logic [33:0] y_re,
  input  logic [33:0] y_im,
  input  logic        y_first,
  input  logic        y_last,

  output logic        out_clk_o,
  output logic [7:0]  out_data_o,
  output logic        out_line_start_o,
  output logic        out_valid_o,

  output logic        env_busy,
  output logic        line_written,
  output logic        line_sent
);

  // INPUT REGISTERS
  // The filter's result is registered here before the absolute values,
  // because the wire from the filter across the chip and a 34-bit negation
  // in one cycle missed the period at placement.
  logic        input_valid;
  logic        input_first;
  logic        input_last;
  logic [33:0] input_re;
  logic [33:0] input_im;

  always_ff @(posedge env_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_last <= 1'b0;
    end else begin
      input_valid <= y_valid;
      input_first <= y_first;
      input_last <= y_last;
    end
  end

  always_ff @(posedge env_clk) begin
    if (y_valid) begin
      input_re <= y_re;
      input_im <= y_im;
    end
  end

  // STAGE FLAGS
  // Index 0 goes with the absolute values, 1 with max and min, 2 with the
  // magnitude and 3 with the coarse normalization.
  logic [3:0] stage_valid;
  logic [3:0] stage_first;
  logic [3:0] stage_last;

  always_ff @(posedge env_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], input_valid};
      stage_first <= {stage_first[2:0], input_first};
      stage_last <= {stage_last[2:0], input_last};
    end
  end

  // MAGNITUDE
  logic [33:0] abs_re;
  logic [33:0] abs_im;

  always_ff @(posedge env_clk) begin
    if (input_valid) begin
      abs_re <= input_re[33] ? 34'd0 - input_re : input_re;
      abs_im <= input_im[33] ? 34'd0 - input_im : input_im;
    end
  end

  // (8*max + 3*min) >> 3 equals max + floor(3*min/8). The three-operand sum
  // in one cycle missed the period after the clock tree, so 3*min/8 is formed
  // for both candidates beside the compare and the magnitude is a plain sum.
  logic [35:0] triple_re;
  logic [35:0] triple_im;
  logic [33:0] larger;
  logic [32:0] smaller_part;  // floor(3 * min / 8)

  assign triple_re = {2'b00, abs_re} + {1'b0, abs_re, 1'b0};
  assign triple_im = {2'b00, abs_im} + {1'b0, abs_im, 1'b0};

  always_ff @(posedge env_clk) begin
    if (stage_valid[0]) begin
      if (abs_re >= abs_im) begin
        larger <= abs_re;
        smaller_part <= triple_im[35:3];
      end else begin
        larger <= abs_im;
        smaller_part <= triple_re[35:3];
      end
    end
  end

  logic [33:0] magnitude;

  always_ff @(posedge env_clk) begin
    if (stage_valid[1]) begin
      magnitude <= larger + 34'(smaller_part);
    end
  end

  // LOG BYTE
  // A magnitude of 2^32 or more gives p >= 32 and saturates. Below that the
  // leading one is found by shifting left in steps of 16, 8, 4, 2 and 1, and
  // p is 31 minus the shift. Each step keeps only the bits that can still
  // hold the leading one and the three below it.
  logic        zero_16;
  logic        zero_8;
  logic [18:0] shifted_16;
  logic [10:0] shifted_8;     // leading byte and the three bits below it

  assign zero_16 = magnitude[31:16] == '0;
  assign shifted_16 = zero_16 ? {magnitude[15:0], 3'b000} : magnitude[31:13];
  assign zero_8 = shifted_16[18:11] == '0;
  assign shifted_8 = zero_8 ? shifted_16[10:0] : shifted_16[18:8];

  logic [10:0] coarse;
  logic [1:0]  coarse_shift;  // shifts by 16 and 8
  logic        saturate;

  always_ff @(posedge env_clk) begin
    if (stage_valid[2]) begin
      coarse <= shifted_8;
      coarse_shift <= {zero_16, zero_8};
      saturate <= magnitude[33:32] != 2'b00;
    end
  end

  logic        zero_4;
  logic        zero_2;
  logic        zero_1;
  logic [6:0]  shifted_4;
  logic [4:0]  shifted_2;
  logic [2:0]  fraction;
  logic [4:0]  leading_zeros;
  logic [7:0]  log_byte;

  assign zero_4 = coarse[10:7] == '0;
  assign shifted_4 = zero_4 ? coarse[6:0] : coarse[10:4];
  assign zero_2 = shifted_4[6:5] == '0;
  assign shifted_2 = zero_2 ? shifted_4[4:0] : shifted_4[6:2];
  assign zero_1 = !shifted_2[4];
  assign fraction = zero_1 ? shifted_2[2:0] : shifted_2[3:1];
  assign leading_zeros = {coarse_shift, zero_4, zero_2, zero_1};

  always_comb begin
    if (saturate) begin
      log_byte = 8'd255;
    end else if (coarse[10:3] == '0) begin
      log_byte = 8'd0;
    end else begin
      log_byte = {~leading_zeros, fraction};
    end
  end

  // OUTPUT FIFO
  // One byte arrives every 16 cycles at most and one leaves every 4, so four
  // entries never fill.
  logic [9:0] fifo_entry [4];  // {last, first, byte}
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       fifo_ready;
  logic [9:0] fifo_head;
  logic       push;
  logic       update;

  assign push = stage_valid[3];
  assign fifo_ready = write_pointer != read_pointer;
  assign fifo_head = fifo_entry[read_pointer[1:0]];

  always_ff @(posedge env_clk) begin
    if (push) begin
      fifo_entry[write_pointer[1:0]] <= {stage_last[3], stage_first[3], log_byte};
    end
  end

  always_ff @(posedge env_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (update && fifo_ready) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // OUT_CLK DIVIDER
  // out_clk is the high half of the phase count. The count runs while the
  // window is open or a line is on its way, while a byte waits or is shown,
  // and for one more period after the last byte so that the host samples
  // out_valid low once. It then parks at phase 0, so the clock is low
  // whenever env_busy is low and the branch can be gated.
  logic [1:0] phase;
  logic       shown_valid;  // out_valid_o at the last out_clk rise
  logic       divider_run;

  assign divider_run = run || phase != 2'd0 || fifo_ready || out_valid_o || shown_valid;
  assign update = phase == 2'd2;
  assign out_clk_o = phase[1];

  always_ff @(posedge env_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= '0;
    end else if (divider_run) begin
      phase <= phase + 2'd1;
    end
  end

  // OUTPUT REGISTERS
  // Loaded on the core edge after the one that raises out_clk, which puts the
  // pad change about 7.5 ns after the out_clk rise and meets the -2 ns hold.
  always_ff @(posedge env_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid_o <= 1'b0;
      out_data_o <= '0;
      out_line_start_o <= 1'b0;
      shown_valid <= 1'b0;
    end else if (update) begin
      out_valid_o <= fifo_ready;
      out_data_o <= fifo_ready ? fifo_head[7:0] : 8'd0;
      out_line_start_o <= fifo_ready && fifo_head[8];
      shown_valid <= out_valid_o;
    end
  end

  // LINE EVENTS
  always_ff @(posedge env_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_written <= 1'b0;
      line_sent <= 1'b0;
    end else begin
      line_written <= push && stage_last[3];
      line_sent <= update && fifo_ready && fifo_head[9];
    end
  end

  assign env_busy = divider_run || input_valid || stage_valid != '0;

endmodule
