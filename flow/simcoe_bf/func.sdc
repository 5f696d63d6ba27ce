source /opt/signoff/sdc.tcl

# MODE
# Sign-off reads this file as mode func. The flow sets SIMCOE_BF_MODE to flow, which is func
# with test_mode and scan_en left free, so that repair buffers both nets and the scan shift
# paths get hold repair in the same runs.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SIMCOE_BF_MODE)]} {
  set mode $::env(SIMCOE_BF_MODE)
}
if {$mode ni {func flow}} {
  error "func.sdc: unknown mode $mode"
}

# CORE CLOCK
create_clock -name core_clk -period 7.518 [get_ports core_clk]
set_clock_uncertainty -setup 0.226 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# OUTPUT CLOCK
# out_clk is core_clk / 4 from the phase register in u_env. It is defined on the port behind the
# output pad, because a generated clock on the divider's own Q pin stops the tree builder.
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 4 [get_ports out_clk]
set_clock_uncertainty -setup 0.903 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# ADC CLOCK
# In mode flow the scan chains join the adc_clk and spi_sck domains to core_clk, and those hops
# are real paths only in shift, where every domain runs on core_clk. Both clocks then get a
# whole number of core_clk periods (17 and 6), so each hop is timed as one core_clk cycle with
# an ordinary hold check. Both periods are shorter than the specification's.
set adc_period 130.2
set spi_period 50.0
if {$mode eq "flow"} {
  set adc_period [expr {17 * 7.518}]
  set spi_period [expr {6 * 7.518}]
}
create_clock -name adc_clk -period $adc_period [get_ports adc_clk]
set_clock_uncertainty -setup 3.906 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# SPI CLOCK
create_clock -name spi_sck -period $spi_period [get_ports spi_sck]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

# TEST CONTROLS
if {$mode eq "func"} {
  # Both pads are held low in operation. test_mode low selects the adc_clk and spi_sck pads in
  # the test clock muxes and keeps the reset synchronizers in use.
  set_case_analysis 0 [get_ports test_mode]
  # The test_mode gate holds every SCE pin low whatever scan_en does, and the pad is held low
  # as well so that the port opens no path of its own.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Only the test clock muxes are held on the functional clocks, so that the adc_clk and
  # spi_sck domains keep their own clocks while the test_mode net itself is timed.
  set_case_analysis 0 [get_pins {u_clocks.u_adc_mux/u_cell/S u_clocks.u_spi_mux/u_cell/S}]
}

