set stage_corners {slow fast}
set stage_modes {func shift capture}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]

# EXTRACTED TIMING BEFORE
extract_parasitics -for_timing {*}$extraction
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > [stage_dir]/before_max.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > [stage_dir]/before_min.rpt

# REPAIR
# Fillers come out so that new or larger cells find room. The router mends
# only the nets that the repair touched, and each round is taken back if it
# loses.
remove_fillers
layout_repair_routed $extraction [stage_dir]/route_drc.rpt $eco_setup_margin $eco_hold_margin

# The edge registers' buffer chains trade setup and hold by threshold
# voltage alone (a later release sets the targets).
if {$edge_balance_setup ne ""} {
  source [file join [file dirname [info script]] edge_balance.tcl]
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage

extract_parasitics -for_timing {*}$extraction
write_spef $::env(FLOW_OUT).spef
report_stage
layout_wiring_report [stage_dir]/wiring.rpt
drt::check_drc -output_file [stage_dir]/drc.rpt
