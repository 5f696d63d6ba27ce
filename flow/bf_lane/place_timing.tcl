set mode $::env(LANE_MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set reports $::env(LANE_REPORTS)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(LANE_ODB)
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set report $reports/place_timing_$mode.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 2 -digits 3 >> $report
puts "place_timing.tcl: mode $mode, worst setup slack [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]] ns,\
  total [format %.3f [expr {1e9 * [sta::total_negative_slack_cmd max]}]] ns"
