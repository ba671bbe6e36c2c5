set stage_corners {slow fast}
set stage_modes {func shift capture}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(FLOW_THREADS)
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
set isolation_buffer BUFx2_ASAP7_75t_R

# CHANGED NETS
# Their wires are destroyed, so that the router takes them from scratch along
# new guides. Every other wire of the release stays where it is.
set changed {}
set handle [open $::env(ECO_CHANGED_NETS)]
while {[gets $handle name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the database"
  }
  lappend changed $net
}
close $handle

global_route -congestion_iterations $global_route_iterations
set destroyed 0
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Changed nets: [llength $changed], $destroyed wires destroyed"

# DETAILED ROUTE
detailed_route -output_drc [stage_dir]/route_drc.rpt -verbose 1
layout_finish_route

# LOAD ISOLATION
# Where the new loads on an old net leave its driver under the setup margin,
# a buffer takes them off that net, so that the release's own paths see
# nearly the load that they had. The buffers are placed with the old cells
# locked and routed incrementally.
extract_parasitics -for_timing {*}$extraction
set isolated {}
set handle [open $::env(ECO_NEW_LOADS)]
while {[gets $handle line] >= 0} {
  lassign $line name pins
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$driver_pin eq ""} {
    continue
  }
  set slack [expr {min([get_property $driver_pin slack_max_rise], [get_property $driver_pin slack_max_fall])}]
  if {$slack < $eco_setup_margin && [llength [$net getITerms]] > [llength $pins] + 1} {
    lappend isolated [list $net $pins $slack]
  }
}
close $handle

set placed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed_cells $inst
  }
}
set isolation_buffers {}
global_route -start_incremental
foreach entry $isolated {
  lassign $entry net pins slack
  set buffer [insert_buffer -buffer_cell $isolation_buffer -load_pins [get_pins $pins] \
    -buffer_name link_disable_isolation -net_name link_disable_isolation]
  set buffer [$block findInst [get_full_name $buffer]]
  lappend changed [[$buffer findITerm Y] getNet]
  lappend isolation_buffers [plain_name $buffer]
}
foreach inst $placed_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed_cells {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc [stage_dir]/isolation_drc.rpt -verbose 1
layout_finish_route
puts "Load isolation: [llength $isolated] old nets"

save_stage
report_stage
