set block [ord::get_db_block]
set group_count 4
set group_tolerance 0.05
set cut_window 0.02               ;# share of a quarter searched around each cut
set split_size 128                ;# gated clusters above this may be cut

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]
                && ![string match DHL* $name] && ![string match DLL* $name]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Flops and macros below a clock net, through clock gates and buffers
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
      }
    } elseif {[$master isBlock] || [is_flop $inst]} {
      lappend sinks $inst
    } elseif {[string match {BUF*} [$master getName]]} {
      lappend sinks {*}[clock_sinks [output_net $inst]]
    } else {
      error "unexpected load [plain_name $inst] ([$master getName]) on clock net [plain_name $net]"
    }
  }
  return $sinks
}

# PORT REGISTERS
# The test constraints time each functional port against the clock of the
# group on its side of the block, which is the group that the RTL gives the
# registers there. A flop that drives an output port through buffers and
# inverters alone keeps its RTL group: in an earlier group it would launch
# before the port's clock and miss hold by a stagger step. Input ports need
# no such rule, since a register of an earlier group captures before the
# port's clock edge, and one of a later group after it, within the period.
proc is_repeater {inst} {
  if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 1
  }
  foreach pattern $::stagger_port_gates {
    if {[string match $pattern [plain_name $inst]]} {
      return 1
    }
  }
  return 0
}

proc reaches_port {net depth} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      continue
    }
    if {[$iterm isInputSignal] && [reaches_port [output_net $inst] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc faces_port {flop} {
  foreach iterm [$flop getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {Q QN} && [reaches_port [$iterm getNet] 6]} {
      return 1
    }
  }
  return 0
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne $net} {
    $iterm disconnect
    $iterm connect $net
  }
}

# GROUP ROOTS
# Each group clock leaves its own AO222 root cell in the clocking block, and
# each group scan enable its own AND cell.
set group_clocks {}
set group_enables {}
set group_taps {}
for {set g 0} {$g < $group_count} {incr g} {
  set mux [$block findInst "u_clocking.g_group\[$g\].u_clock_mux.u_mux"]
  if {$mux eq "NULL"} {
    error "no root cell for stagger group $g"
  }
  lappend group_clocks [[$mux findITerm Y] getNet]
  set enable_cell [$block findInst [format $group_enable_pattern $g]]
  if {$enable_cell eq "NULL"} {
    error "no scan enable cell for stagger group $g"
  }
  lappend group_enables [[$enable_cell findITerm Y] getNet]
  lappend group_taps [[$mux findITerm B1] getNet]
}

set apb_mux [$block findInst u_clocking.u_apb_clock_mux.u_mux]
set apb_clock [[$apb_mux findITerm Y] getNet]
set apb_group [lsearch -exact $group_taps [[$apb_mux findITerm B1] getNet]]
if {$apb_group < 0} {
  error "the APB clock mux takes no group tap in shift"
}

# CLUSTERS
# A cluster is one clock gate with every flop below it, or one ungated flop.
# Flops of the clocking block and of the APB side keep the group they have,
# as do clusters with a port register.
set clusters {}
set fixed_flops [lrepeat $group_count 0]
set port_clusters 0
set apb_x {}
set roots [linsert $group_clocks end $apb_clock]
for {set r 0} {$r < [llength $roots]} {incr r} {
  set root [lindex $roots $r]
  set rtl_group [expr {$r < $group_count ? $r : $apb_group}]
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      set members [clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[is_flop $inst]} {
      set members [list $inst]
    } else {
      error "unexpected load [plain_name $inst] on the clock root of group $rtl_group"
    }
    set flops {}
    set macros 0
    set x_sum 0.0
    foreach member $members {
      lassign [centre $member] x y
      set x_sum [expr {$x_sum + $x}]
      if {[[$member getMaster] isBlock]} {
        incr macros
      } else {
        lappend flops $member
      }
    }
    if {[llength $members] == 0} {
      lassign [centre $inst] x_sum y
      set members [list $inst]
    }
    set keep_group [expr {$r == $group_count || [string match u_clocking.* [plain_name $inst]]}]
    if {!$keep_group} {
      foreach flop $flops {
        if {[faces_port $flop]} {
          set keep_group 1
          incr port_clusters
          break
        }
      }
    }
    if {$keep_group} {
      lset fixed_flops $rtl_group [expr {[lindex $fixed_flops $rtl_group] + [llength $flops]}]
    }
    if {$r == $group_count} {
      foreach flop $flops {
        lappend apb_x [lindex [centre $flop] 0]
      }
    }
    lappend clusters [dict create root $iterm gate [is_clock_gate $inst] flops $flops \
      memory [expr {$macros > 0}] fixed $keep_group group $rtl_group \
      x [expr {$x_sum / [llength $members]}]]
  }
}

