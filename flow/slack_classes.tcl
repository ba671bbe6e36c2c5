# Setup slack by path class on one stage's database, in func at SS: the lane
# stages L1 to L3, each SRAM pin class, the edges and the scan inputs, then
# the failing endpoints counted by class and unit. Written for the speed
# grade's placed trial and read again at each layout change.
#
# CLASSES_PROPAGATED=1 times the clocks as built (a database after the tree
# stage); without it the clocks are ideal, as at placement.
set stage_corners {slow}
if {[info exists ::env(CLASSES_PROPAGATED)] && $::env(CLASSES_PROPAGATED)} {
  set clock_tree_built 1
}
source [file join [file dirname [info script]] setup.tcl]

if {[design_is_routed]} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

set report [open $::env(CLASSES_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}

# OBJECTS
set srams [get_cells -hierarchical -filter "ref_name == $macro_master"]
set reach_srams {}
set usage_srams {}
foreach cell $srams {
  if {[string match *u_reach* [get_full_name $cell]]} {
    lappend reach_srams $cell
  } else {
    lappend usage_srams $cell
  }
}
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property $cell ref_name] ne $macro_master} {
    lappend flops $cell
  }
}
proc lane_regs {pattern} {
  return [get_cells -quiet "g_lane*.u_lane.$pattern"]
}
proc sram_pins {pattern} {
  set pins {}
  foreach cell $::srams {
    lappend pins {*}[get_pins -quiet [get_full_name $cell]/$pattern]
  }
  return $pins
}

# CLASS SLACKS
# The worst path of each class, with its start and end point.
proc path_text {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "%8.1f ps  %s -> %s" [get_property $path slack] $start $end]
}

proc class_worst {label args} {
  set path [lindex [find_timing_paths -path_delay max {*}$args -sort_by_slack] 0]
  if {$path eq ""} {
    say [format "%-28s no path" $label]
    return
  }
  say [format "%-28s %s" $label [path_text $path]]
}

say "Setup slack by class, func at SS, period [get_property [get_clocks clk] period] ps,\
  clocks [expr {[info exists ::clock_tree_built] ? {propagated} : {ideal}}]"
class_worst "L1 register to register" -from $flops -to [lane_regs l1_*]
class_worst "L1 from reach SRAM" -from $reach_srams -to [lane_regs l1_*]
class_worst "L1 from usage SRAM" -from $usage_srams -to [lane_regs l1_*]
class_worst "L2" -to [lane_regs l2_*]
class_worst "L3" -to [concat [lane_regs pick_*] [lane_regs drop*]]
class_worst "SRAM from reach SRAM" -from $reach_srams
class_worst "SRAM from usage SRAM" -from $usage_srams
class_worst "SRAM write data" -to [sram_pins wdata_in*]
class_worst "SRAM write mask" -to [sram_pins wmask_in*]
class_worst "SRAM write address" -to [sram_pins waddr_in*]
class_worst "SRAM write enable" -to [sram_pins wen_in]
class_worst "SRAM read address" -to [sram_pins raddr_in*]
class_worst "SRAM read enable" -to [sram_pins ren_in]
class_worst "north edge (link_*)" -from [get_ports {link_live* link_deq*}]
class_worst "west edge in (hdr_*)" -from [get_ports {hdr_valid hdr_data*}]
class_worst "west edge out (hdr_ready)" -to [get_ports hdr_ready]
class_worst "east edge in (cp_ready)" -from [get_ports cp_ready]
class_worst "east edge out (cp_*)" -to [get_ports {cp_valid* cp_data*}]
class_worst "scan inputs" -from [get_ports scan_in*]
class_worst "register to register" -from $flops -to $flops
class_worst "all" 

# FAILING ENDPOINTS
# Each failing endpoint counts once, under the class of its worst path, and
# under its unit: the instance name up to the first register or SRAM name,
# lanes taken together.
proc path_class {start end} {
  set start [string map {\\ {}} $start]
  set end [string map {\\ {}} $end]
  if {[regexp {^link_} $start]} { return "north edge" }
  if {[regexp {^hdr_} $start] || $end eq "hdr_ready"} { return "west edge" }
  if {[regexp {^cp_} $start] || [regexp {^cp_} $end]} { return "east edge" }
  if {[regexp {^scan_in} $start]} { return "scan inputs" }
  if {[regexp {u_(reach|usage)\.u_ram/(\w+)} $end -> kind pin]} {
    return "SRAM $kind $pin"
  }
  if {[regexp {u_(reach|usage)\.u_ram/} $start -> kind]} {
    if {[regexp {u_lane\.l1_} $end]} { return "L1 from $kind SRAM" }
    return "from $kind SRAM"
  }
  if {[regexp {u_lane\.l1_} $end]} { return "L1" }
  if {[regexp {u_lane\.l2_} $end]} { return "L2" }
  if {[regexp {u_lane\.(pick_|drop)} $end]} { return "L3" }
  return "other"
}

proc path_unit {end} {
  set end [string map {\\ {}} $end]
  regsub {^g_lane\[[0-9]+\]\.} $end {lanes.} end
  set parts [split $end .]
  if {[llength $parts] == 1} { return "ports" }
  return [lindex $parts 0]
}

set failing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
set counts [dict create]
foreach path $failing {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  dict incr counts "[path_class $start $end]|[path_unit $end]"
}
say "Failing endpoints: [llength $failing]"
foreach key [lsort [dict keys $counts]] {
  lassign [split $key |] class unit
  say [format "  %-28s %-16s %6d" $class $unit [dict get $counts $key]]
}
close $report
