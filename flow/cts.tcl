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
# An SRAM clock gate joins its group's tree at the input of the leaf buffer
# of the nearest ungated register of that group, so that the gate stands in
# for the leaf buffer and the SRAM is clocked with the registers around it.
# The gate gets a stronger cell, because the two macro clock pins load it
# with 50 fF.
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
  set parent [[[$driver getInst] findITerm A] getNet]
  set root [ungated_root $parent]
  if {$root ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend leaves [list $root $x $y $parent]
  }
}

set gate_master [[ord::get_db] findMaster $sram_gate_cell]
foreach entry $sram_gates {
  lassign $entry gate root
  lassign [$gate getLocation] gate_x gate_y
  set best Inf
  foreach leaf $leaves {
    lassign $leaf leaf_root x y parent
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $best} {
      set best $distance
      set chosen $parent
    }
  }
  if {$best == Inf} {
    error "no ungated register on the tree of [$root getName] for [plain_name $gate]"
  }
  [$gate findITerm CLK] connect $chosen
  $gate swapMaster $gate_master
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

# CONSTRAINTS AFTER THE TREE
# Port budgets follow the mean arrival of the built tree, so the constraints
# are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# TIMING REPAIR
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage

estimate_parasitics -placement
report_stage
report_clock_skew -digits 1 > [stage_dir]/clock_skew.rpt
report_clock_latency -digits 1 > [stage_dir]/clock_latency.rpt
