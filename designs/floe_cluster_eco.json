{
  "top": "floe_cluster",
  "files": [
    "build/eco/rtl/floe_pkg.sv",
    "build/eco/rtl/floe_crc_pkg.sv",
    "build/eco/rtl/floe_clock_gate.sv",
    "build/eco/rtl/floe_ingress.sv",
    "build/eco/rtl/floe_route_request.sv",
    "build/eco/rtl/floe_vc_buffer.sv",
    "build/eco/rtl/floe_egress.sv",
    "build/eco/rtl/floe_tile.sv",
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
    "build/eco/rtl/floe_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "floe_cluster_tb",
    "files": [
      "build/eco/tb/fakeram_256x64.sv",
      "build/eco/tb/floe_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
    ],
    "seconds": 40,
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
  "macros": [
    "fakeram_256x64",
    "floe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/cluster.mk",
    "sdc": [
      "constraints/floe_cluster/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_permutation_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
