# EDGE BALANCE
# The edge registers take a port straight into D, so their setup at SS and
# their hold at FF share one chain of buffers, and the routed repair can only
# add or remove whole buffers there. Here each buffer of a chain keeps its
# footprint and its wires and changes only its threshold voltage: a faster
# twin gives setup where hold has more than its target, a slower twin gives
# hold where setup has. Twins scale alike with the corner, so a swap moves
# setup at SS by about three times what it moves hold at FF.

proc edge_chain {flop} {
  set chain {}
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUFx} [[$driver getMaster] getName]]} {
      return {}
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc edge_twin {inst step} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $index]
}

proc edge_slacks {pin} {
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# One swap at a time, the best of the chain, while one side is short of its
# target and the other has room over its own.
proc edge_balance_flop {cell setup_target hold_target} {
  set flop [$::block findInst [get_full_name $cell]]
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  set chain [edge_chain $flop]
  set swaps 0
  for {set round 0} {$round < 3 * [llength $chain]} {incr round} {
    lassign [edge_slacks $pin] setup hold
    if {$setup < $setup_target && $hold > $hold_target} {
      set step 1
    } elseif {$hold < $hold_target && $setup > $setup_target} {
      set step -1
    } else {
      break
    }
    set best ""
    set best_gain 0.0
    foreach buffer $chain {
      set twin [edge_twin $buffer $step]
      if {$twin eq ""} {
        continue
      }
      set cell [get_cells [plain_name $buffer]]
      set old [[$buffer getMaster] getName]
      replace_cell $cell $twin
      lassign [edge_slacks $pin] new_setup new_hold
      replace_cell $cell $old
      if {$step > 0} {
        set gain [expr {$new_hold >= $hold_target ? $new_setup - $setup : 0.0}]
      } else {
        set gain [expr {$new_setup >= $setup_target ? $new_hold - $hold : 0.0}]
      }
      if {$gain > $best_gain} {
        set best_gain $gain
        set best [list $cell $twin]
      }
    }
    if {$best eq ""} {
      break
    }
    replace_cell {*}$best
    incr swaps
  }
  return $swaps
}

proc edge_balance_all {flops label} {
  set swaps 0
  set worst_setup Inf
  set worst_hold Inf
  foreach cell $flops {
    incr swaps [edge_balance_flop $cell $::edge_balance_setup $::edge_balance_hold]
    lassign [edge_slacks [get_pins -of_objects $cell -filter "lib_pin_name == D"]] setup hold
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  puts [format "Edge balance, %s: %d registers, %d threshold voltage swaps, worst setup %.1f ps, worst hold %.1f ps" \
    $label [llength $flops] $swaps $worst_setup $worst_hold]
}

extract_parasitics -for_timing {*}$extraction
set edge_flops {}
foreach pattern $edge_registers {
  lappend edge_flops {*}[get_cells -quiet $pattern]
}
edge_balance_all $edge_flops "threshold voltages"

# HOLD CELLS
# A register whose chain is RVT throughout and whose hold is still short
# takes one more buffer in front of D where its setup has room for it, and
# its chain is balanced again. The new cells are legalized with every other
# cell locked, and only the nets that changed are routed again.
set edge_short {}
foreach cell $edge_flops {
  lassign [edge_slacks [get_pins -of_objects $cell -filter "lib_pin_name == D"]] setup hold
  if {$hold < $edge_balance_hold && $setup > $edge_balance_setup + $edge_hold_cell_setup} {
    lappend edge_short $cell
  }
}
if {[llength $edge_short] > 0} {
  set placed_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed_cells $inst
    }
  }
  global_route -start_incremental
  foreach cell $edge_short {
    insert_buffer -buffer_cell $edge_hold_cell -load_pins [get_pins -of_objects $cell -filter "lib_pin_name == D"] \
      -buffer_name edge_hold -net_name edge_hold
  }
  foreach inst $placed_cells {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $placed_cells {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc [stage_dir]/edge_hold_drc.rpt -verbose 1
  layout_finish_route
  extract_parasitics -for_timing {*}$extraction
  edge_balance_all $edge_short "after [llength $edge_short] hold cells"
}
