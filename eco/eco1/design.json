{
  "top": "radio_trigger",
  "files": [
    "build/radio_trigger_eco1/src/rtl/arithmetic_pkg.sv",
    "build/radio_trigger_eco1/src/rtl/clock_gate.sv",
    "build/radio_trigger_eco1/src/rtl/sync_2ff.sv",
    "build/radio_trigger_eco1/src/rtl/reset_sync.sv",
    "build/radio_trigger_eco1/src/rtl/sram_2p_256x32.sv",
    "build/radio_trigger_eco1/src/rtl/sram_1p_512x32.sv",
    "build/radio_trigger_eco1/src/rtl/sram_1p_256x48.sv",
    "build/radio_trigger_eco1/src/rtl/adc_capture.sv",
    "build/radio_trigger_eco1/src/rtl/delay_line.sv",
    "build/radio_trigger_eco1/src/rtl/predictor.sv",
    "build/radio_trigger_eco1/src/rtl/power_estimate.sv",
    "build/radio_trigger_eco1/src/rtl/envelope.sv",
    "build/radio_trigger_eco1/src/rtl/trace_writer.sv",
    "build/radio_trigger_eco1/src/rtl/lane.sv",
    "build/radio_trigger_eco1/src/rtl/timestamp.sv",
    "build/radio_trigger_eco1/src/rtl/coincidence.sv",
    "build/radio_trigger_eco1/src/rtl/event_queue.sv",
    "build/radio_trigger_eco1/src/rtl/readout.sv",
    "build/radio_trigger_eco1/src/rtl/apb_bridge.sv",
    "build/radio_trigger_eco1/src/rtl/register_file.sv",
    "build/radio_trigger_eco1/src/rtl/run_control.sv",
    "build/radio_trigger_eco1/src/rtl/mbist.sv",
    "build/radio_trigger_eco1/src/rtl/radio_trigger.sv"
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
      "build/radio_trigger_eco1/src/tb/radio_trigger_tb.sv"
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
