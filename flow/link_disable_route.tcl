set stage_corners {slow fast}
set stage_modes {func shift capture}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(FLOW_THREADS)
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]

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

# REPAIR
# The margins of the release's own repair. Cells and nets of the release
# that the change did not touch are held, so that the repair works on the
# new logic and the changed nets alone and leaves the frozen layout as it is.
# An old cell that drives a changed net may be resized, because the new loads
# slow some of the release's own paths.
set new_cells {}
set handle [open $::env(ECO_CELLS)]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] eq "added"} {
    dict set new_cells [lindex $line 1] 1
  }
}
close $handle
foreach net $changed {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    dict set new_cells [plain_name [$driver getInst]] 1
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [plain_name $inst]] && ![$inst isDoNotTouch]} {
    lappend held $inst
  }
}
set open_nets [dict create]
foreach net $changed {
  dict set open_nets $net 1
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $open_nets $net] && ![$net isDoNotTouch]} {
    lappend held $net
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [plain_name $inst]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

extract_parasitics -for_timing {*}$extraction
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > [stage_dir]/before_max.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > [stage_dir]/before_min.rpt
layout_repair_routed $extraction [stage_dir]/repair_drc.rpt $eco_setup_margin $eco_hold_margin

foreach object $held {
  $object setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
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
