set stage_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

# SRAM CLOCKS OFF
# Each SRAM clock gate leaves its group clock while the trees are built, so
# that the builder puts no macro tree of its own under the SRAMs.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set memory 0
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set memory 1
    }
  }
  if {$memory} {
    set clock_pin [$inst findITerm CLK]
    lappend sram_gates [list $inst [$clock_pin getNet]]
    $clock_pin disconnect
  }
}
puts "Clock tree: [llength $sram_gates] SRAM clock gates taken off the group clocks"

# Global placement leaves the gates near their enable logic, up to 45 um from
# the macro. Each gate is moved into the channel beside its SRAM's clock
# pins, outside the halo, and legalized there.
foreach entry $sram_gates {
  set gate [lindex $entry 0]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set memory [$iterm getInst]
      lassign [$iterm getAvgXY] found pin_x pin_y
    }
  }
  set box [$memory getBBox]
  set offset [expr {[to_dbu [lindex $macro_halo 0]] + [to_dbu 0.5]}]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $offset - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $offset}]
  }
  $gate setLocation $x $pin_y
}
detailed_placement

# TREES
# The trees start at the group and APB clock muxes. The nets into the muxes
# are dont_touch, so scan_clk and the delay line taps keep their own wiring.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# SRAM CLOCKS ON
# An SRAM clock gate first joins its group's tree at the input of the leaf
# buffer of the nearest ungated register. The gate gets a stronger cell,
# because the two macro clock pins load it with 50 fF.
proc ungated_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match ICG* [$master getName]]} {
      return NULL
    } else {
      return $net
    }
  }
}

set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set leaf_input [[$driver getInst] findITerm A]
  set root [ungated_root [$leaf_input getNet]]
  if {$root ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend leaves [list $root $x $y $leaf_input]
  }
}

set gate_master [[ord::get_db] findMaster $sram_gate_cell]
set nearest_count 8
set nearest_leaves [dict create]
foreach entry $sram_gates {
  lassign $entry gate root
  lassign [$gate getLocation] gate_x gate_y
  set near {}
  foreach leaf $leaves {
    lassign $leaf leaf_root x y leaf_input
    if {$leaf_root eq $root} {
      lappend near [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $leaf_input]
    }
  }
  if {[llength $near] == 0} {
    error "no ungated register on the tree of [$root getName] for [plain_name $gate]"
  }
  set near [lrange [lsort -integer -index 0 $near] 0 [expr {$nearest_count - 1}]]
  dict set nearest_leaves [$gate getName] [lmap item $near {lindex $item 1}]
  [$gate findITerm CLK] connect [[lindex $near 0 1] getNet]
  $gate swapMaster $gate_master
}

