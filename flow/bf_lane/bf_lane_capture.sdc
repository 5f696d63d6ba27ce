set lane_mode shift
source flow/bf_lane/bf_lane.sdc

# CAPTURE
# scan_en is held low for the capture pulse, so every flop takes its
# functional input at the test clock with test_mode still high.
set_case_analysis 0 [get_ports scan_en]
