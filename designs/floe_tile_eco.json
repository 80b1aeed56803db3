{
  "top": "floe_tile",
  "files": [
    "build/eco/rtl/floe_pkg.sv",
    "build/eco/rtl/floe_crc_pkg.sv",
    "build/eco/rtl/floe_clock_gate.sv",
    "build/eco/rtl/floe_ingress.sv",
    "build/eco/rtl/floe_route_request.sv",
    "build/eco/rtl/floe_vc_buffer.sv",
    "build/eco/rtl/floe_egress.sv",
    "build/eco/rtl/floe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "floe_cluster_tb",
    "files": [
      "build/eco/rtl/floe_sync.sv",
      "build/eco/rtl/floe_reset_sync.sv",
      "build/eco/rtl/floe_sram_256x64.sv",
      "build/eco/rtl/floe_lockup_latch.sv",
      "build/eco/rtl/floe_reset_tree.sv",
      "build/eco/rtl/floe_allocator.sv",
      "build/eco/rtl/floe_crossbar.sv",
      "build/eco/rtl/floe_route_table.sv",
      "build/eco/rtl/floe_mbist.sv",
      "build/eco/rtl/floe_registers.sv",
      "build/eco/rtl/floe_apb_bridge.sv",
      "build/eco/rtl/floe_tap.sv",
      "build/eco/rtl/floe_cluster.sv",
      "build/eco/tb/fakeram_256x64.sv",
      "build/eco/tb/floe_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=contention",
      "+test=stride",
      "+test=errors",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+606",
      "+test=tables",
      "+test=tap",
      "+test=mbist",
      "+test=bist_fault +sram_fault=2",
      "+test=stalls"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/floe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/floe_tile/func.sdc"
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
