{
  "top": "jungfrau_ce",
  "files": [
    "rtl/jungfrau_ce_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/apb_registers.sv",
    "rtl/config_crossing.sv",
    "rtl/dmrs_extractor.sv",
    "rtl/descriptor_queue.sv",
    "rtl/sram_bank.sv",
    "rtl/bank_port.sv",
    "rtl/bank_crossbar.sv",
    "rtl/sine_table.sv",
    "rtl/gold_start.sv",
    "rtl/word_sequencer.sv",
    "rtl/estimator_lane.sv",
    "rtl/angle_unit.sv",
    "rtl/lane_scheduler.sv",
    "rtl/estimate_output.sv",
    "rtl/jungfrau_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "jungfrau_ce_tb",
    "files": [
      "tb/jungfrau_ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=one_tx_eight_sub",
      "+test=pscch_not_first",
      "+test=empty_and_late",
      "+test=rejected",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=apb_config",
      "+test=slot_wait",
      "+test=held_mark"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/jungfrau_ce_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_estimate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
