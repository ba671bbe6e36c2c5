# DELAYS FOR THE SCAN SHIFT SIMULATION
# Cell and wire delays of the routed database at one corner, from its
# extracted parasitics, as SDF for the netlist of the final stage. One
# corner a session, so that no corner's delays leak into another's.
#
# The capture constraints give the port drivers and loads. Their constant
# on scan_mode and on the functional clocks is lifted, so that every arc
# of every cell gets a delay and none is left to the simulator's default.
set stage_corners [list $::env(SDF_CORNER)]
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports {clk apb_clk}]

read_spef $::env(SDF_SPEF)
write_sdf -divider / -digits 1 -no_timestamp $::env(SDF_OUT)
puts "SDF written for corner $::env(SDF_CORNER): $::env(SDF_OUT)"
