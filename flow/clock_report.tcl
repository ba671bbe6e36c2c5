# One corner and one mode a session, so that no corner's latency leaks into
# another's.
set stage_corners [list $::env(CLOCK_CORNER)]
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

if {[design_is_routed]} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Register clock pins of a clock, macros left out: the earliest early
# arrival, the earliest and the latest late arrival, and the count. Skew is
# taken between late arrivals, and the separation of stagger groups from the
# latest late to the earliest early arrival.
proc arrivals {clock} {
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::macro_master} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late] \
    [tcl::mathfunc::max {*}$late] [llength $late]]
}

set out [open $::env(CLOCK_REPORT) w]
puts $out "corner $::env(CLOCK_CORNER), constraints $::env(FLOW_SDC)"

# FUNCTIONAL TREES
# Insertion counts from the clock port, mux and gates included.
if {[llength [get_clocks -quiet clk]] > 0} {
  foreach clock {clk apb_clk} {
    lassign [arrivals $clock] early first last count
    puts $out [format "%-8s registers %5d  insertion %6.1f to %6.1f ps  skew %5.1f ps" \
      $clock $count $first $last [expr {$last - $first}]]
  }
  set late {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} {
      lappend late [get_property $pin arrival_max_rise]
    }
  }
  puts $out [format "SRAMs    clock pins %4d  insertion %6.1f to %6.1f ps" [llength $late] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}

# STAGGER GROUPS
# The APB side counts in the group whose tap its mux takes in test.
if {[llength [get_clocks -quiet scan_group0]] > 0} {
  set apb_mux [$block findInst $apb_root_name]
  set apb_tap [[$apb_mux findITerm B1] getNet]
  set spans {}
  for {set g 0} {$g < $group_count} {incr g} {
    lassign [arrivals scan_group$g] early first last count
    set mux [$block findInst [format $group_root_pattern $g]]
    if {[[$mux findITerm B1] getNet] eq $apb_tap} {
      lassign [arrivals scan_apb] apb_early apb_first apb_last apb_count
      set early [expr {min($early, $apb_early)}]
      set first [expr {min($first, $apb_first)}]
      set last [expr {max($last, $apb_last)}]
      incr count $apb_count
    }
    lappend spans [list $early $first $last]
    puts $out [format "group %d   registers %5d  arrival %7.1f to %7.1f ps  skew %5.1f ps" \
      $g $count $first $last [expr {$last - $first}]]
  }

  # Separation is given between late arrivals, as the step is sized, and
  # with the derates, from the late arrival of a group to the early arrival
  # of the next.
  for {set g 0} {$g < $group_count - 1} {incr g} {
    lassign [lindex $spans $g] early first last
    lassign [lindex $spans [expr {$g + 1}]] next_early next_first next_last
    puts $out [format "groups %d to %d  separation %6.1f ps, derated %6.1f ps" $g [expr {$g + 1}] \
      [expr {$next_first - $last}] [expr {$next_early - $last}]]
  }
}
close $out