# With a gate for each clock pin, both gates of a macro start on the net of
# the first one and move as a pair.
proc gate_macro {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set macro_gates [dict create]
if {$sram_join_per_macro} {
  foreach entry $sram_gates {
    set gate [lindex $entry 0]
    dict lappend macro_gates [[gate_macro $gate] getName] $gate
  }
  dict for {macro gates} $macro_gates {
    set first [lindex $gates 0]
    foreach gate [lrange $gates 1 end] {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect [[$first findITerm CLK] getNet]
    }
  }
  puts "Clock tree: [dict size $macro_gates] SRAMs with [llength $sram_gates] clock gates join by macro"
}

# SRAM JOIN BY ARRIVAL
# The gate adds its own delay, so at the leaf the SRAM clock lands some
# 60 ps after the registers. Each gate is moved up the branches of its
# nearest registers to the net where the tree arrival plus the measured gate
# delay comes closest to the target in the register window. A far net is
# penalized for the wire that the gate adds to it. The choice is made twice,
# because the gate delay changes a little with the slew of its new net.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# An edge is taken at the earlier of its two transitions, as the clock check
# reads it.
proc edge_arrival {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc pin_arrival {iterm} {
  return [edge_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

proc sram_arrival {gate} {
  set latest -Inf
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set latest [expr {max($latest, [pin_arrival $iterm])}]
    }
  }
  return $latest
}

proc register_window {} {
  set times {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::macro_master} {
      lappend times [edge_arrival $pin]
    }
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Per macro, one net serves both gates: each candidate is scored on the
# later of the two SRAM clocks, from the mean place of the pair. With a limit
# on the macros of one join net, the pairs of macro and net are taken best
# score first, and a net that holds the limit takes no further macro.
proc macro_join_moves {target} {
  set offers {}
  set delays [dict create]
  dict for {macro gates} $::macro_gates {
    set sum_x 0
    set sum_y 0
    set gate_delay -Inf
    foreach gate $gates {
      lassign [$gate getLocation] x y
      incr sum_x $x
      incr sum_y $y
      set delay [expr {[sram_arrival $gate] - [pin_arrival [$gate findITerm CLK]]}]
      set gate_delay [expr {max($gate_delay, $delay)}]
    }
    dict set delays $macro $gate_delay
    set gate_x [expr {$sum_x / [llength $gates]}]
    set gate_y [expr {$sum_y / [llength $gates]}]
    set candidates {}
    foreach gate $gates {
      lappend candidates {*}[dict get $::nearest_leaves [$gate getName]]
    }
    set scores [dict create]
    foreach leaf_input [lsort -unique $candidates] {
      set load $leaf_input
      while {1} {
        lassign [[$load getInst] getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance <= $::join_reach} {
          set error [expr {[pin_arrival $load] + $gate_delay - $target}]
          if {$error > 0} {
            set error [expr {$::late_weight * $error}]
          }
          set score [expr {abs($error) + $::wire_penalty * [to_um $distance]}]
          set net [$load getNet]
          if {![dict exists $scores $net] || $score < [dict get $scores $net]} {
            dict set scores $net $score
          }
        }
        set driver [[$load getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set load [[$driver getInst] findITerm A]
      }
    }
    dict for {net score} $scores {
      lappend offers [list $score $macro $net]
    }
  }
  set chosen [dict create]
  set taken [dict create]
  foreach offer [lsort -real -index 0 $offers] {
    lassign $offer score macro net
    if {[dict exists $chosen $macro]} {
      continue
    }
    if {$::sram_join_macros_per_net > 0 && [dict exists $taken $net]
        && [dict get $taken $net] >= $::sram_join_macros_per_net} {
      continue
    }
    dict set chosen $macro $net
    dict incr taken $net
  }
  set moves {}
  dict for {macro gates} $::macro_gates {
    if {[dict exists $chosen $macro]} {
      foreach gate $gates {
        lappend moves $gate [dict get $chosen $macro] [dict get $delays $macro]
      }
    }
  }
  return $moves
}

set join_reach [to_dbu 60]
# The clock trim can pad an early SRAM clock but can't make a late one
# earlier, and routing left SRAM clocks up to 15 ps later than this stage
# estimated. So the target lies in the lower third of the register window,
# and lateness counts ten times.
set late_weight 10.0
set target_share 0.3
set wire_penalty 0.1
for {set pass 1} {$pass <= 2} {incr pass} {
  lassign [register_window] window_first window_last
  set target [expr {$window_first + $target_share * ($window_last - $window_first)}]
  puts [format "Clock tree: pass %d, registers %.1f to %.1f ps, SRAM target %.1f ps" $pass \
    $window_first $window_last $target]
  set moves {}
  set gate_entries $sram_gates
  if {$sram_join_per_macro} {
    set moves [macro_join_moves $target]
    set gate_entries {}
  }
  foreach entry $gate_entries {
    set gate [lindex $entry 0]
    lassign [$gate getLocation] gate_x gate_y
    set gate_delay [expr {[sram_arrival $gate] - [pin_arrival [$gate findITerm CLK]]}]
    set best Inf
    foreach leaf_input [dict get $nearest_leaves [$gate getName]] {
      set load $leaf_input
      while {1} {
        lassign [[$load getInst] getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance <= $join_reach} {
          set error [expr {[pin_arrival $load] + $gate_delay - $target}]
          if {$error > 0} {
            set error [expr {$late_weight * $error}]
          }
          set error [expr {abs($error)}]
          set score [expr {$error + $wire_penalty * [to_um $distance]}]
          if {$score < $best} {
            set best $score
            set chosen [$load getNet]
          }
        }
        set driver [[$load getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set load [[$driver getInst] findITerm A]
      }
    }
    if {$best < Inf} {
      lappend moves $gate $chosen $gate_delay
    }
  }
  foreach {gate net gate_delay} $moves {
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne $net} {
      $clock_pin disconnect
      $clock_pin connect $net
    }
  }
  estimate_parasitics -placement
  foreach {gate net gate_delay} $moves {
    puts [format "Clock tree: %s on %s, gate %.1f ps, SRAM clock %.1f ps" [plain_name $gate] \
      [plain_name $net] $gate_delay [sram_arrival $gate]]
  }
}

# APB TREE
# In test the APB side runs on the clock of its stagger group, so its tree
# must end where that group's tree ends. A short tree is lengthened by
# buffers after the APB clock mux, which is dont_touch itself, until the
# mean arrivals differ by less than one buffer.
proc mean_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set apb_root [[[$block findInst $apb_root_name] findITerm Y] getNet]
set apb_buffers 0
while {$apb_buffers < 8} {
  set gap [expr {[mean_latency clk] - [mean_latency apb_clk]}]
  puts [format "Clock tree: APB tree %.1f ps early after %d buffers" $gap $apb_buffers]
  if {$gap < 15.0} {
    break
  }
  set loads [get_pins -of_objects [get_nets [$apb_root getName]] -filter "direction == input"]
  insert_buffer -load_pins $loads -buffer_cell $apb_delay_buffer \
    -buffer_name apb_tree_delay -net_name apb_tree_delay
  incr apb_buffers
  estimate_parasitics -placement
}

# CLOCK TRIM
# The group trees and the APB tree are trimmed to a common window of
# arrivals (flow/clock_trim.tcl).
source [file join [file dirname [info script]] clock_trim.tcl]
set group_roots {}
for {set group 0} {$group < $group_count} {incr group} {
  lappend group_roots [$block findInst [format $group_root_pattern $group]]
}
clock_trim $group_roots [list [$block findInst $apb_root_name]]

# CONSTRAINTS AFTER THE TREE
# Port budgets follow the mean arrival of the built tree, so the constraints
# are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# TIMING REPAIR
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
if {[llength $early_hold_skip_ports] > 0} {
  set_false_path -hold -from [get_ports $early_hold_skip_ports]
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage

estimate_parasitics -placement
report_stage
report_clock_skew -digits 1 > [stage_dir]/clock_skew.rpt
report_clock_latency -digits 1 > [stage_dir]/clock_latency.rpt
