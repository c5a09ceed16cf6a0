{
  "top": "bpu_part",
  "files": [
    "rtl/bpu_pkg.sv",
    "rtl/rev/final/bpu_rev_pkg.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/part_checkpoint.sv",
    "rtl/part_compare.sv",
    "rtl/part_fold.sv",
    "rtl/part_forward.sv",
    "rtl/part_match.sv",
    "rtl/part_table.sv",
    "rtl/part_update.sv",
    "rtl/part_walk.sv",
    "rtl/bpu_part.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bpu_tb",
    "files": [
      "rtl/top_base.sv",
      "rtl/top_choice.sv",
      "rtl/top_config.sv",
      "rtl/top_config_port.sv",
      "rtl/top_event_counter.sv",
      "rtl/top_flush.sv",
      "rtl/top_history.sv",
      "rtl/top_metadata.sv",
      "rtl/top_pc_hash.sv",
      "rtl/top_request.sv",
      "rtl/top_update.sv",
      "rtl/bpu_top.sv",
      "tb/bpu_model_pkg.sv",
      "tb/bpu_bench_pkg.sv",
      "tb/bpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +enables=1",
      "+test=core_reset,reset_phase",
      "+test=cfg_reset",
      "+test=registers",
      "+test=drops",
      "+test=directed,ids,duplicates",
      "+test=aging,aging_forward,aging_older",
      "+test=tables",
      "+test=aging_flush"
    ],
    "instance": "dut.u_part0"
  },
  "flow": {
    "config": "flow/bpu_part.mk",
    "sdc": [
      "constraints/bpu_part.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "tb/bpu_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_blocks_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
