set stage_corners {slow fast}
set stage_modes {func shift capture}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# DETAILED ROUTE
# The guides come from the global route of the stage before, which is
# repeated here because the database keeps no guides.
global_route -congestion_iterations $global_route_iterations
detailed_route -output_drc [stage_dir]/route_drc.rpt -verbose 1
layout_finish_route

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage

# ROUTED TIMING
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef
report_stage
layout_wiring_report [stage_dir]/wiring.rpt
drt::check_drc -output_file [stage_dir]/drc.rpt
