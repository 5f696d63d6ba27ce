// Eight-word clock-crossing FIFO with Gray-coded pointers.
module async_fifo #(
  parameter int WIDTH = 38
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             overflow_toggle,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  // WRITE SIDE
  logic [WIDTH-1:0] store [8];
  logic [3:0]       wr_bin;
  logic [3:0]       wr_gray;
  logic [3:0]       rd_gray_sync;
  logic             full;

  assign full = wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]};

  always_ff @(posedge wr_clk) begin
    if (wr_valid && !full) begin
      store[wr_bin[2:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin          <= '0;
      wr_gray         <= '0;
      overflow_toggle <= 1'b0;
    end else if (wr_valid && full) begin
      overflow_toggle <= !overflow_toggle;
    end else if (wr_valid) begin
      wr_bin  <= wr_bin + 4'd1;
      wr_gray <= (wr_bin + 4'd1) ^ ((wr_bin + 4'd1) >> 1);
    end
  end

  // READ SIDE
  logic [3:0] rd_bin;
  logic [3:0] rd_gray;
  logic [3:0] wr_gray_sync;

  assign rd_valid = rd_gray != wr_gray_sync;
  assign rd_data  = store[rd_bin[2:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop && rd_valid) begin
      rd_bin  <= rd_bin + 4'd1;
      rd_gray <= (rd_bin + 4'd1) ^ ((rd_bin + 4'd1) >> 1);
    end
  end

  // POINTER SYNCHRONIZERS
  for (genvar k = 0; k < 4; k++) begin : g_sync
    cell_sync u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[k]),
      .q     (wr_gray_sync[k])
    );

    cell_sync u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[k]),
      .q     (rd_gray_sync[k])
    );
  end

endmodule
