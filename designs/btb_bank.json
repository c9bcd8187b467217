{
  "top": "btb_bank",
  "files": [
    "rtl/btb_pkg.sv",
    "rtl/btb_sram.sv",
    "rtl/btb_clock_gate.sv",
    "rtl/btb_sync.sv",
    "rtl/btb_ring_node.sv",
    "rtl/btb_ring_core.sv",
    "rtl/btb_bank_lookup.sv",
    "rtl/btb_bank_pick.sv",
    "rtl/btb_bank_select.sv",
    "rtl/btb_plru.sv",
    "rtl/btb_update_engine.sv",
    "rtl/btb_bank.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "btb_tb",
    "files": [
      "rtl/btb_issue.sv",
      "rtl/btb_lookup_tags.sv",
      "rtl/btb_record_queue.sv",
      "rtl/btb_region_table.sv",
      "rtl/btb_reset_sync.sv",
      "rtl/btb_resolve.sv",
      "rtl/btb_steer.sv",
      "rtl/btb_top.sv",
      "rtl/btb_xblock.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/btb_model.sv",
      "tb/btb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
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
      "+test=victims"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/btb_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/btb_bank.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
