{
  "top": "simcoe_bf",
  "files": [
    "build/eco/src/rtl/cell_clock_gate.sv",
    "build/eco/src/rtl/cell_clock_mux.sv",
    "build/eco/src/rtl/cell_sync.sv",
    "build/eco/src/rtl/cell_reset_sync.sv",
    "build/eco/src/rtl/cell_scan_enable.sv",
    "build/eco/src/rtl/pad_in.sv",
    "build/eco/src/rtl/pad_out.sv",
    "build/eco/src/rtl/pad_supply.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/bf_clocks.sv",
    "build/eco/src/rtl/adc_front.sv",
    "build/eco/src/rtl/async_fifo.sv",
    "build/eco/src/rtl/snap_write.sv",
    "build/eco/src/rtl/spi_slave.sv",
    "build/eco/src/rtl/ping_seq.sv",
    "build/eco/src/rtl/ctrl.sv",
    "build/eco/src/rtl/snap_bank.sv",
    "build/eco/src/rtl/lane_seq.sv",
    "build/eco/src/rtl/bank_xbar.sv",
    "build/eco/src/rtl/bf_lane_trig.sv",
    "build/eco/src/rtl/bf_lane.sv",
    "build/eco/src/rtl/mf_core.sv",
    "build/eco/src/rtl/env_out.sv",
    "build/eco/src/rtl/simcoe_bf.sv"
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
      "build/eco/src/tb/filter_sram_pkg.sv",
      "build/eco/src/tb/spi_host.sv",
      "build/eco/src/tb/adc_source.sv",
      "build/eco/src/tb/out_monitor.sv",
      "build/eco/src/tb/simcoe_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=idle +case=workload",
      "+test=masked +case=mask_static",
      "+test=masked +case=mask_change",
      "+test=masked +case=mask_skew",
      "+test=masked +case=mask_skew_neg",
      "+test=masked +case=mask_all",
      "+test=mask_reset +case=mask_static",
      "+test=resets_traffic +case=workload",
      "+test=resets_min +seed=7",
      "+test=faults +seed=3",
      "+test=retrigger +case=retrigger"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/simcoe_model.py",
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
