set block [ord::get_db_block]
set group_count 4
set chain_count 16
set chains_per_group [expr {$chain_count / $group_count}]

# Flops that stay off the chains: the scan enable registers of the clocking
# block, which run on the falling tap edges, and every synchronizer first stage.
set unchained_patterns {
  u_clocking.g_group*.shift_enable*
  *first_stage*
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]
                && ![string match DHL* $name] && ![string match DLL* $name]}]
}

proc vt_suffix {inst} {
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> suffix
  return $suffix
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst anchor} {
  set location [$anchor getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

proc new_cell {master_name name anchor} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  place_beside $inst $anchor
  return $inst
}

proc remove_driver {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      if {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $net
    }
  }
}

# GROUP ROOTS
set group_clocks {}
set group_taps {}
for {set g 0} {$g < $group_count} {incr g} {
  set mux [$block findInst "u_clocking.g_group\[$g\].u_clock_mux.u_mux"]
  if {$mux eq "NULL"} {
    error "no root cell for stagger group $g"
  }
  lappend group_clocks [[$mux findITerm Y] getNet]
  lappend group_taps [[$mux findITerm B1] getNet]
}
set apb_mux [$block findInst u_clocking.u_apb_clock_mux.u_mux]
set clock_roots [list {*}$group_clocks [[$apb_mux findITerm Y] getNet]]
set root_groups [list 0 1 2 3 [lsearch -exact $group_taps [[$apb_mux findITerm B1] getNet]]]

proc clock_group {flop roots groups} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set root [lsearch -exact $roots $net]
    if {$root >= 0} {
      return [lindex $groups $root]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return -1
}

# CHAIN MEMBERS
set members [lrepeat $group_count {}]
set unchained {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set name [plain_name $inst]
  set skip 0
  foreach pattern $unchained_patterns {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend unchained $inst
    continue
  }
  if {[$inst findITerm SI] eq "NULL"} {
    error "flop $name has no scan input"
  }
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    error "flop $name is not a rising-edge scan flop"
  }
  set group [clock_group $inst $clock_roots $root_groups]
  if {$group < 0} {
    error "flop $name is clocked from no stagger group"
  }
  lassign [$inst getLocation] x y
  lset members $group [linsert [lindex $members $group] end [list $x $y $inst]]
}

# ORDER BY PLACEMENT
# Each group is cut into two columns per chain, of equal flop count, and the
# columns run north and south in turn. A chain then starts and ends near the
# south edge, where the scan ports are, and the last column of a group ends
# beside the first column of the next.
set order {}
set group_start {}
set columns [expr {2 * $chains_per_group}]
for {set g 0} {$g < $group_count} {incr g} {
  lappend group_start [llength $order]
  set flops [lsort -integer -index 0 [lindex $members $g]]
  set count [llength $flops]
  for {set c 0} {$c < $columns} {incr c} {
    set first [expr {$c * $count / $columns}]
    set last [expr {($c + 1) * $count / $columns - 1}]
    set column [lsort -integer -index 1 [lrange $flops $first $last]]
    if {$c % 2} {
      set column [lreverse $column]
    }
    foreach entry $column {
      lappend order [list [lindex $entry 2] $g]
    }
  }
}
lappend group_start [llength $order]
set total [llength $order]

# CHAIN CUTS
# Four chains start in each group. The first chain of a group starts at its
# first flop or at its equal share of the total, whichever is later, so a
# small group lets the chain before it run on through a lockup latch.
#
# With scan_cut_at_share set, every group's first chain starts at its equal
# share, so a large group's last flops run on into the next group's first
# chain through a lockup latch as well.
set starts {}
for {set g 0} {$g < $group_count} {incr g} {
  set first [lindex $group_start $g]
  set share [expr {round(double($g) * $total / $group_count)}]
  if {$scan_cut_at_share} {
    lappend starts $share
  } else {
    lappend starts [expr {max($first, $share)}]
  }
}
lappend starts $total
set cuts {}
for {set g 0} {$g < $group_count} {incr g} {
  set from [lindex $starts $g]
  set span [expr {[lindex $starts [expr {$g + 1}]] - $from}]
  for {set j 0} {$j < $chains_per_group} {incr j} {
    lappend cuts [expr {$from + round(double($j) * $span / $chains_per_group)}]
  }
}
lappend cuts $total

