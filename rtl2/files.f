rtl2/mcp_sync.sv
rtl2/mcp_clock_gate.sv
rtl2/mcp_clock_mux.sv
rtl2/mcp_delay_line.sv
rtl2/mcp_reset_gate.sv
rtl2/mcp_sram_2p.sv
rtl2/mcp_clocking.sv
rtl2/mcp_regs.sv
rtl2/mcp_cfg.sv
rtl2/mcp_init.sv
rtl2/mcp_link_in.sv
rtl2/mcp_fill.sv
rtl2/mcp_find_first.sv
rtl2/mcp_lane.sv
rtl2/mcp_ingress.sv
rtl2/mcp_split.sv
rtl2/mcp_top.sv
