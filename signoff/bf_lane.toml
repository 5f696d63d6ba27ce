include = "signoff/bf_lane.limits.toml"
design = "designs/bf_lane.json"

[files]
synth = "build/bf_lane/results/1_synth.v"
odb = "build/bf_lane/results/6_final.odb"
gds = "build/bf_lane/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/bf_lane/bf_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bf_lane/bf_lane_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/bf_lane/bf_lane_capture.sdc"]

# PORT BUDGETS
# The lane's SDC takes these as shares of the functional period (7.518 ns).
# Every port is driven by sg13g2_buf_4 and loaded with 10 fF.
[[timing.port]]
name = "*"
input_ns = [0.0, 3.759]        # 50%
output_ns = [0.0, 3.759]       # 50%
driver = "sg13g2_buf_4"
load_ff = 10

# The crossbar takes 70% of the period from the bank read register to the
# lane's operand pins.
[[timing.port]]
name = "operand*"
input_ns = [0.0, 5.262]        # 70%

# The bank address register in the hub is edge 1 of the lane pipeline.
[[timing.port]]
name = "addr_issue*"
output_ns = [0.0, 4.51]        # 60%

# NETLIST
# The bank word carries each 14-bit sample sign-extended to 16 bits. The
# lane registers bits 29:16 and 13:0, whose top bits are the signs, so the
# two copies above each sample are never read.
[[allow]]
what = "unread_input"
names = ["operand[14]", "operand[15]", "operand[30]", "operand[31]"]
reason = "sign-extension copies of the 14-bit I and Q samples in the 32-bit bank word; bits 13 and 29 already carry the signs"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "the scan chain is stitched after synthesis; scan_out is tied low in the RTL"

# POWER
# The lane is tested by its own bench, whose single run (tests/cases/lane)
# streams beams through the lane at the functional clock. The lane's power
# is that run's activity.
[power]
mode = "func"
workload = "case=lane"
