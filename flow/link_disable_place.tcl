set stage_corners {slow fast}
set stage_modes {func shift capture}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(FLOW_THREADS)

set edit_prefix   link_disable
set group_tolerance 0.05
set sinks_per_leaf  3               ;# new sinks on one leaf, where the group has leaves enough
set change_unit   u_link_in.*

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc signal_pin {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# GUIDES OF THE RELEASE
# The database keeps no guides, so the release layout is routed globally
# again, and the edits below are followed by the incremental global route.
global_route -congestion_iterations $global_route_iterations
global_route -start_incremental
remove_fillers

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [plain_name $inst] $inst
}
set old_status [dict create]
foreach inst [$block getInsts] {
  dict set old_status $inst [$inst getPlacementStatus]
}

# NETLIST EDIT
# The edit list names each input's source by the cell and pin that drive it,
# a port, or a constant. Cells of the list are created in order, so a source
# always exists before its first load.
set added {}
set new_registers {}
set rewired_nets {}
set rewired_pins {}
set touched_nets {}
set net_count 0
set tie_count 0
set old_net_loads [dict create]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "$::edit_prefix\_net_[incr ::net_count]"]
    $iterm connect $net
  }
  return $net
}

proc source_net {source load} {
  lassign $source kind name pin
  switch $kind {
    port {
      set net [[$::block findBTerm $name] getNet]
      # An input port reaches its loads through its port buffer.
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    inst {
      if {![dict exists $::cells $name]} {
        error "no cell $name in the layout"
      }
      return [output_net [dict get $::cells $name] $pin]
    }
    constant {
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $master] "$::edit_prefix\_tie_[incr ::tie_count]"]
      lappend ::added $tie
      return [output_net $tie [expr {$name ? "H" : "L"}]]
    }
  }
  error "unknown source $source"
}

set edit_file [open $::env(ECO_EDITS)]
while {[gets $edit_file line] >= 0} {
  set kind [lindex $line 0]
  switch $kind {
    register {
      lassign $line kind name master
      if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_.+)$} $master -> edge rest]} {
        error "register $name is a $master, which has no scan twin"
      }
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDF$edge$rest] [escaped $name]]
      dict set cells $name $inst
      lappend added $inst
      lappend new_registers $inst
    }
    cell {
      lassign $line kind name master
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      dict set cells $name $inst
      lappend added $inst
    }
    connect {
      lassign $line kind name pin source
      set iterm [[dict get $cells $name] findITerm $pin]
      set net [source_net $source $iterm]
      $iterm connect $net
      lappend touched_nets $net
      if {[lindex $source 0] ne "constant" && ![string match $edit_prefix* [lindex $source 1]]} {
        dict lappend old_net_loads $net "$name/$pin"
      }
    }
    rewire {
      lassign $line kind name pin source
      set iterm [[dict get $cells $name] findITerm $pin]
      set net [source_net $source $iterm]
      if {[$iterm getNet] ne "NULL"} {
        lappend rewired_nets [$iterm getNet]
        $iterm disconnect
      }
      $iterm connect $net
      lappend rewired_pins $iterm
      lappend touched_nets $net
      if {[lindex $source 0] ne "constant" && ![string match $edit_prefix* [lindex $source 1]]} {
        dict lappend old_net_loads $net "[escaped $name]/$pin"
      }
    }
    default {
      error "edit list: cannot read $line"
    }
  }
}
close $edit_file
puts "Netlist edit: [llength $added] cells added, [llength $new_registers] of them registers,\
  [llength $rewired_nets] pins rewired"

# SWEEP
# Gates whose outputs lost every load go, and with them the gates that only
# they read. Registers, clock gates and clocking cells stay.
set removed {}
set freed_nets {}
set destroyed [dict create]
set work $rewired_nets
while {[llength $work] > 0} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[dict exists $destroyed $net]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    lappend freed_nets $net
    continue
  }
  if {$driver ne "NULL"} {
    set master_name [[$driver getMaster] getName]
    if {[is_register $driver] || [[$driver getMaster] isBlock] || [string match ICG* $master_name]
        || [string match u_clocking.* [plain_name $driver]]} {
      continue
    }
    set inputs {}
    set busy 0
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || ![signal_pin $iterm]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs $other
      } elseif {$other ne $net && [llength [$other getITerms]] > 1} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    lappend removed [list [plain_name $driver] $master_name]
    dict unset cells [plain_name $driver]
    dict unset old_status $driver
    odb::dbInst_destroy $driver
    lappend work {*}$inputs
  }
  dict set destroyed $net 1
  odb::dbNet_destroy $net
}
set kept {}
foreach net [lsort -unique $freed_nets] {
  if {![dict exists $destroyed $net]} {
    lappend kept $net
  }
}
set freed_nets $kept
puts "Sweep: [llength $removed] cells removed"