# SCAN DATA
if {$mode eq "func"} {
  # scan_en is held low, so every scan flop takes D and no SCD pin is ever captured. The kit's
  # Liberty puts no SCE condition on the SCD checks, so the timer still times the chain's hops,
  # also those between adc_clk, spi_sck and core_clk, which share no period. Each hop is held to
  # one core_clk period instead, and its hold check, which only shift makes real, is left to
  # the shift mode. The chain heads keep their ADC input budget, so only hops from registers
  # are bounded. A lane's scan_in is such a hop too, since the lane's view checks it against
  # core_clk. The guard keeps the netlist before scan insertion, which has no SCD pins, free
  # of an empty match.
  set scan_data [concat [get_pins -quiet -hierarchical */SCD] [get_pins -quiet u_lane_*/scan_in]]
  if {[llength $scan_data]} {
    set_max_delay 7.518 -ignore_clock_latency -from [all_registers -clock_pins] -to $scan_data
    set_false_path -hold -to $scan_data
  }
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# BOARD DRIVERS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# BOARD LOADS
set_load 10.0 [get_ports {out_data[*] out_clk out_line_start out_valid irq spi_miso}]

# ADC BUSES
set adc_inputs [get_ports {adc_a_data[*] adc_a_fsync adc_b_data[*] adc_b_fsync}]
set_input_delay -clock adc_clk -min 5.0 $adc_inputs
set_input_delay -clock adc_clk -max 55.0 $adc_inputs

# OUTPUT BUS
set out_outputs [get_ports {out_data[*] out_line_start out_valid}]
set_output_delay -clock out_clk -min -2.0 $out_outputs
set_output_delay -clock out_clk -max 12.0 $out_outputs
# u_env loads its output registers only while phase is 2, on the core_clk edge after the one
# that raises out_clk (phase[1]), and phase steps by one per edge or stands at 0. Each launch is
# therefore three core_clk periods ahead of the out_clk rise that samples it (setup 3), and one
# period after the rise before it, which the hold multiplier of 3 core_clk periods puts in place.
set_multicycle_path -setup -start 3 -from [get_clocks core_clk] -to $out_outputs
set_multicycle_path -hold -start 3 -from [get_clocks core_clk] -to $out_outputs
# With both corners in one session, out_clk takes the slow corner's latency up to its divider
# at the fast corner too, so the flow read up to 1.9 ns of hold misses on the bus that a
# fast-corner session alone reads as +4.7 ns. Sign-off times each corner alone, so only the
# flow's mode leaves the bus hold out.
if {$mode eq "flow"} {
  set_false_path -hold -to $out_outputs
}

# TEST INPUTS
# In mode flow test_mode is a core_clk input, so that its net is buffered for one core_clk
# cycle. It never changes within a sign-off mode, so its hold checks, which against clock gates
# deep in the tree read up to 3.4 ns short, would only draw hold buffers that no mode needs.
# scan_en is timed in shift alone, where every scan flop runs on core_clk at the test period
# and the tree step and the ECO stage repair its hold. Timed here against core_clk, its SCE
# paths into the adc_clk and spi_sck flops read as setup misses, and setup repair took the
# shift hold delay cells off its trunk to meet them, so the flow leaves it out.
if {$mode eq "flow"} {
  set_input_delay -clock core_clk 0.0 [get_ports {test_mode scan_en}]
  set_false_path -hold -from [get_ports test_mode]
  set_false_path -from [get_ports scan_en]
}

# SPI
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sck -max 22.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -max 20.0 [get_ports spi_miso]

# ASYNCHRONOUS INPUTS
# rst_n and ping_trig carry no clock. The zero input delay only starts their paths, and the
# bound below replaces the cycle check.
set async_inputs [get_ports {rst_n ping_trig}]
set_input_delay -clock core_clk 0.0 $async_inputs
# rst_n asserts every reset at once and is released through the reset synchronizers and the
# SPI clear, so its wire to them only has to stay within one core_clk period.
set_max_delay 7.518 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ping_trig enters the two-flop synchronizer in u_ctrl, whose first stage may go metastable.
set_max_delay 7.518 -ignore_clock_latency -from [get_ports ping_trig] -to [get_pins u_ctrl.u_trig_sync/stage1*/D]
set_false_path -hold -from [get_ports ping_trig] -to [get_pins u_ctrl.u_trig_sync/stage1*/D]

# irq comes straight from a core_clk register and the host reads it asynchronously. The zero
# output delay makes the port an endpoint, and its wire and pad are held to one period.
set_output_delay -clock core_clk 0.0 [get_ports irq]
set_max_delay 7.518 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# ADC TO CORE CROSSINGS
# Gray pointers of both FIFOs. Each bus must arrive within one core_clk period so that the
# receiving synchronizer sees at most one bit change per edge.
set gray_to_core [get_pins u_snap_write.u_fifo_*.g_sync*.u_wr_to_rd/stage1*/D]
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks adc_clk] -to $gray_to_core
set_false_path -hold -from [get_clocks adc_clk] -to $gray_to_core
set gray_to_adc [get_pins u_snap_write.u_fifo_*.g_sync*.u_rd_to_wr/stage1*/D]
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks core_clk] -to $gray_to_adc
set_false_path -hold -from [get_clocks core_clk] -to $gray_to_adc
# A FIFO word is written on the adc_clk edge that moves its pointer, and u_snap_write
# registers it only on the core_clk edge after the pointer's second synchronizer stage, at
# least two core_clk periods after the first stage took the pointer. Holding the word's path to
# one period keeps it settled before that edge.
set fifo_words [get_cells u_snap_write.u_fifo_*.store*]
set_max_delay 7.518 -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]
# Frame fault and FIFO overflow toggles enter their own synchronizers in u_ctrl.
set adc_toggles [get_pins u_ctrl.g_adc_sync*.u_sync/stage1*/D]
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks adc_clk] -to $adc_toggles
set_false_path -hold -from [get_clocks adc_clk] -to $adc_toggles

# SPI AND CORE CROSSINGS
# Write and read request toggles from spi_sck into core_clk.
set spi_toggles [get_pins {u_ctrl.u_write_sync/stage1*/D u_ctrl.u_read_sync/stage1*/D}]
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks spi_sck] -to $spi_toggles
set_false_path -hold -from [get_clocks spi_sck] -to $spi_toggles
# The address and data of a request are held in spi_sck registers until the next transfer,
# and core_clk reads them only after the toggle has passed its synchronizer.
set spi_words [get_cells {u_ctrl.u_spi.write_addr* u_ctrl.u_spi.write_data* u_ctrl.u_spi.read_addr*}]
set_max_delay 7.518 -ignore_clock_latency -from $spi_words -to [get_clocks core_clk]
set_false_path -hold -from $spi_words -to [get_clocks core_clk]
# The read answer toggles back into spi_sck through the synchronizer in u_spi.
set ack_toggle [get_pins u_ctrl.u_spi.u_ack_sync/stage1*/D]
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks core_clk] -to $ack_toggle
set_false_path -hold -from [get_clocks core_clk] -to $ack_toggle
# The read word is held in core_clk while the answer toggle is pending, and spi_sck loads it
# into the shift register only after that toggle has passed the synchronizer.
set read_word [get_cells u_ctrl.read_data*]
set_max_delay 7.518 -ignore_clock_latency -from $read_word -to [get_clocks spi_sck]
set_false_path -hold -from $read_word -to [get_clocks spi_sck]
