rtl/mcp_sync.sv
rtl/mcp_clock_gate.sv
rtl/mcp_clock_mux.sv
rtl/mcp_delay_line.sv
rtl/mcp_reset_gate.sv
rtl/mcp_sram_2p.sv
rtl/mcp_clocking.sv
rtl/mcp_regs.sv
rtl/mcp_cfg.sv
rtl/mcp_init.sv
rtl/mcp_link_in.sv
rtl/mcp_fill.sv
rtl/mcp_find_first.sv
rtl/mcp_lane.sv
rtl/mcp_ingress.sv
rtl/mcp_split.sv
rtl/mcp_top.sv
