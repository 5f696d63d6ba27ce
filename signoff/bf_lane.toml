include = "signoff/bf_lane.limits.toml"
design = "designs/bf_lane.json"

[files]
synth = "build/bf_lane/results/1_synth.v"
odb = "build/bf_lane/results/6_final.odb"
gds = "build/bf_lane/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/bf_lane/bf_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bf_lane/bf_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out"]
stage = "layout"
reason = "the scan chain is stitched after synthesis; scan_out is tied low in the RTL"
