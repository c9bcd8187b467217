{
  "top": "btb_top",
  "files": [
    "build/eco/src/rtl/btb_pkg.sv",
    "build/eco/src/rtl/btb_bank.sv",
    "build/eco/src/rtl/btb_bank_lookup.sv",
    "build/eco/src/rtl/btb_bank_pick.sv",
    "build/eco/src/rtl/btb_bank_select.sv",
    "build/eco/src/rtl/btb_clock_gate.sv",
    "build/eco/src/rtl/btb_issue.sv",
    "build/eco/src/rtl/btb_lookup_tags.sv",
    "build/eco/src/rtl/btb_plru.sv",
    "build/eco/src/rtl/btb_record_queue.sv",
    "build/eco/src/rtl/btb_region_table.sv",
    "build/eco/src/rtl/btb_reset_sync.sv",
    "build/eco/src/rtl/btb_resolve.sv",
    "build/eco/src/rtl/btb_ring_core.sv",
    "build/eco/src/rtl/btb_ring_node.sv",
    "build/eco/src/rtl/btb_sram.sv",
    "build/eco/src/rtl/btb_steer.sv",
    "build/eco/src/rtl/btb_sync.sv",
    "build/eco/src/rtl/btb_top.sv",
    "build/eco/src/rtl/btb_update_engine.sv",
    "build/eco/src/rtl/btb_xblock.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "btb_tb",
    "files": [
      "build/eco/src/tb/models/fakeram_256x128.sv",
      "build/eco/src/tb/btb_model.sv",
      "build/eco/src/tb/btb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=resets",
      "+test=handshake",
      "+test=flush",
      "+test=backpressure",
      "+test=updates",
      "+test=ring",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=victims",
      "+test=late"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/btb_model.sv",
  "macros": [
    "fakeram_256x128",
    "btb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/btb_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
