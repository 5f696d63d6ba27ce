// Control unit: SPI registers, coefficient memory, ping window, interrupt and counters.
module ctrl #(
  parameter int N_LANES = 4
) (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               spi_sck,
  input  logic               rst_pad_n,
  input  logic               test_mode,
  input  logic               spi_cs_n,
  input  logic               spi_mosi,
  output logic               spi_miso,
  input  logic               ping_trig,
  output logic               irq,
  output logic [N_LANES-1:0] lane_clk_en,
  output logic               seq_clk_en,
  output logic               mf_clk_en,
  output logic               env_clk_en,
  output logic               env_run,
  input  logic               sample_done,
  input  logic [4:0]         sample_index,
  output logic               range_start,
  output logic [4:0]         range_sample,
  output logic [3:0]         range_count,
  input  logic               seq_busy,
  input  logic               mf_busy,
  input  logic               env_busy,
  input  logic               line_written,
  input  logic               line_sent,
  input  logic               lane0_issue,
  input  logic               lane0_acc,
  input  logic [1:0]         fault_toggle,
  input  logic [1:0]         overflow_toggle,
  input  logic               shade_coef_req,
  input  logic [7:0]         shade_coef_addr,
  output logic               shade_coef_ack,
  input  logic               slope_coef_req,
  input  logic [7:0]         slope_coef_addr,
  output logic               slope_coef_ack,
  output logic [31:0]        coef_rdata,
  input  logic [3:0]         tap_index,
  output logic [23:0]        tap_value
);

  // SPI SLAVE
  logic        write_toggle;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic        read_toggle;
  logic [9:0]  read_addr;
  logic        read_ack_toggle;
  logic [31:0] read_data;

  spi_slave u_spi (
    .spi_sck         (spi_sck),
    .rst_pad_n       (rst_pad_n),
    .test_mode       (test_mode),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .write_toggle    (write_toggle),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .read_toggle     (read_toggle),
    .read_addr       (read_addr),
    .read_ack_toggle (read_ack_toggle),
    .read_data       (read_data)
  );

  // SPI REQUESTS
  // The held address and data are read only while the synchronized toggle
  // differs from the last one served.
  logic write_sync;
  logic read_sync;
  logic write_seen;
  logic read_seen;

  cell_sync u_write_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_toggle),
    .q     (write_sync)
  );

  cell_sync u_read_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (read_toggle),
    .q     (read_sync)
  );

  logic       write_pending;
  logic       read_pending;
  logic [9:0] spi_addr;
  logic       spi_is_coef;
  logic       spi_coef_req;
  logic       spi_coef_ack;
  logic       spi_step;
  logic       csr_write;
  logic       csr_read;

  assign write_pending = write_sync != write_seen;
  assign read_pending  = read_sync != read_seen;
  assign spi_addr      = write_pending ? write_addr : read_addr;
  assign spi_is_coef   = spi_addr[9:8] == 2'b01;
  assign spi_coef_req  = (write_pending || read_pending) && spi_is_coef;
  assign spi_step      = (write_pending || read_pending) && (!spi_is_coef || spi_coef_ack);
  assign csr_write     = spi_step && write_pending && !spi_is_coef;
  assign csr_read      = spi_step && !write_pending;

  // COEFFICIENT MEMORY
  // Each access takes three cycles: address to the SRAM, output into a
  // register beside the macro, then the acknowledge. The register keeps the
  // SRAM's 5.2 ns output delay off the long wires to the requesters.
  typedef enum logic [1:0] {
    GRANT_SLOPE,
    GRANT_SHADE,
    GRANT_SPI
  } grant_t;

  logic [1:0]  coef_stage;
  grant_t      grant;
  grant_t      select;
  logic        coef_enable;
  logic        coef_write;
  logic [7:0]  coef_addr;
  logic [31:0] sram_rdata;

  always_comb begin
    if (slope_coef_req) begin
      select = GRANT_SLOPE;
    end else if (shade_coef_req) begin
      select = GRANT_SHADE;
    end else begin
      select = GRANT_SPI;
    end
  end

  always_comb begin
    case (select)
      GRANT_SLOPE: coef_addr = slope_coef_addr;
      GRANT_SHADE: coef_addr = shade_coef_addr;
      default:     coef_addr = spi_addr[7:0];
    endcase
  end

  assign coef_enable = coef_stage == 2'd0 && (slope_coef_req || shade_coef_req || spi_coef_req);
  assign coef_write  = select == GRANT_SPI && write_pending;

  sram_256x32 u_coef (
    .clk    (core_clk),
    .enable (coef_enable),
    .write  (coef_write),
    .addr   (coef_addr),
    .wdata  (write_data),
    .wmask  (32'hffff_ffff),
    .rdata  (sram_rdata)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coef_stage <= '0;
      grant      <= GRANT_SLOPE;
      coef_rdata <= '0;
    end else begin
      case (coef_stage)
        2'd0: begin
          if (coef_enable) begin
            coef_stage <= 2'd1;
            grant      <= select;
          end
        end
        2'd1: begin
          coef_stage <= 2'd2;
          coef_rdata <= sram_rdata;
        end
        default: begin
          coef_stage <= 2'd0;
        end
      endcase
    end
  end

  assign slope_coef_ack = coef_stage == 2'd2 && grant == GRANT_SLOPE;
  assign shade_coef_ack = coef_stage == 2'd2 && grant == GRANT_SHADE;
  assign spi_coef_ack   = coef_stage == 2'd2 && grant == GRANT_SPI;

  // PING TRIGGER
  // The edge detector ignores the synchronizer's first two cycles after
  // reset, so a trigger pin already high at release is not taken as an edge.
  logic       trig_sync;
  logic       trig_last;
  logic [1:0] trig_warmup;
  logic       trig_edge;

  cell_sync u_trig_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ping_trig),
    .q     (trig_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trig_warmup <= '0;
      trig_last   <= 1'b1;
    end else begin
      trig_warmup <= {trig_warmup[0], 1'b1};
      if (trig_warmup[1]) begin
        trig_last <= trig_sync;
      end
    end
  end

  assign trig_edge = trig_sync && !trig_last;

  // ADC DOMAIN EVENTS
  logic [3:0] adc_toggle;
  logic [3:0] adc_sync;
  logic [3:0] adc_last;
  logic [3:0] adc_event;

  assign adc_toggle = {overflow_toggle, fault_toggle};

  for (genvar k = 0; k < 4; k++) begin : g_adc_sync
    cell_sync u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (adc_toggle[k]),
      .q     (adc_sync[k])
    );
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      adc_last <= '0;
    end else begin
      adc_last <= adc_sync;
    end
  end

  assign adc_event = adc_sync ^ adc_last;

  // CONTROL REGISTERS
  logic        trig_enable;
  logic [15:0] ping_ranges;
  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;
  logic [6:0]  irq_events;
  logic [6:0]  irq_clear;
  logic [23:0] taps [16];
  logic        spi_ping;
  logic        spi_stop;

  assign spi_ping  = csr_write && write_addr == 10'h001 && write_data[0];
  assign spi_stop  = csr_write && write_addr == 10'h001 && write_data[1];
  assign irq_clear = csr_write && write_addr == 10'h004 ? write_data[6:0] : 7'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trig_enable <= 1'b1;
      ping_ranges <= 16'h0040;
      irq_enable  <= '0;
      irq_status  <= '0;
      irq         <= 1'b0;
    end else begin
      if (csr_write && write_addr == 10'h001) begin
        trig_enable <= write_data[2];
      end
      if (csr_write && write_addr == 10'h002) begin
        ping_ranges <= write_data[15:0];
      end
      if (csr_write && write_addr == 10'h005) begin
        irq_enable <= write_data[6:0];
      end
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq        <= (irq_status & irq_enable) != 7'd0;
    end
  end

  // CHIRP TAPS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int k = 0; k < 16; k++) begin
        taps[k] <= '0;
      end
      tap_value <= '0;
    end else begin
      if (csr_write && write_addr[9:4] == 6'h01) begin
        taps[write_addr[3:0]] <= {write_data[27:16], write_data[11:0]};
      end
      tap_value <= taps[tap_index];
    end
  end

  // PING SEQUENCER
  logic window_open;
  logic line_busy;
  logic warm;
  logic gates_closed;
  logic done_event;
  logic overrun_event;
  logic trig_ignored_event;

  ping_seq #(.N_LANES(N_LANES)) u_ping (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .trigger            (spi_ping || (trig_edge && trig_enable)),
    .stop               (spi_stop),
    .ping_ranges        (ping_ranges),
    .sample_done        (sample_done),
    .sample_index       (sample_index),
    .seq_busy           (seq_busy),
    .mf_busy            (mf_busy),
    .env_busy           (env_busy),
    .line_sent          (line_sent),
    .range_start        (range_start),
    .range_sample       (range_sample),
    .range_count        (range_count),
    .lane_clk_en        (lane_clk_en),
    .seq_clk_en         (seq_clk_en),
    .mf_clk_en          (mf_clk_en),
    .env_clk_en         (env_clk_en),
    .env_run            (env_run),
    .window_open        (window_open),
    .line_busy          (line_busy),
    .warm               (warm),
    .gates_closed       (gates_closed),
    .done_event         (done_event),
    .overrun_event      (overrun_event),
    .trig_ignored_event (trig_ignored_event)
  );

  assign irq_events = {trig_ignored_event, adc_event, overrun_event, done_event};

  // PERFORMANCE COUNTERS
  logic        range_counting;
  logic [15:0] range_cycles;
  logic [15:0] perf_range;
  logic        latency_armed;
  logic        latency_counting;
  logic [7:0]  latency_cycles;
  logic [7:0]  perf_latency;
  logic        issue_last;
  logic        acc_last;
  logic [15:0] line_count;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      range_counting <= 1'b0;
      range_cycles   <= '0;
      perf_range     <= '0;
      line_count     <= '0;
    end else begin
      if (range_start) begin
        range_counting <= 1'b1;
        range_cycles   <= 16'd1;
      end else if (range_counting && line_written) begin
        range_counting <= 1'b0;
        perf_range     <= range_cycles;
      end else if (range_counting && range_cycles != 16'hffff) begin
        range_cycles <= range_cycles + 16'd1;
      end
      if (line_sent) begin
        line_count <= line_count + 16'd1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_last       <= 1'b0;
      acc_last         <= 1'b0;
      latency_armed    <= 1'b0;
      latency_counting <= 1'b0;
      latency_cycles   <= '0;
      perf_latency     <= '0;
    end else begin
      issue_last <= lane0_issue;
      acc_last   <= lane0_acc;
      if (range_start) begin
        latency_armed    <= 1'b1;
        latency_counting <= 1'b0;
      end else if (latency_armed && lane0_issue && !issue_last) begin
        latency_armed    <= 1'b0;
        latency_counting <= 1'b1;
        latency_cycles   <= 8'd1;
      end else if (latency_counting && lane0_acc && !acc_last) begin
        latency_counting <= 1'b0;
        perf_latency     <= latency_cycles;
      end else if (latency_counting && latency_cycles != 8'hff) begin
        latency_cycles <= latency_cycles + 8'd1;
      end
    end
  end

  // REGISTER READ
  logic [31:0] csr_value;

  always_comb begin
    csr_value = '0;
    if (read_addr[9:4] == 6'h01) begin
      csr_value = {4'd0, taps[read_addr[3:0]][23:12], 4'd0, taps[read_addr[3:0]][11:0]};
    end else begin
      case (read_addr)
        10'h000: csr_value = 32'h5BF0_0001;
        10'h001: csr_value = {29'd0, trig_enable, 2'b00};
        10'h002: csr_value = {16'd0, ping_ranges};
        10'h003: csr_value = {25'd0, 3'(N_LANES), gates_closed, warm, line_busy, window_open};
        10'h004: csr_value = {25'd0, irq_status};
        10'h005: csr_value = {25'd0, irq_enable};
        10'h006: csr_value = {16'd0, perf_range};
        10'h007: csr_value = {24'd0, perf_latency};
        10'h008: csr_value = {16'd0, line_count};
        default: csr_value = '0;
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_seen      <= 1'b0;
      read_seen       <= 1'b0;
      read_data       <= '0;
      read_ack_toggle <= 1'b0;
    end else if (spi_step && write_pending) begin
      write_seen <= write_sync;
    end else if (csr_read) begin
      read_seen       <= read_sync;
      read_data       <= spi_is_coef ? coef_rdata : csr_value;
      read_ack_toggle <= !read_ack_toggle;
    end
  end

endmodule
