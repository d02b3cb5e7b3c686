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
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "rtl/lib/reset_sync.sv",
      "rtl/lib/sync_2ff.sv",
      "rtl/top/ecmp_classifier.sv",
      "rtl/top/engine_bucket_scan.sv",
      "rtl/top/engine_credits.sv",
      "rtl/top/engine_issue.sv",
      "rtl/top/engine_path.sv",
      "rtl/top/engine_watch.sv",
      "rtl/top/key_input.sv",
      "rtl/top/move_engine.sv",
      "rtl/top/reg_file.sv",
      "rtl/top/reg_port.sv",
      "rtl/top/result_merge.sv",
      "rtl/top/stash.sv",
      "rtl/top/stash_search.sv",
      "tb/mem_image_pkg.sv",
      "model/ecmp_model_pkg.sv",
      "tb/ecmp_bench_if.sv",
      "tb/ecmp_bench_pkg.sv",
      "tb/ecmp_classifier_tb.sv"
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
      "constraints/bank_tile.sdc"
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