# STITCHING
# SDFH cells have only QN, so each flop inverts the chain. Scan inputs of
# chains that start in a later group pass a lockup latch on the group 0 clock
# first, because the ports are timed against the scan clock pin and the later
# groups take their edge up to three steps after it.
set description {}
set lockup_count 0
for {set k 0} {$k < $chain_count} {incr k} {
  set first [lindex $cuts $k]
  set last [expr {[lindex $cuts [expr {$k + 1}]] - 1}]
  set cells {}
  set latches {}
  set groups {}

  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $previous
  }
  set previous_group 0

  for {set i $first} {$i <= $last} {incr i} {
    lassign [lindex $order $i] flop group
    if {$group != $previous_group} {
      set name "scan_lockup_chain${k}_[llength $latches]"
      set anchor [expr {$i == $first ? $flop : [lindex $order [expr {$i - 1}] 0]}]
      set latch [new_cell DLLx1_ASAP7_75t_[vt_suffix $anchor] $name $anchor]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [lindex $group_clocks $previous_group]
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      lappend latches [list $name $previous_group [llength $cells]]
      lappend cells [list $name $previous_group 1]
      incr lockup_count
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [net_of [$flop findITerm QN] "scan_chain${k}_[llength $cells]"]
    set previous_group $group
    lappend cells [list [plain_name $flop] $group 0]
    if {[lsearch -exact $groups $group] < 0} {
      lappend groups $group
    }
  }

  # SCAN OUT
  # Synthesis drove the port from a constant. That driver goes, and the chain
  # reaches the port through a buffer of its own.
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set out_net [$scan_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$k\]"]
    $scan_out connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan_out\[$k\] has a load"
    }
    remove_driver [$iterm getInst]
  }
  set tail [lindex $order $last 0]
  set buffer [new_cell BUFx2_ASAP7_75t_[vt_suffix $tail] "scan_out_buffer_$k" $tail]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  set length [expr {$last - $first + 1}]
  lappend description [dict create chain $k groups $groups length $length \
    parity [expr {$length % 2}] cells $cells latches $latches]
}

# UNCHAINED FLOPS
# Their scan pins are tied low, so they always take their functional data.
set tie_count 0
foreach flop $unchained {
  set tie [new_cell TIELOx1_ASAP7_75t_[vt_suffix $flop] "scan_tie_$tie_count" $flop]
  set low [odb::dbNet_create $block "scan_tie_${tie_count}_low"]
  [$tie findITerm L] connect $low
  foreach pin {SE SI} {
    set iterm [$flop findITerm $pin]
    if {$iterm ne "NULL"} {
      $iterm disconnect
      $iterm connect $low
    }
  }
  incr tie_count
}

# CHAIN DESCRIPTION
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set lengths {}
foreach chain $description {
  lappend lengths [dict get $chain length]
}
set group_sizes {}
for {set g 0} {$g < $group_count} {incr g} {
  lappend group_sizes [llength [lindex $members $g]]
}

if {![info exists scan_chain_file]} {
  set scan_chain_file [file join [file dirname $::env(FLOW_OUT)] [$block getName].chains.json]
}
file mkdir [file dirname $scan_chain_file]
set out [open $scan_chain_file w]
puts $out "\{"
puts $out "  \"design\": [json_string [$block getName]],"
puts $out "  \"groups\": \["
for {set g 0} {$g < $group_count} {incr g} {
  set mux "u_clocking.g_group\[$g\].u_clock_mux.u_mux"
  set enable [format $group_enable_pattern $g]/Y
  set comma [expr {$g < $group_count - 1 ? "," : ""}]
  puts $out "    \{\"group\": $g, \"clock_root\": [json_string $mux/Y], \"scan_enable\": [json_string $enable],\
 \"chained_flops\": [lindex $group_sizes $g]\}$comma"
}
puts $out "  \],"
puts $out "  \"chains\": \["
foreach chain $description {
  set k [dict get $chain chain]
  puts $out "    \{"
  puts $out "      \"chain\": $k,"
  puts $out "      \"scan_in\": [json_string "scan_in\[$k\]"],"
  puts $out "      \"scan_out\": [json_string "scan_out\[$k\]"],"
  puts $out "      \"groups\": \[[join [dict get $chain groups] {, }]\],"
  puts $out "      \"length\": [dict get $chain length],"
  puts $out "      \"inversion_parity\": [dict get $chain parity],"
  set latches {}
  foreach latch [dict get $chain latches] {
    lassign $latch name group position
    lappend latches "\{\"cell\": [json_string $name], \"clock_group\": $group, \"position\": $position\}"
  }
  puts $out "      \"lockup_latches\": \[[join $latches {, }]\],"
  puts $out "      \"cells\": \["
  set cells [dict get $chain cells]
  set n [llength $cells]
  for {set i 0} {$i < $n} {incr i} {
    lassign [lindex $cells $i] name group lockup
    set kind [expr {$lockup ? "lockup" : "flop"}]
    puts $out "        \{\"cell\": [json_string $name], \"group\": $group, \"kind\": \"$kind\"\}[expr {$i < $n - 1 ? "," : ""}]"
  }
  puts $out "      \]"
  puts $out "    \}[expr {$k < $chain_count - 1 ? "," : ""}]"
}
puts $out "  \],"
set names {}
foreach flop $unchained {
  lappend names [json_string [plain_name $flop]]
}
puts $out "  \"unchained\": \[[join $names {, }]\]"
puts $out "\}"
close $out

# REPORT
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "Scan chains: $chain_count chains of $shortest to $longest flops, $lockup_count lockup latches,\
  [llength $unchained] flops unchained"
puts "  chain description in $scan_chain_file"
if {$shortest < 0.95 * $longest} {
  error "scan chains differ by more than 5%"
}
