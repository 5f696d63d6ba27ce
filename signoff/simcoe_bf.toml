include = "signoff/simcoe_bf.limits.toml"
design = "designs/simcoe_bf.json"
patience = 4

# The routed lane's views. CI's early run points this at the placed lane's (-D).
[vars]
lane_views = "build/bf_lane/abstract"

[files]
synth = "build/simcoe_bf/results/1_synth.v"
odb = "build/simcoe_bf/results/6_final.odb"
gds = "build/simcoe_bf/results/7_chip.gds"

# PAD VIEWS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["flow/simcoe_bf/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/simcoe_bf/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/simcoe_bf/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The history SRAMs take the kit's behavioural core inside a model that also counts their
# enabled clock edges for the testbench, because no port shows an enable outside an access.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_256x64_model.sv"]

[[macro]]
name = "bf_lane"
lef = "$lane_views/bf_lane.lef"
lib = { slow_1p08V_125C = "$lane_views/bf_lane_slow.lib", typ_1p20V_25C = "$lane_views/bf_lane_typ.lib", fast_1p32V_m40C = "$lane_views/bf_lane_fast.lib" }
gds = "build/bf_lane/results/6_final.gds"

# BOARD DRIVERS
# Every input is driven on the board like an sg13g2_buf_4, in every mode.
[[timing.port]]
name = "adc_a_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "adc_b_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "adc_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_sck"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_cs_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_mosi"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ping_trig"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

# TEST MODE PORTS
# The tester drives and strobes every port on core_clk, and each board path gets half a
# shift period.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# OUTPUT PADS
[[timing.macro_pin]]
name = [
  "g_pad_out_data[0].u_pad.u_cell/pad", "g_pad_out_data[1].u_pad.u_cell/pad",
  "g_pad_out_data[2].u_pad.u_cell/pad", "g_pad_out_data[3].u_pad.u_cell/pad",
  "g_pad_out_data[4].u_pad.u_cell/pad", "g_pad_out_data[5].u_pad.u_cell/pad",
  "g_pad_out_data[6].u_pad.u_cell/pad", "g_pad_out_data[7].u_pad.u_cell/pad",
  "u_pad_out_clk.u_cell/pad", "u_pad_out_line_start.u_cell/pad", "u_pad_out_valid.u_cell/pad",
  "u_pad_irq.u_cell/pad", "u_pad_spi_miso.u_cell/pad",
]
reason = "the board loads every output with 10 pF, above the 16 mA pad's Liberty max_capacitance but inside its delay tables"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ctrl.u_spi.*"]
reason = "the spi_sck domain has no reset synchronizer because SCK runs only in a transfer; rst_n clears it at once and its release is timed as recovery against spi_sck, at least 100 ns before spi_cs_n falls"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted at once, released through the two-flop reset synchronizers of core_clk and adc_clk"

[[crossing]]
scheme = "synchroniser"
from = ["ping_trig"]
reason = "asynchronous trigger input, two-flop synchronizer in core_clk ahead of the edge detector"

[[crossing]]
scheme = "synchroniser"
from = ["u_snap_write.u_fifo_*.wr_gray"]
reason = "adc_clk to core_clk FIFO write pointer, Gray coded so one bit changes per write"

[[crossing]]
scheme = "synchroniser"
from = ["u_snap_write.u_fifo_*.rd_gray"]
reason = "core_clk to adc_clk FIFO read pointer, Gray coded so one bit changes per read"

[[crossing]]
scheme = "qualified"
from = ["u_snap_write.u_fifo_*.store*"]
reason = "FIFO words, written on the adc_clk edge that moves the write pointer and registered in core_clk only on the edge after the pointer's second synchronizer stage, at least two core_clk periods after the first stage took the pointer; the word's path is held to one core_clk period"

[[crossing]]
scheme = "synchroniser"
from = ["u_adc_a.fault_toggle", "u_adc_b.fault_toggle"]
reason = "frame fault toggles of both buses, one change per fault, into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_snap_write.u_fifo_*.overflow_toggle"]
reason = "FIFO overflow toggles, one change per dropped word, into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_spi.write_toggle", "u_ctrl.u_spi.read_toggle"]
reason = "SPI write and read request toggles from spi_sck into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_spi.write_addr", "u_ctrl.u_spi.write_data", "u_ctrl.u_spi.read_addr"]
reason = "request address and data, held in spi_sck until the next transfer and read in core_clk only after the request toggle has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.read_ack_toggle"]
reason = "read acknowledge toggle from core_clk into spi_sck, clocked by the turnaround edges"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.read_data"]
reason = "read word, held in core_clk while the acknowledge is pending and loaded into the SPI shift register only once the acknowledge has passed its synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the four scan chains are stitched after placement, from the adc_b_data[3:0] pads through each lane's chain to the output test muxes of out_data[3:0], whose RTL inputs are tied low"

# REGISTERS RENAMED BY SYNTHESIS
[[retimed]]
registers = ["u_adc_a.x1_line*", "u_adc_a.x2_line*", "u_adc_b.x1_line*", "u_adc_b.x2_line*"]
reason = "synthesis keeps each 32-word line buffer as one 384-bit register (x1_line[0][0] to x1_line[0][383]), so its flops find no partner by name in the RTL's x1_line[31:0][11:0]"
