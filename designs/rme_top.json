{
  "top": "rme_top",
  "files": [
    "rtl/rme_pkg.sv",
    "rtl/rme_secded_encode.sv",
    "rtl/rme_secded_decode.sv",
    "rtl/rme_clock_gate.sv",
    "rtl/rme_sram_256x128.sv",
    "rtl/rme_rf_64x64.sv",
    "rtl/rme_part_bitmap_correct.sv",
    "rtl/rme_part_bitmap_syndrome.sv",
    "rtl/rme_part_node_check.sv",
    "rtl/rme_part_node_compare.sv",
    "rtl/rme_part_node_store.sv",
    "rtl/rme_part_node_syndrome.sv",
    "rtl/rme_part_node_word.sv",
    "rtl/rme_part_status_merge.sv",
    "rtl/rme_part.sv",
    "rtl/rme_reset_sync.sv",
    "rtl/rme_sram_256x34.sv",
    "rtl/rme_rf_128x64.sv",
    "rtl/rme_cfg.sv",
    "rtl/rme_counters.sv",
    "rtl/rme_events.sv",
    "rtl/rme_priority_encoder.sv",
    "rtl/rme_action_stage.sv",
    "rtl/rme_scrubber.sv",
    "rtl/rme_engine.sv",
    "rtl/rme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.666667,
      "target_ns": 1.666667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rme_tb",
    "files": [
      "tb/rme_bench_pkg.sv",
      "tb/rme_bench_seq_pkg.sv",
      "tb/rme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=order",
      "+test=edges",
      "+test=counters",
      "+test=interleave",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=events",
      "+test=registers",
      "+test=handover",
      "+test=abort_window"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rme_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeregfile_128x64",
    "rme_part",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rme_top/config.mk",
    "sdc": [
      "constraints/rme_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_gps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}