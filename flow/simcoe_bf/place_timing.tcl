# PLACED TIMING
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/place_setup_ends.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {cap slew fanout} -digits 3 \
  > $reports/place_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/place_hold_ends.txt

# CROSSBAR
# Bank read register to lane operand pin, held by the specification to 70% of the period.
report_checks -path_delay max -corner slow -to [get_pins u_lane_*/operand*] -group_path_count 5 \
  -fields {cap slew fanout} -digits 3 > $reports/place_crossbar.txt

# ELECTRICAL
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_checks.txt
