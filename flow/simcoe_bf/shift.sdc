source /opt/signoff/sdc.tcl

# CORE CLOCK
# In scan shift every domain runs on the core_clk pad through the test clock muxes.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# TEST CONTROLS
# The tester holds rst_n high through shift, and the reset synchronizers pass it straight in
# test mode, so its removal checks against the late gated branches would only draw delay onto the
# reset tree that func then pays for in recovery.
set_case_analysis 1 [get_ports rst_n]
# test_mode high selects core_clk in the test clock muxes, opens every clock gate and bypasses
# the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# scan_en is a tester input like the others, so its arrival at every SCE pin through the
# test_mode gate is checked against the shift period, with the capture paths beside the shift
# paths.

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# BOARD DRIVERS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# BOARD LOADS
set_load 10.0 [get_ports {out_data[*] out_clk out_line_start out_valid irq spi_miso}]

# PORTS
# The tester drives every input and strobes every output on core_clk, and each board path gets
# half a shift period, so a chain bit is set up well before the next shift edge.
set shift_inputs [get_ports {adc_a_data[*] adc_clk adc_a_fsync adc_b_data[*] adc_b_fsync spi_sck spi_cs_n spi_mosi ping_trig scan_en}]
set_input_delay -clock core_clk -max 20.0 $shift_inputs
set_input_delay -clock core_clk -min 0.0 $shift_inputs
set_output_delay -clock core_clk -max 20.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0 [all_outputs]