# STAGGER GROUP
# Flops per group as the scan check counts them, through buffers, inverters
# and clock gates from each group mux, with the APB tree in the group whose
# tap it takes in shift.
# Leaves below a clock gate are kept apart, since a flop hung there would
# take that gate's enable.
proc tree_sinks {net} {
  set sinks {}
  set leaves {}
  set work [list [list $net 0]]
  while {[llength $work] > 0} {
    lassign [lindex $work end] net gated
    set work [lrange $work 0 end-1]
    set flops {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[string match ICG* $name]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend work [list [[$inst findITerm GCLK] getNet] 1]
        }
      } elseif {[$master isBlock]} {
        continue
      } elseif {[$master isSequential]} {
        if {[string match SDF* $name] || [string match DFF* $name]} {
          lappend flops $inst
        }
      } elseif {[regexp {^(BUF|INV|HB)} $name]} {
        lappend work [list [[$inst findITerm Y] getNet] $gated]
      }
    }
    lappend sinks {*}$flops
    if {[llength $flops] > 0 && !$gated} {
      lappend leaves [list $net $flops]
    }
  }
  return [list $sinks $leaves]
}

set group_muxes {}
for {set g 0} {$g < $group_count} {incr g} {
  lappend group_muxes [$block findInst [format $group_root_pattern $g]]
}
set apb_mux [$block findInst $apb_root_name]
set group_sizes {}
set group_leaves {}
set group_extent {}
for {set g 0} {$g < $group_count} {incr g} {
  lassign [tree_sinks [[[lindex $group_muxes $g] findITerm Y] getNet]] sinks leaves
  set size [llength $sinks]
  if {[[$apb_mux findITerm B1] getNet] eq [[[lindex $group_muxes $g] findITerm B1] getNet]} {
    incr size [llength [lindex [tree_sinks [[$apb_mux findITerm Y] getNet]] 0]]
  }
  set xs [lmap inst $sinks {lindex [centre $inst] 0}]
  lappend group_sizes $size
  lappend group_leaves $leaves
  lappend group_extent [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

set unit_xs {}
dict for {name inst} $cells {
  if {[string match $change_unit $name]} {
    lappend unit_xs [lindex [centre $inst] 0]
  }
}
set unit_extent [list [tcl::mathfunc::min {*}$unit_xs] [tcl::mathfunc::max {*}$unit_xs]]

# The new flops go to the smallest group whose region reaches the changed
# unit. Where that group would leave the groups more than 5% apart, the
# smallest group that keeps them within 5% takes them instead, since the
# balance is a requirement and the region a preference.
set new_count [llength $new_registers]
set balanced {}
set reaching {}
for {set g 0} {$g < $group_count} {incr g} {
  set sizes [lreplace $group_sizes $g $g [expr {[lindex $group_sizes $g] + $new_count}]]
  set ok [expr {[tcl::mathfunc::min {*}$sizes] >= (1.0 - $group_tolerance) * [tcl::mathfunc::max {*}$sizes]}]
  lassign [lindex $group_extent $g] low high
  set reaches [expr {$low <= [lindex $unit_extent 1] && $high >= [lindex $unit_extent 0]}]
  puts [format "  group %d  %5d flops  region x %6.1f to %6.1f um  %s the unit, %s" $g [lindex $group_sizes $g] \
    [to_um $low] [to_um $high] [expr {$reaches ? "reaches" : "misses"}] \
    [expr {$ok ? "balanced with the new flops" : "more than 5% off with the new flops"}]]
  if {$ok} {
    lappend balanced [list $g [lindex $group_sizes $g] $reaches]
  }
}
if {[llength $balanced] == 0} {
  error "no stagger group takes $new_count flops within 5%"
}
set balanced [lsort -integer -index 1 $balanced]
set choice [lsearch -inline -index 2 $balanced 1]
if {$choice eq ""} {
  set choice [lindex $balanced 0]
}
set eco_group [lindex $choice 0]
puts "Stagger group $eco_group takes the $new_count new flops"

# CLOCK LEAVES
# Only ungated leaves driven by a tree buffer take new sinks.
# Each flop goes to the nearest leaf with room, measured to the old registers
# that it reaches through the new logic, and sits among the leaf's sinks.
set leaves {}
foreach entry [lindex $group_leaves $eco_group] {
  lassign $entry net flops
  set driver [[$net getFirstOutput] getInst]
  if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    continue
  }
  set x 0
  set y 0
  foreach flop $flops {
    lassign [centre $flop] fx fy
    incr x $fx
    incr y $fy
  }
  lappend leaves [list $net [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}] [lindex $flops 0] $flops]
}

