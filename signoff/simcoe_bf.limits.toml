# Simcoe-BF chip level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # twice the estimate of this level's own logic cells (17,000), lanes excluded

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 2.0              # chip share of the 3% static drop; bf_lane holds the other 1.0%

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"

[decks]
density = true                 # the die is filled

# FUNCTIONAL MODE CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.518              # 133 MHz
uncertainty_ns = [0.05, 0.226] # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "out_clk"
modes = ["func"]
period_ns = 30.072             # core_clk / 4, forwarded
uncertainty_ns = [0.05, 0.903]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 130.2              # 7.68 MHz
uncertainty_ns = [0.05, 3.906]

[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 50.0               # 20 MHz
uncertainty_ns = [0.05, 1.5]

# TEST MODE CLOCK
[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

# ADC BUSES
[[timing.port]]
name = "adc_a_*"
modes = ["func"]
input_ns = [5.0, 55.0]
against = "pin"

[[timing.port]]
name = "adc_b_*"
modes = ["func"]
input_ns = [5.0, 55.0]
against = "pin"

# OUTPUT BUS
[[timing.port]]
name = "out_data*"
modes = ["func"]
output_ns = [-2.0, 12.0]
against = "pin"

[[timing.port]]
name = "out_line_start"
modes = ["func"]
output_ns = [-2.0, 12.0]
against = "pin"

[[timing.port]]
name = "out_valid"
modes = ["func"]
output_ns = [-2.0, 12.0]
against = "pin"

# SPI
[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 22.0]
against = "pin"

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 22.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 20.0]
against = "pin"

# BOARD LOADS
[[timing.port]]
name = "out_*"
load_ff = 10000                # 10 pF in every mode

[[timing.port]]
name = "spi_miso"
load_ff = 10000

[[timing.port]]
name = "irq"
load_ff = 10000

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_range_cycles"  # FIGURE range_cycles: one range sample of all 96 beams
max = 2216

[[goal]]
figure = "bench_lane_latency"  # FIGURE lane_latency: lane address issue to accumulator update
max = 8

# OUTLINE
# Fixed at RTL freeze from 52% starting utilization: a 1,663.20 um core inside a 2,373.60 um die.
[[goal]]
figure = "die_area_um2"
max = 5634000