# REGIONS
# Clusters with flops are taken west to east and cut into four runs. Each cut
# is tried at every place within 2% of a quarter of the flops, and at the
# nearest places either side, and the three cuts that leave the groups
# closest in size are kept. Clock gates of the memories carry no flops and
# follow the cut positions.
set total_flops 0
foreach cluster $clusters {
  incr total_flops [llength [dict get $cluster flops]]
}
set quarter [expr {double($total_flops) / $group_count}]
proc group_sizes {cuts prefix fixed_flops} {
  set sizes {}
  set start 0
  foreach cut [concat $cuts [expr {[llength $prefix] - 1}]] {
    set g [llength $sizes]
    lappend sizes [expr {[lindex $fixed_flops $g] + [lindex $prefix $cut] - [lindex $prefix $start]}]
    set start $cut
  }
  return $sizes
}

# Gated clusters are first kept whole. Only if the groups then differ by more
# than the tolerance are the large ones cut as well.
foreach largest_whole [list Inf $split_size] {
  set weighted {}
  set weightless {}
  set fixed {}
  foreach cluster $clusters {
    set flops [dict get $cluster flops]
    if {[dict get $cluster fixed]} {
      lappend fixed $cluster
    } elseif {[dict get $cluster gate] && ![dict get $cluster memory] && [llength $flops] > $largest_whole} {
      foreach flop $flops {
        lappend weighted [list [lindex [centre $flop] 0] [dict replace $cluster flops [list $flop] piece 1]]
      }
    } elseif {[llength $flops] > 0} {
      lappend weighted [list [dict get $cluster x] $cluster]
    } else {
      lappend weightless [list [dict get $cluster x] $cluster]
    }
  }
  set weighted [lsort -real -index 0 $weighted]

  set prefix [list 0]
  foreach entry $weighted {
    lappend prefix [expr {[lindex $prefix end] + [llength [dict get [lindex $entry 1] flops]]}]
  }

  set candidates {}
  set fixed_west 0
  for {set g 0} {$g < $group_count - 1} {incr g} {
    incr fixed_west [lindex $fixed_flops $g]
    set target [expr {($g + 1) * $quarter - $fixed_west}]
    set near {}
    set below 0
    set above [expr {[llength $prefix] - 1}]
    for {set i 0} {$i < [llength $prefix]} {incr i} {
      set count [lindex $prefix $i]
      if {abs($count - $target) <= $cut_window * $quarter} {
        lappend near $i
      }
      if {$count <= $target} {
        set below $i
      } elseif {$i < $above} {
        set above $i
      }
    }
    lappend candidates [lsort -unique -integer [concat $near $below $above]]
  }


  set best_spread Inf
  foreach first [lindex $candidates 0] {
    foreach second [lindex $candidates 1] {
      if {$second < $first} {
        continue
      }
      foreach third [lindex $candidates 2] {
        if {$third < $second} {
          continue
        }
        set sizes [group_sizes [list $first $second $third] $prefix $fixed_flops]
        set spread [expr {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]}]
        if {$spread < $best_spread} {
          set best_spread $spread
          set cuts [list $first $second $third]
        }
      }
    }
  }
  set group_flops [group_sizes $cuts $prefix $fixed_flops]
  if {[tcl::mathfunc::min {*}$group_flops] >= (1.0 - $group_tolerance) * [tcl::mathfunc::max {*}$group_flops]} {
    break
  }
}

# Region edges lie halfway between the last cluster of one group and the
# first of the next.
set region_start [list -Inf]
foreach cut $cuts {
  set west [lindex $weighted [expr {$cut - 1}] 0]
  set east [lindex $weighted $cut 0]
  if {$west eq {}} {
    set west $east
  }
  if {$east eq {}} {
    set east $west
  }
  lappend region_start [expr {($west + $east) / 2.0}]
}

