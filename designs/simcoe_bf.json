{
  "top": "simcoe_bf",
  "files": [
    "rtl/cell_clock_gate.sv",
    "rtl/cell_clock_mux.sv",
    "rtl/cell_sync.sv",
    "rtl/cell_reset_sync.sv",
    "rtl/cell_scan_enable.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_supply.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/bf_clocks.sv",
    "rtl/adc_front.sv",
    "rtl/async_fifo.sv",
    "rtl/snap_write.sv",
    "rtl/spi_slave.sv",
    "rtl/ping_seq.sv",
    "rtl/ctrl.sv",
    "rtl/snap_bank.sv",
    "rtl/lane_seq.sv",
    "rtl/bank_xbar.sv",
    "rtl/bf_lane_trig.sv",
    "rtl/bf_lane.sv",
    "rtl/mf_core.sv",
    "rtl/env_out.sv",
    "rtl/simcoe_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "adc_clk",
      "period_ns": 130.2,
      "target_ns": 130.2
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "simcoe_bf_tb",
    "files": [
      "tb/filter_sram_pkg.sv",
      "tb/spi_host.sv",
      "tb/adc_source.sv",
      "tb/out_monitor.sv",
      "tb/simcoe_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=idle +case=workload",
      "+test=steer_edges +case=steer_edges",
      "+test=load_idle +case=load_idle",
      "+test=window_phase +case=workload",
      "+test=idle_gap +case=load_idle",
      "+test=resets_traffic +case=workload",
      "+test=resets_min +seed=7",
      "+test=faults +seed=3",
      "+test=bus_skew +case=bus_skew",
      "+test=bus_skew +case=bus_skew_neg",
      "+test=retrigger +case=retrigger"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/simcoe_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "bf_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/simcoe_bf/config.mk",
    "sdc": [
      "flow/simcoe_bf/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}