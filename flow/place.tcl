source [file join [file dirname [info script]] setup.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# STAGGER GROUPS AND CHAINS
# Both read the global placement: the groups are cut west to east by flop
# count, and the chains follow the flops' places. New lockup latches, ties
# and scan output buffers sit on their anchors until legalization.
source [file join [file dirname [info script]] stagger.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# PORT BUFFERS
# Every port gets a buffer of its own, which later repairs keep. The command
# leaves out clock inputs and the test controls, which are constant in each
# mode, so the functional clocks get one in front of their muxes here, and
# the test controls one that is held by dont_touch.
buffer_ports -buffer_cell $port_buffer
foreach {port cell} [list clk $clock_port_buffer apb_clk $clock_port_buffer \
                          scan_mode $port_buffer scan_en $port_buffer] {
  set net [get_nets -of_objects [get_ports $port]]
  unset_dont_touch $net
  set buffer [insert_buffer -net $net -buffer_cell $cell \
    -buffer_name ${port}_port_buffer -net_name ${port}_port]
  set_dont_touch $buffer
}

# ELECTRICAL REPAIR
# The group scan enables now reach about 1,600 pins each and get their
# buffer trees here.
estimate_parasitics -placement
repair_design -case_ports

# LEGALIZATION
detailed_placement
check_placement -verbose

save_stage

# PLACED TIMING
estimate_parasitics -placement
report_stage

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file [stage_dir]/congestion.rpt
