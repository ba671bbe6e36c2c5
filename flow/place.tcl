source [file join [file dirname [info script]] setup.tcl]

set report_dir [file dirname $::env(FLOW_OUT)]
file mkdir $report_dir

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
check_placement -verbose

save_stage

# PLACED TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $report_paths -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/timing_max.rpt
report_checks -path_delay max -group_path_count 50 -sort_by_slack -format end \
  -digits 1 > $report_dir/endpoints_max.rpt
report_checks -path_delay min -group_path_count $report_paths -sort_by_slack \
  -digits 1 > $report_dir/timing_min.rpt
report_worst_slack -max -digits 1 > $report_dir/summary.rpt
report_tns -digits 1 >> $report_dir/summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/summary.rpt
report_design_area >> $report_dir/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# THRESHOLD VOLTAGE MIX
set vt_counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
set logic_cells [expr {[dict get $vt_counts R] + [dict get $vt_counts L] + [dict get $vt_counts SL]}]
set summary [open $report_dir/summary.rpt a]
puts $summary [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)" $logic_cells \
  [dict get $vt_counts R] [dict get $vt_counts L] [dict get $vt_counts SL] \
  [expr {100.0 * [dict get $vt_counts SL] / $logic_cells}]]
close $summary

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
