include = "signoff/simcoe_bf.limits.toml"
design = "designs/simcoe_bf_eco.json"
patience = 4

# PAD VIEWS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# FROZEN RUNS
# The bench holds twelve runs, so the frozen design's six runs that the masked-array runs
# displaced run here, on the patched design, for coverage and mutants.
[[extra_bench]]
top = "simcoe_bf_tb"
files = ["build/eco/src/tb/spi_host.sv", "build/eco/src/tb/adc_source.sv", "build/eco/src/tb/out_monitor.sv", "build/eco/src/tb/simcoe_bf_tb.sv"]
plusargs = [
  "+test=steer_edges +case=steer_edges", "+test=load_idle +case=load_idle",
  "+test=window_phase +case=workload", "+test=idle_gap +case=load_idle",
  "+test=bus_skew +case=bus_skew", "+test=bus_skew +case=bus_skew_neg",
]
