{
  "top": "ecmp_classifier",
  "files": [
    "build/grade_1200/eco/src/rtl/ecmp_pkg.sv",
    "build/grade_1200/eco/src/rtl/lib/clock_gate.sv",
    "build/grade_1200/eco/src/rtl/lib/reset_sync.sv",
    "build/grade_1200/eco/src/rtl/lib/sram_bitmap.sv",
    "build/grade_1200/eco/src/rtl/lib/sram_bucket.sv",
    "build/grade_1200/eco/src/rtl/lib/sram_counter.sv",
    "build/grade_1200/eco/src/rtl/lib/sync_2ff.sv",
    "build/grade_1200/eco/src/rtl/tile/bank_tile.sv",
    "build/grade_1200/eco/src/rtl/tile/tile_command.sv",
    "build/grade_1200/eco/src/rtl/tile/tile_command_queue.sv",
    "build/grade_1200/eco/src/rtl/tile/tile_response.sv",
    "build/grade_1200/eco/src/rtl/tile/tile_search.sv",
    "build/grade_1200/eco/src/rtl/tile/tile_slot_compare.sv",
    "build/grade_1200/eco/src/rtl/top/ecmp_classifier.sv",
    "build/grade_1200/eco/src/rtl/top/engine_bucket_scan.sv",
    "build/grade_1200/eco/src/rtl/top/engine_credits.sv",
    "build/grade_1200/eco/src/rtl/top/engine_issue.sv",
    "build/grade_1200/eco/src/rtl/top/engine_path.sv",
    "build/grade_1200/eco/src/rtl/top/engine_watch.sv",
    "build/grade_1200/eco/src/rtl/top/key_input.sv",
    "build/grade_1200/eco/src/rtl/top/move_engine.sv",
    "build/grade_1200/eco/src/rtl/top/reg_file.sv",
    "build/grade_1200/eco/src/rtl/top/reg_port.sv",
    "build/grade_1200/eco/src/rtl/top/result_merge.sv",
    "build/grade_1200/eco/src/rtl/top/stash.sv",
    "build/grade_1200/eco/src/rtl/top/stash_search.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ecmp_classifier_tb",
    "files": [
      "build/grade_1200/eco/src/tb/mem_image_pkg.sv",
      "build/grade_1200/eco/src/model/ecmp_model_pkg.sv",
      "build/grade_1200/eco/src/tb/ecmp_bench_if.sv",
      "build/grade_1200/eco/src/tb/ecmp_bench_pkg.sv",
      "build/grade_1200/eco/src/tb/ecmp_classifier_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=insert",
      "+test=stash",
      "+test=moves",
      "+test=cycle",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_min",
      "+test=bloom",
      "+test=flood",
      "+test=corners"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/grade_1200/eco/src/model/ecmp_model_pkg.sv",
  "macros": [
    "bank_tile",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ecmp_classifier/settings.tcl",
    "sdc": [
      "constraints/ecmp_classifier_1200.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
