// Snapshot bank: one SRAM with its address register and read register.
module snap_bank (
  input  logic        core_clk,
  input  logic        seq_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,         // also disables the assertions
  /* verilator lint_on SYNCASYNCNET */
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data
);

  // ADDRESS REGISTER, EDGE 1
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_data;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access <= rd_en || wr_en;
      access_write <= wr_en && !rd_en;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rd_en) begin
      access_addr <= rd_addr;
    end else if (wr_en) begin
      access_addr <= wr_addr;
    end
  end

  always_ff @(posedge core_clk) begin
    if (wr_en && !rd_en) begin
      access_data <= wr_data;
    end
  end

  // SRAM, EDGE 2
  logic [31:0] sram_rdata;

  sram_256x32 u_sram (
    .clk    (core_clk),
    .enable (access),
    .write  (access_write),
    .addr   (access_addr),
    .wdata  (access_data),
    .wmask  (32'hffff_ffff),
    .rdata  (sram_rdata)
  );

  logic read_done;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= access && !access_write;
    end
  end

  // READ REGISTER, EDGE 3
  always_ff @(posedge seq_clk) begin
    if (read_done) begin
      rd_data <= sram_rdata;
    end
  end

  // The lane schedule already keeps writes off busy banks, so a collision is a design error.
`ifndef SYNTHESIS
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !(rd_en && wr_en));
`endif

endmodule
