{
  "top": "floe_tile",
  "files": [
    "rtl/floe_pkg.sv",
    "rtl/floe_crc_pkg.sv",
    "rtl/floe_clock_gate.sv",
    "rtl/floe_ingress.sv",
    "rtl/floe_route_request.sv",
    "rtl/floe_vc_buffer.sv",
    "rtl/floe_egress.sv",
    "rtl/floe_tile.sv"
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
      "rtl/floe_sync.sv",
      "rtl/floe_reset_sync.sv",
      "rtl/floe_sram_256x64.sv",
      "rtl/floe_lockup_latch.sv",
      "rtl/floe_reset_tree.sv",
      "rtl/floe_allocator.sv",
      "rtl/floe_crossbar.sv",
      "rtl/floe_route_table.sv",
      "rtl/floe_mbist.sv",
      "rtl/floe_registers.sv",
      "rtl/floe_apb_bridge.sv",
      "rtl/floe_tap.sv",
      "rtl/floe_cluster.sv",
      "tb/fakeram_256x64.sv",
      "tb/floe_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/floe_model.py",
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
