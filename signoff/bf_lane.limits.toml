# Beam lane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 7500                   # twice the estimate of one lane's logic cells (3,750)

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
ir_drop_pct = 1.0              # lane share of the 3% static drop; the chip level holds the other 2.0%

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5

# FUNCTIONAL MODE CLOCK
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.518              # 133 MHz
uncertainty_ns = [0.05, 0.226] # hold 50 ps, setup 3% of the period

# TEST MODE CLOCK
[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]
