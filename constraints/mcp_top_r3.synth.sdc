# Synthesis constraints of release 3.0. The port budgets count from the
# registers' clock edge, so they go on a virtual clock of the core period,
# and the 5% OCV of the tree, about 30 ps at 300 ps of insertion, is added to
# the setup uncertainty, because synthesis times the clocks as ideal.
set core_period 625
create_clock -name clk_ports -period $core_period
set port_clock clk_ports
source [file join [file dirname [file normalize [info script]]] mcp_top.func.sdc]
set_clock_uncertainty -setup 55 [all_clocks]
