// Crossbar between the lanes and the snapshot banks.
module bank_xbar #(
  parameter int N_LANES = 4
) (
  input  logic [N_LANES-1:0][7:0]  lane_addr,       // addr_issue of every lane
  input  logic [7:0]               bank_busy,
  input  logic [7:0][2:0]          bank_lane,
  input  logic [N_LANES-1:0][2:0]  lane_bank,
  input  logic [7:0][31:0]         bank_data,       // rd_data of every bank
  output logic [7:0]               bank_rd_en,
  output logic [7:0][7:0]          bank_rd_addr,
  output logic [N_LANES-1:0][31:0] lane_operand
);

  assign bank_rd_en = bank_busy;

  // ADDRESSES TO BANKS
  always_comb begin
    bank_rd_addr = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (bank_lane[bank] == 3'(lane)) begin
          bank_rd_addr[bank] = lane_addr[lane];
        end
      end
    end
  end

  // OPERANDS TO LANES
  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_operand[lane] = bank_data[lane_bank[lane]];
    end
  end

endmodule