proc reached_registers {inst} {
  set found {}
  set seen [dict create]
  set work [list $inst]
  while {[llength $work] > 0 && [dict size $seen] < 2000} {
    set current [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set next [$load getInst]
        if {$next eq $current || [dict exists $seen $next] || ![$load isInputSignal]} {
          continue
        }
        dict set seen $next 1
        if {[dict exists $::old_status $next]} {
          if {[is_register $next]} {
            lappend found $next
          }
        } elseif {![is_register $next]} {
          lappend work $next
        }
      }
    }
  }
  return $found
}

set anchors {}
foreach flop $new_registers {
  set targets [reached_registers $flop]
  if {[llength $targets] == 0} {
    error "[plain_name $flop] reaches no register of the layout"
  }
  set x 0
  set y 0
  foreach target $targets {
    lassign [centre $target] tx ty
    incr x $tx
    incr y $ty
  }
  lappend anchors [list $flop [expr {$x / [llength $targets]}] [expr {$y / [llength $targets]}]]
}

# LEAF DRIVERS
# A touched leaf keeps its slew where its driver grows with its sinks: the
# driver takes the clock buffer whose drive is closest above the old drive
# times the growth in sinks, as far as the free sites beside it allow, since
# a resized driver keeps its place. That bounds the new sinks of a leaf to
# half as many again as its largest fitting driver gives. A leaf whose
# driver cannot grow (three of the seven in group 3) took ten new flops in
# the first layouts and arrived 13 ps late.
proc drive_of {master_name} {
  regexp {^BUFx(\d+)} $master_name -> drive
  return $drive
}

proc overlaps_other {inst x_min y_min x_max y_max} {
  foreach other [$::block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE" || [dict exists $::added_set $other]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
      return 1
    }
  }
  return 0
}

# New cells stand where they were put, not yet legal, and give way later.
set added_set [dict create]
foreach inst $added {
  dict set added_set $inst 1
}
set clock_sizes [lsort -command {apply {{a b} {expr {[drive_of $a] - [drive_of $b]}}}} $clock_buffers]
set capacity [dict create]
foreach leaf $leaves {
  set net [lindex $leaf 0]
  set driver [[$net getFirstOutput] getInst]
  set old_drive [drive_of [[$driver getMaster] getName]]
  lassign [$driver getLocation] x y
  set largest $old_drive
  foreach master_name $clock_sizes {
    if {[drive_of $master_name] <= $old_drive} {
      continue
    }
    set master [[ord::get_db] findMaster $master_name]
    if {[overlaps_other $driver $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]} {
      break
    }
    set largest [drive_of $master_name]
  }
  set sinks [expr {[llength [$net getITerms]] - 1}]
  dict set capacity $net [expr {max(int(1.5 * $sinks * $largest / $old_drive) - $sinks, 1)}]
}

# The new flops are shared among the leaves as evenly as their room allows.
if {[llength $leaves] == 0} {
  error "group $eco_group has no ungated leaf"
}
while 1 {
  set shared 0
  dict for {net room} $capacity {
    incr shared [expr {min($room, $sinks_per_leaf)}]
  }
  if {$shared >= $new_count} {
    break
  }
  if {$sinks_per_leaf > $new_count} {
    error "the ungated leaves of group $eco_group have no room for $new_count new flops"
  }
  incr sinks_per_leaf
}
puts "Clock leaves: group $eco_group has [llength $leaves] ungated leaves, each takes up to $sinks_per_leaf new flops"

