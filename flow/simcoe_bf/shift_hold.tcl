# HOLD IN SCAN SHIFT
# In shift the adc_clk and spi_sck domains run on core_clk through the test clock muxes, and the
# tester's ports have no minimum delay, so chain hops between domains and the input paths meet
# hold checks that the flow's own mode does not see. This session reads the shift constraints
# alone and repairs hold only, which adds delay on scan data and input paths.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
read_sdc $::env(SIMCOE_BF_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_connect
check_placement
report_worst_slack -min -digits 3
write_db $::env(RESULTS_DIR)/4_cts.odb
