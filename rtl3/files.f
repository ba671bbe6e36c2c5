rtl3/mcp_sync.sv
rtl3/mcp_clock_gate.sv
rtl3/mcp_clock_mux.sv
rtl3/mcp_delay_line.sv
rtl3/mcp_reset_gate.sv
rtl3/mcp_sram_2p.sv
rtl3/mcp_clocking.sv
rtl3/mcp_regs.sv
rtl3/mcp_cfg.sv
rtl3/mcp_init.sv
rtl3/mcp_link_in.sv
rtl3/mcp_fill.sv
rtl3/mcp_find_first.sv
rtl3/mcp_lane.sv
rtl3/mcp_ingress.sv
rtl3/mcp_split.sv
rtl3/mcp_top.sv
