{
  "top": "mcp_top",
  "files": [
    "build/link_disable/src/rtl/mcp_sync.sv",
    "build/link_disable/src/rtl/mcp_clock_gate.sv",
    "build/link_disable/src/rtl/mcp_clock_mux.sv",
    "build/link_disable/src/rtl/mcp_delay_line.sv",
    "build/link_disable/src/rtl/mcp_reset_gate.sv",
    "build/link_disable/src/rtl/mcp_sram_2p.sv",
    "build/link_disable/src/rtl/mcp_clocking.sv",
    "build/link_disable/src/rtl/mcp_regs.sv",
    "build/link_disable/src/rtl/mcp_cfg.sv",
    "build/link_disable/src/rtl/mcp_init.sv",
    "build/link_disable/src/rtl/mcp_link_in.sv",
    "build/link_disable/src/rtl/mcp_fill.sv",
    "build/link_disable/src/rtl/mcp_find_first.sv",
    "build/link_disable/src/rtl/mcp_lane.sv",
    "build/link_disable/src/rtl/mcp_ingress.sv",
    "build/link_disable/src/rtl/mcp_split.sv",
    "build/link_disable/src/rtl/mcp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcp_tb",
    "files": [
      "build/link_disable/src/tb/mcp_model.sv",
      "build/link_disable/src/tb/mcp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=counters",
      "+test=usage_clear",
      "+test=backpressure",
      "+test=reach_race",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=shift_power",
      "+test=random",
      "+test=link_disable"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/link_disable/src/tb/mcp_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/mcp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cell",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
