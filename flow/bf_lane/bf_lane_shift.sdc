set lane_mode shift
source flow/bf_lane/bf_lane.sdc
