{
  "top": "radio_trigger",
  "files": [
    "rtl/arithmetic_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/adc_capture.sv",
    "rtl/delay_line.sv",
    "rtl/predictor.sv",
    "rtl/power_estimate.sv",
    "rtl/envelope.sv",
    "rtl/trace_writer.sv",
    "rtl/lane.sv",
    "rtl/timestamp.sv",
    "rtl/coincidence.sv",
    "rtl/event_queue.sv",
    "rtl/readout.sv",
    "rtl/apb_bridge.sv",
    "rtl/register_file.sv",
    "rtl/run_control.sv",
    "rtl/mbist.sv",
    "rtl/radio_trigger.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sample_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "sample_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "radio_trigger_tb",
    "files": [
      "tb/radio_trigger_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=delays",
      "+test=windows",
      "+test=ramp",
      "+test=full",
      "+test=resets",
      "+test=mbist",
      "+test=mbist_stuck +queue_stuck_bit=37",
      "+test=pps",
      "+test=settle",
      "+test=apb"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/radio_trigger_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_clocks",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
