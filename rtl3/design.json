{
  "top": "mcp_top",
  "files": [
    "rtl3/mcp_sync.sv",
    "rtl3/mcp_clock_gate.sv",
    "rtl3/mcp_clock_mux.sv",
    "rtl3/mcp_delay_line.sv",
    "rtl3/mcp_reset_gate.sv",
    "rtl3/mcp_sram_2p.sv",
    "rtl3/mcp_clocking.sv",
    "rtl3/mcp_regs.sv",
    "rtl3/mcp_cfg.sv",
    "rtl3/mcp_init.sv",
    "rtl3/mcp_link_in.sv",
    "rtl3/mcp_fill.sv",
    "rtl3/mcp_find_first.sv",
    "rtl3/mcp_lane.sv",
    "rtl3/mcp_ingress.sv",
    "rtl3/mcp_split.sv",
    "rtl3/mcp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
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
      "constraints/mcp_top_r3.func.sdc"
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
