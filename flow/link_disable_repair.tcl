set stage_corners {slow fast}
set stage_modes {func shift capture}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $::env(ECO_HOOKS)
set_thread_count $::env(FLOW_THREADS)
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]

# REPAIR
# The release's margins, in a session of its own as in the release, with
# more rounds. Every old cell stays locked, so that the repair can resize but
# never move it, and the clock trees and tie cells are held. Free ties gave
# 67 new tie cells on SRAM pins that the change does not touch. The new cells
# all carry the change's name.
set new_pattern *link_disable*
set held {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  set tied [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
  if {!$tied && [$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  lappend held $net
  if {$driver ne "NULL" && ![[$driver getInst] isDoNotTouch]} {
    lappend held [$driver getInst]
  }
}
set held [lsort -unique $held]
foreach object $held {
  $object setDoNotTouch 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![string match $new_pattern [plain_name $inst]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

extract_parasitics -for_timing {*}$extraction
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > [stage_dir]/before_max.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > [stage_dir]/before_min.rpt
layout_repair_change $extraction [stage_dir]/repair_drc.rpt $eco_setup_margin $eco_hold_margin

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
