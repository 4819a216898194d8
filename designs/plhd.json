{
  "top": "plhd",
  "files": [
    "rtl/common/plhd_clock_gate.v",
    "rtl/common/plhd_sram.v",
    "rtl/common/plhd_sync2.v",
    "rtl/slice/plhd_accumulator.v",
    "rtl/slice/plhd_correlation_sum.v",
    "rtl/slice/plhd_correlator.v",
    "rtl/slice/plhd_derotator.v",
    "rtl/slice/plhd_lag_products.v",
    "rtl/slice/plhd_metric.v",
    "rtl/slice/plhd_slice.v",
    "rtl/slice/plhd_slice_input.v",
    "rtl/top/plhd_apb_regs.v",
    "rtl/top/plhd_bist_ctrl.v",
    "rtl/top/plhd_broadcast.v",
    "rtl/top/plhd_combiner.v",
    "rtl/top/plhd_config_sync.v",
    "rtl/top/plhd_copy_derotator.v",
    "rtl/top/plhd_cordic.v",
    "rtl/top/plhd_detector.v",
    "rtl/top/plhd_fht.v",
    "rtl/top/plhd_history.v",
    "rtl/top/plhd_picker.v",
    "rtl/top/plhd_report.v",
    "rtl/top/plhd_reset_sync.v",
    "rtl/top/plhd_return.v",
    "rtl/top/plhd_search_ctrl.v",
    "rtl/top/plhd_soft_combiner.v",
    "rtl/top/plhd_status_sync.v",
    "rtl/top/plhd_tap.v",
    "rtl/plhd.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plhd_tb",
    "files": [
      "tb/plhd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bands",
      "+test=gaps",
      "+test=edges",
      "+test=periods",
      "+test=back_to_back",
      "+test=resets",
      "+test=reset_commit",
      "+test=apb",
      "+test=bist",
      "+test=tap_parked",
      "+test=full_scale"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/plhd_model.py",
  "macros": [
    "fakeram_256x64",
    "plhd_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/plhd/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