set assigned {}
set g 0
set start 0
foreach cut [concat $cuts [llength $weighted]] {
  foreach entry [lrange $weighted $start [expr {$cut - 1}]] {
    lappend assigned [dict replace [lindex $entry 1] group $g]
  }
  set start $cut
  incr g
}
foreach entry $weightless {
  set g [expr {$group_count - 1}]
  while {$g > 0 && [lindex $entry 0] < [lindex $region_start $g]} {
    incr g -1
  }
  lappend assigned [dict replace [lindex $entry 1] group $g]
}

# SPLIT CLUSTERS
# A large gated cluster is cut flop by flop like ungated flops. Where its
# flops fall in more than one group, the gate stays with the group of most of
# them, and each other group gets a copy of the gate on the same enable,
# placed among its flops.
set whole {}
set pieces [dict create]
foreach cluster $assigned {
  if {![dict exists $cluster piece]} {
    lappend whole $cluster
    continue
  }
  set gate [[dict get $cluster root] getInst]
  dict lappend pieces $gate [list [dict get $cluster group] [lindex [dict get $cluster flops] 0]]
}
set gate_copies 0
dict for {gate members} $pieces {
  set by_group [dict create]
  foreach member $members {
    dict lappend by_group {*}$member
  }
  set home -1
  dict for {g flops} $by_group {
    if {$home < 0 || [llength $flops] > [llength [dict get $by_group $home]]} {
      set home $g
    }
  }
  dict for {g flops} $by_group {
    set cluster [dict create gate 1 flops $flops memory 0 fixed 0 group $g]
    if {$g == $home} {
      lappend whole [dict replace $cluster root [$gate findITerm CLK]]
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_group$g"]
    [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
    set gated [odb::dbNet_create $block "[$gate getName]_group${g}_clock"]
    [$copy findITerm GCLK] connect $gated
    set x_sum 0
    set y_sum 0
    foreach flop $flops {
      reconnect [$flop findITerm CLK] $gated
      lassign [$flop getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    $copy setLocation [expr {$x_sum / [llength $flops]}] [expr {$y_sum / [llength $flops]}]
    $copy setPlacementStatus PLACED
    lappend whole [dict replace $cluster root [$copy findITerm CLK]]
    incr gate_copies
  }
}

# REWIRING
set moved 0
foreach cluster [concat $whole $fixed] {
  set group [dict get $cluster group]
  set root [dict get $cluster root]
  if {[$root getNet] ne [lindex $group_clocks $group] && ![dict get $cluster fixed]} {
    reconnect $root [lindex $group_clocks $group]
    incr moved
  }
  set enable [lindex $group_enables $group]
  if {[dict get $cluster gate] && ![dict get $cluster memory]} {
    reconnect [[$root getInst] findITerm SE] $enable
  }
  foreach flop [dict get $cluster flops] {
    reconnect [$flop findITerm SE] $enable
  }
}

# REPORT
set dbu [$block getDbUnitsPerMicron]
set largest [tcl::mathfunc::max {*}$group_flops]
set smallest [tcl::mathfunc::min {*}$group_flops]
puts "Stagger groups: $total_flops flops in [llength $clusters] clusters, $moved clusters moved,\
  $gate_copies clock gate copies, $port_clusters port register clusters kept in their RTL group"
for {set g 0} {$g < $group_count} {incr g} {
  set start [lindex $region_start $g]
  set start [expr {$start == -Inf ? "-" : [format %.1f [expr {$start / $dbu}]]}]
  puts [format "  group %d  from x %6s um  %6d flops  %5d fixed" $g $start \
    [lindex $group_flops $g] [lindex $fixed_flops $g]]
}
# The APB side is clocked by its own group in test whatever its place, so a
# centre in another region is only reported.
set apb_centre [expr {[llength $apb_x] ? [tcl::mathop::+ {*}$apb_x] / [llength $apb_x] : 0.0}]
set apb_region [expr {$group_count - 1}]
while {$apb_region > 0 && $apb_centre < [lindex $region_start $apb_region]} {
  incr apb_region -1
}
puts [format "  APB side: %d flops in group %d, centre at x %.1f um in region %d" [llength $apb_x] \
  $apb_group [expr {$apb_centre / $dbu}] $apb_region]
if {$smallest < (1.0 - $group_tolerance) * $largest} {
  error "stagger groups differ by more than [expr {round($group_tolerance * 100)}]%"
}
