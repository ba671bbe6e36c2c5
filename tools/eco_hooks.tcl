# ROUTER HOOKS OF THE LINK DISABLE CHANGE
# Steps of the release 1.1 layout that use laypnr's own commands, called by
# name from flow/link_disable_*.tcl.

# Repairs setup and hold on the routed change. repair_routed_timing undoes a
# round that gains little; on the change, whose long new nets need two rounds
# before slack turns, the release's two plain rounds were both undone, so
# this takes four, with -more_rounds and -all_gains.
proc layout_repair_change {extraction drc_report setup_margin hold_margin} {
  repair_routed_timing -rounds 4 -more_rounds -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extraction -route_args [list -output_drc $drc_report]
}
