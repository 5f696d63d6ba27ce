# The mode comes from a file that sources this one (bf_lane_shift.sdc),
# from sign-off, or from LANE_MODE in our own flow. Mode flow is func with
# test_mode and scan_en left free as inputs, so that one set of runs closes
# the functional paths and repairs hold on the shift paths.
set mode func
if {[info exists lane_mode]} {
  set mode $lane_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(LANE_MODE)]} {
  set mode $::env(LANE_MODE)
}
if {$mode ni {func shift flow}} {
  error "bf_lane.sdc: unknown mode $mode"
}

# CORE CLOCK
if {$mode ne "shift"} {
  create_clock -name core_clk -period 7.518 [get_ports core_clk]
  set_clock_uncertainty -setup 0.226 [get_clocks core_clk]
} else {
  create_clock -name core_clk -period 40.0 [get_ports core_clk]
  set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set period [get_property [get_clocks core_clk] period]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
if {$mode eq "func"} {
  # test_mode and scan_en come from pads that the tester alone drives, and
  # both stay low for as long as the chip runs its function.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # test_mode stays high for the whole test session, so the clock gates'
  # test enables are open during every shift.
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# The clock port keeps no driving cell while the timing views are written,
# because write_timing_model would add its delay to every arc of the view.
if {![info exists ::env(WRITING_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports core_clk]
}
set_load 0.010 [all_outputs]  ;# 10 fF

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Hub to lane, each as a share of the period at the lane's pins
set_input_delay {*}$outside -max [expr {0.70 * $period}] [get_ports operand*]
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {beam_start beam_slope* beam_sample*}]
set_input_delay {*}$outside -min 0.0 [get_ports {operand* beam_start beam_slope* beam_sample*}]

# Lane to hub and filter
set_output_delay {*}$outside -max [expr {0.60 * $period}] [get_ports addr_issue*]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {issue_valid acc_valid result_re* result_im*}]
set_output_delay {*}$outside -min 0.0 [get_ports {addr_issue* issue_valid acc_valid result_re* result_im*}]

# rst_n is asserted asynchronously but released by the top's reset
# synchronizer on a core_clk edge, so its release is timed as an ordinary
# input (recovery and removal) at half the period.
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan chain
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
} elseif {$mode eq "flow"} {
  set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
}
