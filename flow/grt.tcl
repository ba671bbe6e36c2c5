set stage_corners {slow fast}
set stage_modes {func shift capture}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# GLOBAL ROUTE
global_route -congestion_iterations $global_route_iterations -verbose \
  -congestion_report_file [stage_dir]/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
if {[llength $early_hold_skip_ports] > 0} {
  foreach mode $stage_modes {
    set_mode $mode
    set_false_path -hold -from [get_ports $early_hold_skip_ports]
  }
  set_mode [lindex $stage_modes 0]
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# The repairs moved and added cells, so their nets are routed again.
global_route -start_incremental
global_route -end_incremental -congestion_report_file [stage_dir]/congestion_final.rpt

save_stage

estimate_parasitics -global_routing
report_stage
