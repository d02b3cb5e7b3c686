{
  "top": "ecmp_classifier",
  "files": [
    "build/a0/a1/src/rtl/ecmp_pkg.sv",
    "build/a0/a1/src/rtl/lib/clock_gate.sv",
    "build/a0/a1/src/rtl/lib/reset_sync.sv",
    "build/a0/a1/src/rtl/lib/sram_bitmap.sv",
    "build/a0/a1/src/rtl/lib/sram_bucket.sv",
    "build/a0/a1/src/rtl/lib/sram_counter.sv",
    "build/a0/a1/src/rtl/lib/sync_2ff.sv",
    "build/a0/a1/src/rtl/tile/bank_tile.sv",
    "build/a0/a1/src/rtl/tile/tile_command.sv",
    "build/a0/a1/src/rtl/tile/tile_command_queue.sv",
    "build/a0/a1/src/rtl/tile/tile_response.sv",
    "build/a0/a1/src/rtl/tile/tile_search.sv",
    "build/a0/a1/src/rtl/tile/tile_slot_compare.sv",
    "build/a0/a1/src/rtl/top/ecmp_classifier.sv",
    "build/a0/a1/src/rtl/top/engine_bucket_scan.sv",
    "build/a0/a1/src/rtl/top/engine_credits.sv",
    "build/a0/a1/src/rtl/top/engine_issue.sv",
    "build/a0/a1/src/rtl/top/engine_path.sv",
    "build/a0/a1/src/rtl/top/engine_watch.sv",
    "build/a0/a1/src/rtl/top/key_input.sv",
    "build/a0/a1/src/rtl/top/move_engine.sv",
    "build/a0/a1/src/rtl/top/reg_file.sv",
    "build/a0/a1/src/rtl/top/reg_port.sv",
    "build/a0/a1/src/rtl/top/result_merge.sv",
    "build/a0/a1/src/rtl/top/stash.sv",
    "build/a0/a1/src/rtl/top/stash_search.sv"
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
      "build/a0/a1/src/tb/mem_image_pkg.sv",
      "build/a0/a1/src/model/ecmp_model_pkg.sv",
      "build/a0/a1/src/tb/ecmp_bench_if.sv",
      "build/a0/a1/src/tb/ecmp_bench_pkg.sv",
      "build/a0/a1/src/tb/ecmp_classifier_tb.sv"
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
  "model": "build/a0/a1/src/model/ecmp_model_pkg.sv",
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
