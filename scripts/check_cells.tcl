source flow/config.tcl

# TARGETS
set hold_area_limit 7.0
set slvt_limit      28.0

# HOLD CELLS
# Each step of the flow names the cells it adds. A hold cell is one named by
# a hold step: the hold repair before and after routing (hold) and the edge
# balance's hold cells (edge_hold). The layout tool marks every cell it adds
# with the source TIMING, and every other step that adds buffers is listed,
# so that a buffer added under a name of no listed step fails the check
# instead of going uncounted.
set hold_steps {
  hold*       "hold repair"
  edge_hold*  "edge balance hold cells"
}
set other_steps {
  clkbuf*                  "clock tree"
  clkload*                 "clock tree"
  apb_tree_delay*          "APB clock tree delay"
  clock_trim*              "clock trim"
  sram_join_pad*           "clock trim"
  *_port_buffer*           "port buffers"
  input*                   "input buffers"
  output*                  "output buffers"
  load_slew*               "slew and load repair"
  max_length*              "wire length repair"
  wire*                    "wire length repair"
  fanout*                  "fanout repair"
  rebuffer*                "setup repair"
  split*                   "setup repair"
  clone*                   "setup repair"
  remap*                   "setup repair"
  link_disable_isolation*  "link disable isolation"
  link_disable_repair_*    "link disable setup repair"
}
set buffer_masters {BUF* HB* INV* CKINV*}

proc step_of {name steps} {
  foreach {pattern step} $steps {
    if {[string match $pattern $name]} {
      return $step
    }
  }
  return ""
}

proc is_buffer {master} {
  foreach pattern $::buffer_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# REPORT
# The report holds the lines of this script alone, apart from the messages
# of the tool in the log.
set report [open $::env(CHECK_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}

set passed 0
set failed 0
proc verdict {ok item detail} {
  if {$ok} {
    say "PASS $item: $detail"
    incr ::passed
  } else {
    say "FAIL $item: $detail"
    incr ::failed
  }
}

proc finish {} {
  say "$::passed passed, $::failed failed"
  close $::report
  exit [expr {$::failed > 0}]
}

# LAYOUT
say "Cell check of [file tail $::env(CHECK_DEF)]"
if {![file readable $::env(CHECK_DEF)]} {
  verdict 0 "inputs" "$::env(CHECK_DEF) cannot be read"
  finish
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A cell's area is its LEF outline, which equals its Liberty area in this kit
# but for a few clock gates that differ by under 0.1%.
proc area_um2 {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# CELL COUNTS
# Cells are the standard cells without fill, decap and taps, which the kit
# marks as spacers and well taps.
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set hold_buffers 0
set hold_area 0.0
set hold_masters [dict create]
set hold_by_step [dict create]
set unknown_buffers {}
set vt_counts [dict create R 0 L 0 SL 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  if {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area_um2 $master]}]
    continue
  }
  if {$type eq "CORE_SPACER"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  } else {
    dict incr vt_counts other
  }
  set name [$inst getName]
  set hold_step [step_of $name $hold_steps]
  if {$hold_step ne ""} {
    incr hold_buffers
    set hold_area [expr {$hold_area + [area_um2 $master]}]
    dict incr hold_masters [$master getName]
    dict incr hold_by_step $hold_step
  } elseif {[$inst getSourceType] eq "TIMING" && [is_buffer [$master getName]]
      && [step_of $name $other_steps] eq ""} {
    lappend unknown_buffers "$name ([$master getName])"
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
say [format "cells           %6d  %9.1f um2" $cells $cell_area]
say [format "hold buffers    %6d  %9.1f um2" $hold_buffers $hold_area]
dict for {step count} $hold_by_step {
  say [format "  %-26s %6d" $step $count]
}
dict for {master count} $hold_masters {
  say [format "  %-26s %6d" $master $count]
}
dict for {vt count} $vt_counts {
  say [format "%-15s %6d" [expr {$vt eq "other" ? "other Vt" : "${vt}VT cells"}] $count]
}
say [format "taps                    %9.1f um2" $tap_area]
say [format "SRAMs                   %9.1f um2" $macro_area]
say [format "core                    %9.1f um2" $core_area]

if {$cells == 0 || $core_area <= 0} {
  verdict 0 "cells" "no standard cells or no core rows in the layout"
  finish
}

# LIMITS
set hold_share [expr {100.0 * $hold_area / $cell_area}]
verdict [expr {$hold_share < $hold_area_limit}] "hold buffer area" \
  [format "%.2f%% of cell area, limit under %.0f%%" $hold_share $hold_area_limit]
set slvt_share [expr {100.0 * [dict get $vt_counts SL] / $cells}]
verdict [expr {$slvt_share <= $slvt_limit}] "SLVT share" \
  [format "%.2f%% of cells, limit %.0f%%" $slvt_share $slvt_limit]
verdict [expr {[dict get $vt_counts other] == 0}] "known Vt" \
  "[dict get $vt_counts other] cells of no kit threshold voltage"
verdict [expr {[llength $unknown_buffers] == 0}] "inserted buffers of known steps" \
  [expr {[llength $unknown_buffers] == 0 ? "every inserted buffer has the name of a listed step" : \
    "[llength $unknown_buffers] of no listed step: [lrange $unknown_buffers 0 9]"}]

set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
say [format "NOTE utilization %.1f%% (cells, taps and SRAMs over the core), %.1f%% for cells alone" \
  $utilization [expr {100.0 * $cell_area / $core_area}]]

finish
