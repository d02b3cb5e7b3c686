{
  "top": "bank_tile",
  "files": [
    "rtl/ecmp_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_bitmap.sv",
    "rtl/lib/sram_bucket.sv",
    "rtl/lib/sram_counter.sv",
    "rtl/tile/bank_tile.sv",
    "rtl/tile/tile_command.sv",
    "rtl/tile/tile_command_queue.sv",
    "rtl/tile/tile_response.sv",
    "rtl/tile/tile_search.sv",
    "rtl/tile/tile_slot_compare.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "ecmp_classifier_tb",
    "files": [
      "build/grade_1200/eco/src/rtl/lib/reset_sync.sv",
      "build/grade_1200/eco/src/rtl/lib/sync_2ff.sv",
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
      "build/grade_1200/eco/src/rtl/top/stash_search.sv",
      "build/grade_1200/eco/src/tb/mem_image_pkg.sv",
      "build/grade_1200/eco/src/model/ecmp_model_pkg.sv",
      "build/grade_1200/eco/src/tb/ecmp_bench_if.sv",
      "build/grade_1200/eco/src/tb/ecmp_bench_pkg.sv",
      "build/grade_1200/eco/src/tb/ecmp_classifier_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.gen_tile[0].u_tile",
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
  "model": "model/ecmp_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank_tile/settings.tcl",
    "sdc": [
      "constraints/bank_tile_1200.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