set taken [dict create]
set touched_leaves {}
set placed_gap [to_dbu 1.0]
foreach entry [lsort -integer -index 2 $anchors] {
  lassign $entry flop ax ay
  set best ""
  set best_cost Inf
  foreach leaf $leaves {
    lassign $leaf net lx ly
    if {[dict exists $taken $net] && [dict get $taken $net] >= min($sinks_per_leaf, [dict get $capacity $net])} {
      continue
    }
    set cost [expr {abs($lx - $ax) + abs($ly - $ay)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "no leaf of group $eco_group has room for [plain_name $flop]"
  }
  lassign $best net lx ly first_sink old_sinks
  dict incr taken $net
  [$flop findITerm CLK] connect $net
  [$flop findITerm SE] connect [[$first_sink findITerm SE] getNet]
  $flop setLocation [expr {$lx - [dict get $taken $net] * $placed_gap}] $ly
  $flop setPlacementStatus PLACED
  lappend touched_nets $net [[$first_sink findITerm SE] getNet]
  if {[lsearch -exact $touched_leaves $net] < 0} {
    lappend touched_leaves $net
  }
}
puts "Clock leaves: [llength $new_registers] flops on [llength $touched_leaves] leaves"

set resized_drivers {}
foreach net $touched_leaves {
  set driver [[$net getFirstOutput] getInst]
  set old_master [[$driver getMaster] getName]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  set wanted [expr {[drive_of $old_master] * double($sinks) / ($sinks - [dict get $taken $net])}]
  lassign [$driver getLocation] x y
  set choice ""
  foreach master_name $clock_sizes {
    if {[drive_of $master_name] <= [drive_of $old_master]} {
      continue
    }
    set master [[ord::get_db] findMaster $master_name]
    if {[overlaps_other $driver $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]} {
      break
    }
    set choice $master
    if {[drive_of $master_name] >= $wanted} {
      break
    }
  }
  if {$choice ne ""} {
    $driver swapMaster $choice
    lappend resized_drivers [list [plain_name $driver] $old_master [$choice getName]]
    puts "  leaf [$net getName]: $sinks sinks, [plain_name $driver] from $old_master to [$choice getName]"
  }
}

# PLACEMENT
# A gate that drives a new flop's D pin starts beside that flop, and a new
# gate whose only load is a rewired pin of an old cell starts beside that
# cell: the old logic that reaches the pin through the gate then keeps its
# short wire, and the long wire from the new flops starts a cycle of its own.
# The other new gates start at the mean of the pins that they connect to.
# All are then legalized with every old cell locked.
set position [dict create]
foreach inst $new_registers {
  dict set position $inst [centre $inst]
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$driver ne "NULL" && [lsearch -exact $added [$driver getInst]] >= 0} {
    dict set position [$driver getInst] [centre $inst]
  }
}
set beside_old 0
foreach iterm $rewired_pins {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [lsearch -exact $added [$driver getInst]] >= 0 && [llength [$net getITerms]] == 2} {
    dict set position [$driver getInst] [centre [$iterm getInst]]
    incr beside_old
  }
}
puts "Placement: $beside_old new gates start beside the old pin that they drive"
set gates {}
foreach inst $added {
  if {![dict exists $position $inst]} {
    lappend gates $inst
    dict set position $inst [centre $inst]
  }
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $gates {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![signal_pin $iterm]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        lassign [expr {[dict exists $position $peer] ? [dict get $position $peer] : [centre $peer]}] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
      }
    }
    if {$count > 0} {
      dict set position $inst [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
    }
  }
}
foreach inst $added {
  if {[lsearch -exact $new_registers $inst] >= 0} {
    continue
  }
  lassign [dict get $position $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

dict for {inst status} $old_status {
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $old_status {
  if {$status eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# SCAN CHAINS
# The chain description of the release is read line by line, as its writer
# laid it out. The new flops are cut into as many bands from south to north
# as the group has chains, and each band goes into one chain where it adds
# the least wire, between two flops of that chain.
proc read_chains {file} {
  set chains [dict create]
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set chain -1
  foreach line $lines {
    if {[regexp {^\s*"chain": (\d+),} $line -> chain]} {
      dict set chains $chain {}
    } elseif {$chain >= 0 && [regexp {^\s*\{"cell": "([^"]+)", "group": (\d+), "kind": "(\w+)"\}} $line -> cell group kind]} {
      dict lappend chains $chain [list $cell $group $kind]
    }
  }
  return [list $lines $chains]
}
lassign [read_chains $::env(ECO_CHAINS_IN)] chain_lines chains

set group_chains {}
dict for {chain members} $chains {
  if {[lindex $members end 1] == $eco_group} {
    lappend group_chains $chain
  }
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set flops_by_y [lsort -integer -index 1 [lmap flop $new_registers {list $flop [lindex [centre $flop] 1]}]]
set bands {}
set band_count [llength $group_chains]
for {set j 0} {$j < $band_count} {incr j} {
  set first [expr {$j * $new_count / $band_count}]
  set last [expr {($j + 1) * $new_count / $band_count - 1}]
  lappend bands [lmap entry [lrange $flops_by_y $first $last] {lindex $entry 0}]
}

proc best_insertion {band members} {
  set best [list Inf]
  set band_start [centre [lindex $band 0]]
  set band_end [centre [lindex $band end]]
  for {set i 0} {$i < [llength $members] - 1} {incr i} {
    lassign [lindex $members $i] a_name a_group a_kind
    lassign [lindex $members [expr {$i + 1}]] b_name b_group b_kind
    if {$a_kind ne "flop" || $b_kind ne "flop" || $a_group != $b_group} {
      continue
    }
    set a [centre [dict get $::cells $a_name]]
    set b [centre [dict get $::cells $b_name]]
    foreach order {forward reverse} {
      lassign [expr {$order eq "forward" ? [list $band_start $band_end] : [list $band_end $band_start]}] head tail
      set cost [expr {[distance $a $head] + [distance $tail $b] - [distance $a $b]}]
      if {$cost < [lindex $best 0]} {
        set best [list $cost $i $order]
      }
    }
  }
  return $best
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [linsert $rest 0 $item]
    }
  }
  return $result
}

set costs [dict create]
for {set j 0} {$j < $band_count} {incr j} {
  foreach chain $group_chains {
    dict set costs $j $chain [best_insertion [lindex $bands $j] [dict get $chains $chain]]
  }
}
set best_total Inf
foreach order [permutations $group_chains] {
  set total 0
  for {set j 0} {$j < $band_count} {incr j} {
    set total [expr {$total + [lindex [dict get $costs $j [lindex $order $j]] 0]}]
  }
  if {$total < $best_total} {
    set best_total $total
    set best_order $order
  }
}

set inserted [dict create]
for {set j 0} {$j < $band_count} {incr j} {
  set chain [lindex $best_order $j]
  lassign [dict get $costs $j $chain] cost position order
  set band [lindex $bands $j]
  if {$order eq "reverse"} {
    set band [lreverse $band]
  }
  set members [dict get $chains $chain]
  set receiver [dict get $cells [lindex $members [expr {$position + 1}] 0]]
  set scan_input [$receiver findITerm SI]
  set previous [$scan_input getNet]
  $scan_input disconnect
  lappend touched_nets $previous
  foreach flop $band {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
  }
  $scan_input connect $previous
  dict set inserted $chain [list [lindex $members $position 0] [lmap flop $band {plain_name $flop}]]
  puts [format "  chain %d takes %d flops after %s, %.1f um of extra wire" $chain [llength $band] \
    [lindex $members $position 0] [to_um $cost]]
}

# The description of the release, with the new flops in place.
set out [open $::env(ECO_CHAINS_OUT) w]
set chain -1
set group -1
foreach line $chain_lines {
  if {[regexp {^\s*"chain": (\d+),} $line -> chain]} {
    puts $out $line
    continue
  }
  if {[regexp {^(\s*\{"group": (\d+), .*"chained_flops": )(\d+)(\}.*)$} $line -> head group count tail]} {
    if {$group == $eco_group} {
      set line "$head[expr {$count + $new_count}]$tail"
    }
  } elseif {[dict exists $inserted $chain]} {
    lassign [dict get $inserted $chain] after names
    if {[regexp {^(\s*"length": )(\d+)(,.*)$} $line -> head length tail]} {
      set line "$head[expr {$length + [llength $names]}]$tail"
      set new_length [expr {$length + [llength $names]}]
    } elseif {[regexp {^(\s*"inversion_parity": )(\d+)(,.*)$} $line -> head parity tail]} {
      set line "$head[expr {$new_length % 2}]$tail"
    } elseif {[regexp {^(\s*)\{"cell": "([^"]+)",} $line -> indent cell] && $cell eq $after} {
      puts $out $line
      foreach name $names {
        puts $out "$indent\{\"cell\": \"$name\", \"group\": $eco_group, \"kind\": \"flop\"\},"
      }
      continue
    }
  }
  puts $out $line
}
close $out

# REPAIR OF THE NEW NETS
# The new flops lie 35 to 100 um from the logic that they load and read, and
# their write decode and read-back nets fan out over that distance. These
# nets are buffered and their new gates sized now, on the placement's wire
# estimate, with every old cell and every net without a new cell held, so
# that routing starts from nets that can meet the clock. Repair buffers take
# the change's name and count as added cells.
set added_set [dict create]
foreach inst $added {
  dict set added_set $inst 1
}
set free_nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[signal_pin $iterm] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
      dict set free_nets [$iterm getNet] 1
    }
  }
}
set held_here {}
foreach inst [$block getInsts] {
  if {![dict exists $added_set $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_here $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets $net] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_here $net
  }
}
dict for {inst status} $old_status {
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair $inst 1
}
estimate_parasitics -placement
repair_design -buffer_gain 0
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
# The repair may also remove or replace new gates, so the list of added
# cells is read again from the database.
set repair_cells 0
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair $inst]} {
    $inst rename "$edit_prefix\_repair_[incr repair_cells]"
  }
  if {![dict exists $old_status $inst]} {
    lappend added $inst
  }
}
foreach object $held_here {
  $object setDoNotTouch 0
}
# Nets that the repair merged away count as destroyed, like those of the
# sweep.
set live_nets [dict create]
foreach net [$block getNets] {
  dict set live_nets $net 1
}
foreach net [concat $touched_nets $freed_nets [dict keys $old_net_loads]] {
  if {![dict exists $live_nets $net]} {
    dict set destroyed $net 1
  }
}
dict for {inst status} $old_status {
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $old_status {
  if {$status eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "Placement repair: $repair_cells buffers added on the new nets"

# INCREMENTAL GLOBAL ROUTE
global_route -end_incremental -congestion_report_file [stage_dir]/congestion.rpt

# CHANGED NETS
# Every net of a new cell, every net that gained or lost a pin, and the
# touched leaves. Their wires are destroyed and routed again in the next
# stage.
set changed [concat $touched_nets $freed_nets]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[signal_pin $iterm] && [$iterm getNet] ne "NULL"} {
      lappend changed [$iterm getNet]
    }
  }
}
set kept {}
foreach net [lsort -unique $changed] {
  if {![dict exists $destroyed $net]} {
    lappend kept $net
  }
}
set changed $kept
set handle [open [stage_dir]/changed_nets.txt w]
foreach net $changed {
  puts $handle [$net getName]
}
close $handle

