rtl/cell_clock_gate.sv
rtl/cell_clock_mux.sv
rtl/cell_sync.sv
rtl/cell_reset_sync.sv
rtl/cell_scan_enable.sv
rtl/pad_in.sv
rtl/pad_out.sv
rtl/pad_supply.sv
rtl/sram_256x32.sv
rtl/sram_256x64.sv
rtl/bf_clocks.sv
rtl/adc_front.sv
rtl/async_fifo.sv
rtl/snap_write.sv
rtl/spi_slave.sv
rtl/ping_seq.sv
rtl/ctrl.sv
rtl/snap_bank.sv
rtl/lane_seq.sv
rtl/bank_xbar.sv
rtl/bf_lane_trig.sv
rtl/bf_lane.sv
rtl/mf_core.sv
rtl/env_out.sv
rtl/simcoe_bf.sv
