{
  "top": "bpu_top",
  "files": [
    "build/eco/port_reset/rtl/bpu_pkg.sv",
    "build/eco/port_reset/rtl/rev/final/bpu_rev_pkg.sv",
    "build/eco/port_reset/rtl/sram_128x64.sv",
    "build/eco/port_reset/rtl/sram_64x64.sv",
    "build/eco/port_reset/rtl/clock_gate.sv",
    "build/eco/port_reset/rtl/sync_2ff.sv",
    "build/eco/port_reset/rtl/reset_sync.sv",
    "build/eco/port_reset/rtl/part_checkpoint.sv",
    "build/eco/port_reset/rtl/part_compare.sv",
    "build/eco/port_reset/rtl/part_fold.sv",
    "build/eco/port_reset/rtl/part_forward.sv",
    "build/eco/port_reset/rtl/part_match.sv",
    "build/eco/port_reset/rtl/part_table.sv",
    "build/eco/port_reset/rtl/part_update.sv",
    "build/eco/port_reset/rtl/part_walk.sv",
    "build/eco/port_reset/rtl/bpu_part.sv",
    "build/eco/port_reset/rtl/top_base.sv",
    "build/eco/port_reset/rtl/top_choice.sv",
    "build/eco/port_reset/rtl/top_config.sv",
    "build/eco/port_reset/rtl/top_config_port.sv",
    "build/eco/port_reset/rtl/top_event_counter.sv",
    "build/eco/port_reset/rtl/top_flush.sv",
    "build/eco/port_reset/rtl/top_history.sv",
    "build/eco/port_reset/rtl/top_metadata.sv",
    "build/eco/port_reset/rtl/top_pc_hash.sv",
    "build/eco/port_reset/rtl/top_request.sv",
    "build/eco/port_reset/rtl/top_update.sv",
    "build/eco/port_reset/rtl/bpu_top.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bpu_tb",
    "files": [
      "build/eco/port_reset/tb/bpu_model_pkg.sv",
      "build/eco/port_reset/tb/bpu_bench_pkg.sv",
      "build/eco/port_reset/tb/bpu_tb.sv"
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
      "+test=cfg_reset,registers,cfg_reset_short",
      "+test=drops",
      "+test=directed,ids,duplicates",
      "+test=aging,aging_forward,aging_older",
      "+test=tables,aging_flush",
      "+test=alloc_disable,alloc_flight,alloc_forward,alloc_reset",
      "+test=alloc_flight +exact_sync"
    ]
  },
  "flow": {
    "config": "flow/bpu_top.mk",
    "sdc": [
      "constraints/bpu_top.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "build/eco/port_reset/tb/bpu_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "bpu_part"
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