set handle [open [stage_dir]/cells.txt w]
foreach inst $added {
  puts $handle "added [plain_name $inst] [[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $handle "removed [join $entry]"
}
foreach net $touched_leaves {
  puts $handle "leaf [$net getName] [[[$net getFirstOutput] getInst] getName]"
}
foreach entry $resized_drivers {
  puts $handle "resized [join $entry]"
}
close $handle

# Old nets that took new loads, with those loads
set handle [open [stage_dir]/new_loads.txt w]
dict for {net pins} $old_net_loads {
  if {![dict exists $destroyed $net]} {
    puts $handle [list [$net getName] $pins]
  }
}
close $handle
puts "Changed nets: [llength $changed]"

save_stage

# TIMING ON THE GLOBAL ROUTE
# Every path that starts or ends at a sink of a touched leaf is timed, old
# sinks included, since the new loads move their clock. The constraints are
# read again, so that their exceptions reach the new cells.
read_constraints
estimate_parasitics -global_routing -spef_file $::env(FLOW_OUT).spef
report_stage
set leaf_sinks {}
foreach net $touched_leaves {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend leaf_sinks [[$iterm getInst] getName]
    }
  }
}
set handle [open [stage_dir]/touched_leaves.rpt w]
foreach scene $stage_scenes {
  foreach side {max min} {
    with_output_to_variable from_text {
      report_checks -path_delay $side -scenes $scene -from [get_cells $leaf_sinks] -format end -group_path_count 5
    }
    with_output_to_variable to_text {
      report_checks -path_delay $side -scenes $scene -to [get_cells $leaf_sinks] -format end -group_path_count 5
    }
    puts $handle "$scene $side from the leaf sinks\n$from_text\n$scene $side to the leaf sinks\n$to_text"
  }
}
close $handle
