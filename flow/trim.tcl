# CLOCK TRIM ON THE ROUTED LAYOUT
# Routing moves the clock arrivals by a few ps, and not evenly: the group 3
# tree and some SRAM clocks come out later or earlier than the clock tree
# stage estimated. This stage reads the routed database with the slow corner
# and the functional constraints alone, so that each arrival is that of clk,
# extracts the routed wires, and trims the late branches again by threshold
# voltage alone (flow/clock_trim.tcl): no cell changes its footprint, so no
# wire moves and the extracted parasitics stay valid. The ECO stage then
# repairs and checks timing in every mode.
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

source [file join [file dirname [info script]] clock_trim.tcl]
set group_roots {}
for {set group 0} {$group < $group_count} {incr group} {
  lappend group_roots [$block findInst [format $group_root_pattern $group]]
}
clock_trim $group_roots {} 1

save_stage
report_stage
