{
  "top": "lobster_bin",
  "files": [
    "rtl/lb_sync.v",
    "rtl/lb_reset_sync.v",
    "rtl/lb_clock_gate.v",
    "rtl/lb_sram_tail.v",
    "rtl/lb_sram_block.v",
    "rtl/lb_vtx_in.v",
    "rtl/lb_increment.v",
    "rtl/lb_parser.v",
    "rtl/lb_setup.v",
    "rtl/lb_walker.v",
    "rtl/lb_lane.v",
    "rtl/lb_alloc.v",
    "rtl/lb_list_ctrl.v",
    "rtl/lb_mem_port.v",
    "rtl/lb_regs.v",
    "rtl/lobster_bin.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.25,
      "target_ns": 7.25
    },
    {
      "port": "hclk",
      "period_ns": 15.15,
      "target_ns": 15.15
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lobster_bin_tb",
    "files": [
      "tb/lb_tb_pkg.sv",
      "tb/lb_tb_scoreboard_pkg.sv",
      "tb/lb_tb_vertex.sv",
      "tb/lb_tb_memory.sv",
      "tb/lb_tb_handoff.sv",
      "tb/lobster_bin_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/mixed.hex"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=model",
      "+test=order",
      "+test=large",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=overflow",
      "+test=short",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=config",
      "+test=protocol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lobster_bin_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lobster_bin.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_triangle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
