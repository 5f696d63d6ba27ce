// SPI mode 0 slave, the spi_sck side of the register port.
module spi_slave (
  input  logic        spi_sck,
  input  logic        rst_pad_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        write_toggle,
  output logic [9:0]  write_addr,
  output logic [31:0] write_data,
  output logic        read_toggle,
  output logic [9:0]  read_addr,
  input  logic        read_ack_toggle,    // core_clk domain
  input  logic [31:0] read_data           // held by the core while the acknowledge is synchronized
);

  // TRANSFER CLEAR
  // The bit counter and shift register are cleared without a synchronizer
  // while spi_cs_n is high, because SCK stops between transfers. The
  // release is timed as recovery against spi_sck.
  logic clear_n;

  assign clear_n = rst_pad_n && (test_mode || !spi_cs_n);

  // BIT COUNTER AND SHIFT REGISTER
  logic [5:0]  count;      // rising edges seen in this transfer, held at 56
  logic [30:0] shift;
  logic        is_write;
  logic [9:0]  address;
  logic        ack_sync;
  logic        read_ready;

  assign read_ready = !is_write && ack_sync == read_toggle;

  always_ff @(posedge spi_sck or negedge clear_n) begin
    if (!clear_n) begin
      count    <= '0;
      shift    <= '0;
      is_write <= 1'b0;
      address  <= '0;
      spi_miso <= 1'b0;
    end else begin
      if (count != 6'd56) begin
        count <= count + 6'd1;
      end

      if (count == 6'd23) begin
        shift <= read_ready ? read_data[30:0] : 31'd0;
      end else begin
        shift <= {shift[29:0], spi_mosi};
      end

      if (count == 6'd15) begin
        is_write <= shift[14];
        address  <= {shift[8:0], spi_mosi};
      end

      if (count == 6'd23) begin
        spi_miso <= read_ready && read_data[31];
      end else if (count >= 6'd24 && count <= 6'd54) begin
        spi_miso <= !is_write && shift[30];
      end else begin
        spi_miso <= 1'b0;
      end
    end
  end

  // HELD REQUESTS
  // These are cleared by rst_n alone, so that spi_cs_n rising never
  // disturbs a word that the core has not yet taken.
  always_ff @(posedge spi_sck or negedge rst_pad_n) begin
    if (!rst_pad_n) begin
      write_toggle <= 1'b0;
      write_addr   <= '0;
      write_data   <= '0;
      read_toggle  <= 1'b0;
      read_addr    <= '0;
    end else begin
      if (count == 6'd15 && !shift[14]) begin
        read_toggle <= !read_toggle;
        read_addr   <= {shift[8:0], spi_mosi};
      end
      if (count == 6'd55 && is_write) begin
        write_toggle <= !write_toggle;
        write_addr   <= address;
        write_data   <= {shift[30:0], spi_mosi};
      end
    end
  end

  // READ ACKNOWLEDGE
  // The turnaround edges clock this synchronizer.
  cell_sync u_ack_sync (
    .clk   (spi_sck),
    .rst_n (rst_pad_n),
    .d     (read_ack_toggle),
    .q     (ack_sync)
  );

endmodule
