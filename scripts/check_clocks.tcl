source flow/config.tcl

# TARGETS
set insertion_limit   380.0
set skew_limit        60.0
set least_stagger_gap 200.0
set stagger_groups    4

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
# A speed grade names its own constraints by their stem.
set sdc_stem [expr {[info exists ::env(SDC_STEM)] && $::env(SDC_STEM) ne "" ? $::env(SDC_STEM) : $design_top}]
set sdc_file constraints/$sdc_stem.$mode.sdc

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

proc such_as {names} {
  return [expr {[llength $names] ? ", such as [join [lrange $names 0 2] {, }]" : ""}]
}

proc finish {} {
  say "$::passed passed, $::failed failed"
  close $::report
  exit [expr {$::failed > 0}]
}

# INPUTS
say "Clock check of [file tail $::env(CHECK_DEF)] in $mode at $corner"
foreach file [list $::env(CHECK_DEF) $sdc_file] {
  if {![file readable $file]} {
    verdict 0 "inputs" "$file cannot be read"
    finish
  }
}
set spef ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef $::env(CHECK_SPEF)
  if {![file readable $spef]} {
    verdict 0 "inputs" "$spef cannot be read"
    finish
  }
}
set_thread_count 1

# LAYOUT
# A stage database (.odb) holds its own technology and cells; a DEF is read
# on the LEFs.
if {[file extension $::env(CHECK_DEF)] ne ".odb"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
}
foreach lib [corner_libs $layout_vts $corner] {
  read_liberty $lib
}
# The SRAM has a typical view only, which stands in at every corner.
read_liberty $macro_lib
if {[file extension $::env(CHECK_DEF)] eq ".odb"} {
  read_db $::env(CHECK_DEF)
} else {
  read_def $::env(CHECK_DEF)
}

# CONSTRAINTS
# Clock-path slew limits are noted as the constraints set them, so that every
# pin of the clock network can be held to them below.
set clock_slew_limits {}
rename set_max_transition constraint_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -glob $args -*]
    lappend ::clock_slew_limits [list [lindex $words 0] [lindex $words end]]
  }
  constraint_max_transition {*}$args
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[llength $clock_slew_limits] == 0} {
  say "NOTE [file tail $sdc_file] sets no set_max_transition -clock_path, so no clock slew limit is checked"
}

set clock_muxes [get_cells -hierarchical *clock_mux* -filter "ref_name =~ AO222*"]
# The capture constraints leave the mux selects free to time the switch from
# shift. Here they are held as in capture, so that every tree takes tap 0.
# The muxes of group 0 and the APB side, whose capture inputs are tied low,
# take tap 0 on their shift input in both test modes and are left alone.
if {$mode eq "capture"} {
  foreach mux $clock_muxes {
    set capture_input [get_pins -of_objects $mux -filter "lib_pin_name == C1"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $capture_input] -filter "direction == output"]
    if {$driver ne "" && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
    set_case_analysis 0 [get_pins -of_objects $mux -filter "lib_pin_name == B2"]
    set_case_analysis 1 [get_pins -of_objects $mux -filter "lib_pin_name == C2"]
  }
}

if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# PARASITICS
# A case edits the netlist, which no longer fits the wires, so its
# parasitics are always estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne "" && ![info exists ::env(CHECK_CASE)]} {
  read_spef $spef
  set parasitics "read from [file tail $spef]"
} elseif {$routed && ![info exists ::env(CHECK_CASE)]} {
  set extracted [file rootname $::env(CHECK_REPORT)].spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  set parasitics "extracted from the routed wires"
} else {
  # The routing layers are set as the floorplan sets them, because a DEF
  # carries none. Without them the clock trunks are priced at the M5 clock
  # wire value instead of on the layers that they are routed on, about 20%
  # over the routed wires (Release 2.0 clock skew, "DEF readings and the
  # routing layers").
  set_routing_layers -signal $signal_layers -clock $clock_layers
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement, signal layers $signal_layers, clock layers $clock_layers"
}
say "Parasitics $parasitics"

# TREE ROOTS
# Each group mux roots the tree of its stagger group. The APB mux takes the
# tap of one group in shift, and its registers count in that group.
set roots {}
set apb_mux ""
foreach mux $clock_muxes {
  if {[regexp {g_group\[(\d+)\]} [get_full_name $mux] -> group]} {
    dict set roots $group $mux
  } else {
    set apb_mux $mux
  }
}
verdict [expr {[dict size $roots] == $stagger_groups && $apb_mux ne ""}] "tree roots" \
  "[dict size $roots] group muxes and [expr {$apb_mux ne ""}] APB mux"
if {[dict size $roots] != $stagger_groups || $apb_mux eq ""} {
  finish
}

# Tree buffers may sit between a tap and the muxes, so the tap is found by
# walking back to the delay line or the scan_clk port.
proc shift_tap {mux} {
  set pin [get_pins -of_objects $mux -filter "lib_pin_name == B1"]
  while 1 {
    set net [get_nets -of_objects $pin]
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
      return [get_full_name $port]
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {[string match *delay_line* [get_full_name $cell]]
        || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      return [get_full_name $driver]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

set apb_tap [shift_tap $apb_mux]
set apb_group ""
dict for {group mux} $roots {
  if {[shift_tap $mux] eq $apb_tap} {
    set apb_group $group
  }
}
verdict [expr {$apb_group ne ""}] "APB stagger group" \
  "the APB mux shifts on $apb_tap, group [expr {$apb_group eq "" ? "none" : $apb_group}]"
dict set roots apb $apb_mux

# TREES
# Walk each tree from its root through buffers, inverters and clock gates.
# Register and SRAM clock pins are its sinks. The tree builder fills a leaf
# cluster with 64 sinks at most, so a wider clock net has no tree built on it.
set widest_tree_net 64
proc trace_tree {root} {
  set registers {}
  set srams {}
  set gates {}
  set stray {}
  set cells 0
  set widest 0
  set widest_net ""
  set seen [dict create]
  set drivers [get_pins -of_objects $root -filter "direction == output"]
  while {[llength $drivers] > 0} {
    set driver [lindex $drivers end]
    set drivers [lrange $drivers 0 end-1]
    set net [get_nets -of_objects $driver]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] $net
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] > $widest} {
      set widest [llength $loads]
      set widest_net [get_full_name $net]
    }
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_clock_gate]} {
        lappend gates $load
        lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[get_property $cell is_memory]} {
        lappend srams $load
      } elseif {[get_property $load is_register_clock]} {
        lappend registers $load
      } elseif {[get_property [get_property $cell liberty_cell] is_sequential]} {
        lappend stray $load
      } else {
        incr cells
        lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  return [dict create registers $registers srams $srams gates $gates stray $stray cells $cells \
    widest $widest widest_net $widest_net nets [dict values $seen]]
}

set trees [dict create]
set owner [dict create]
set doubled {}
set stray {}
set unbuilt {}
dict for {group root} $roots {
  set tree [trace_tree $root]
  dict set trees $group $tree
  foreach pin [concat [dict get $tree registers] [dict get $tree srams] [dict get $tree gates]] {
    set name [get_full_name $pin]
    if {[dict exists $owner $name]} {
      lappend doubled $name
    }
    dict set owner $name $group
  }
  lappend stray {*}[lmap pin [dict get $tree stray] {get_full_name $pin}]
  if {[dict get $tree widest] > $widest_tree_net} {
    lappend unbuilt "[dict get $tree widest_net] ([dict get $tree widest] pins)"
  }
}

say ""
say [format "%-6s %-40s %9s %6s %6s %6s %7s" tree root registers SRAMs gates cells widest]
dict for {group tree} $trees {
  say [format "%-6s %-40s %9d %6d %6d %6d %7d" $group [get_full_name [dict get $roots $group]] \
    [llength [dict get $tree registers]] [llength [dict get $tree srams]] \
    [llength [dict get $tree gates]] [dict get $tree cells] [dict get $tree widest]]
}
say ""

verdict [expr {[llength $unbuilt] == 0}] "clock trees built" \
  [expr {[llength $unbuilt] ? "no tree has been built, [lindex $unbuilt 0] drives its loads directly" \
    : "no clock net drives over $widest_tree_net pins"}]
verdict [expr {[llength $doubled] == 0}] "one tree per sink" \
  "[llength $doubled] pins reached from two roots[such_as $doubled]"
verdict [expr {[llength $stray] == 0}] "clock on clock pins alone" \
  "[llength $stray] register data pins on a tree[such_as $stray]"

# The scan enable registers are clocked by the taps themselves, ahead of
# the muxes.
set tap_clocked *shift_enable*
set outside {}
set tap_registers 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $owner $name]} {
    continue
  }
  if {[string match $tap_clocked $name]} {
    incr tap_registers
  } else {
    lappend outside $name
  }
}
verdict [expr {[llength $outside] == 0}] "every register on a group tree" \
  "[llength $outside] clock pins outside the trees[such_as $outside], $tap_registers scan enable registers on the taps"

if {[llength $unbuilt] > 0} {
  finish
}

# ARRIVALS
# The rising edge at the source reaches a pin as the earlier of its two
# transitions, whatever the number of inverters on the way.
proc edge_arrival {pin} {
  set times {}
  foreach transition {rise fall} {
    set time [get_property $pin arrival_max_$transition]
    if {[string is double -strict $time] && abs($time) < 1e9} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

proc arrivals {pins} {
  set times [dict create]
  foreach pin $pins {
    dict set times [get_full_name $pin] [edge_arrival $pin]
  }
  return $times
}

proc spread {times} {
  set values [lsearch -all -inline -not -exact [dict values $times] ""]
  if {[llength $values] == 0} {
    return [list 0 0 0]
  }
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  return [list $earliest $latest [expr {$latest - $earliest}]]
}

# Insertion is read with the constraints' late derate, as its budget is.
# Skew and stagger gaps are read twice: with the constraints' derates (5%
# OCV) and the common path credited back at the last pin that both ends
# share, which is the verdict, and without derate, for the table.
set kinds {registers srams gates}
set late [dict create]
dict for {group tree} $trees {
  foreach kind {registers srams} {
    dict set late $group $kind [arrivals [dict get $tree $kind]]
  }
}

# Arrival of the source's rising edge at a pin, late (max) or early (min),
# as edge_arrival picks it. A port is the source itself.
proc side_arrival {pin side} {
  if {[get_ports -quiet [get_full_name $pin]] ne "" && [get_pins -quiet [get_full_name $pin]] eq ""} {
    return 0.0
  }
  set times {}
  foreach transition {rise fall} {
    set time [get_property $pin arrival_${side}_$transition]
    if {[string is double -strict $time] && abs($time) < 1e9} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

# Skew with OCV over every pair of sinks of a tree: the late arrival of one
# less the early arrival of the other, less the credit (late less early) at
# the driver pin where their paths part. walk_ocv returns the latest late and
# the earliest early arrival of the sinks below a driver pin and the worst
# such pair among them.
proc combine_ocv {parts credit} {
  set latest -Inf
  set worst -Inf
  set first Inf
  set second Inf
  set first_index -1
  set index 0
  foreach part $parts {
    lassign $part part_late part_early part_worst
    set latest [expr {max($latest, $part_late)}]
    set worst [expr {max($worst, $part_worst)}]
    if {$part_early < $first} {
      set second $first
      set first $part_early
      set first_index $index
    } elseif {$part_early < $second} {
      set second $part_early
    }
    incr index
  }
  set index 0
  foreach part $parts {
    set other [expr {$index == $first_index ? $second : $first}]
    if {$other < Inf} {
      set worst [expr {max($worst, [lindex $part 0] - $other - $credit)}]
    }
    incr index
  }
  return [list $latest $first $worst]
}

proc walk_ocv {driver with_srams} {
  set late_here [side_arrival $driver max]
  set early_here [side_arrival $driver min]
  set credit [expr {$late_here eq "" || $early_here eq "" ? 0.0 : $late_here - $early_here}]
  set parts {}
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property $cell is_memory]} {
      if {!$with_srams} {
        continue
      }
    } elseif {![get_property $load is_register_clock]} {
      if {[get_property $cell is_clock_gate] || [get_property $cell is_buffer]
          || [get_property $cell is_inverter]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend parts [walk_ocv $output $with_srams]
        }
      }
      continue
    }
    set sink_late [side_arrival $load max]
    set sink_early [side_arrival $load min]
    if {$sink_late ne "" && $sink_early ne ""} {
      lappend parts [list $sink_late $sink_early -Inf]
    }
  }
  return [combine_ocv $parts $credit]
}

proc root_ocv {root with_srams} {
  return [walk_ocv [get_pins -of_objects $root -filter "direction == output"] $with_srams]
}

# Arrivals relative to a common pin, late or early
proc relative_arrivals {pins common side} {
  set base [side_arrival $common $side]
  set times {}
  foreach pin $pins {
    set time [side_arrival $pin $side]
    if {$time ne ""} {
      lappend times [expr {$time - $base}]
    }
  }
  return $times
}

# Pins from a mux input back to the port that drives it, nearest first,
# through buffers and inverters, or an empty list if no port is reached.
proc path_to_port {pin} {
  set path {}
  while 1 {
    set net [get_nets -of_objects $pin]
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
      lappend path [get_full_name $port]
      return $path
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return {}
    }
    set cell [get_cells -of_objects $driver]
    if {!([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      return {}
    }
    lappend path [get_full_name $driver]
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# The last pin that the paths from a port into every one of some muxes
# share, or an empty string.
proc common_clock_pin {muxes port} {
  set paths {}
  foreach mux $muxes {
    set found {}
    foreach input [get_pins -of_objects $mux -filter "direction == input"] {
      set path [path_to_port $input]
      if {[lindex $path end] eq $port} {
        set found $path
      }
    }
    if {$found eq ""} {
      return ""
    }
    lappend paths $found
  }
  foreach pin [lindex $paths 0] {
    set shared 1
    foreach path [lrange $paths 1 end] {
      if {[lsearch -exact $path $pin] < 0} {
        set shared 0
      }
    }
    if {$shared} {
      return $pin
    }
  }
  return ""
}

set ocv [dict create]
set core_group_list [lsort -integer [lsearch -all -inline -not -exact [dict keys $roots] apb]]
if {$mode eq "func"} {
  set parts {}
  foreach group $core_group_list {
    lappend parts [root_ocv [dict get $roots $group] 1]
  }
  # The group trees part at the last pin that the clk paths into all four
  # muxes share: the clk port, or a buffer ahead of the muxes. Its common
  # path is credited there.
  set core_common [common_clock_pin [lmap group $core_group_list {dict get $roots $group}] clk]
  set credit 0.0
  if {$core_common ne "" && [get_pins -quiet $core_common] ne ""} {
    set pin [get_pins $core_common]
    set credit [expr {[side_arrival $pin max] - [side_arrival $pin min]}]
  }
  dict set ocv core [lindex [combine_ocv $parts $credit] 2]
  dict set ocv core_common [expr {$core_common eq "" ? "none" : $core_common}]
  dict set ocv core_credit $credit
}
if {$mode eq "shift"} {
  set apb_tap_pin [shift_tap [dict get $roots apb]]
  foreach group [lsort -integer [lsearch -all -inline -not -exact [dict keys $roots] apb]] {
    set parts [list [root_ocv [dict get $roots $group] 0]]
    set credit 0.0
    if {$group eq $apb_group} {
      lappend parts [root_ocv [dict get $roots apb] 0]
      set tap [get_pins -quiet $apb_tap_pin]
      if {$tap ne ""} {
        set credit [expr {[side_arrival $tap max] - [side_arrival $tap min]}]
      }
    }
    dict set ocv skew$group [lindex [combine_ocv $parts $credit] 2]
  }
  # Groups g and g+1 share the path to tap g, which feeds both the mux of
  # group g and the next delay step.
  foreach group [lsort -integer [lsearch -all -inline -not -exact [dict keys $roots] apb]] {
    set next [expr {$group + 1}]
    if {![dict exists $roots $next]} {
      continue
    }
    set common_name [shift_tap [dict get $roots $group]]
    set common [get_pins -quiet $common_name]
    if {$common eq ""} {
      set common [get_ports $common_name]
    }
    set these [dict get $trees $group registers]
    if {$group eq $apb_group} {
      lappend these {*}[dict get $trees apb registers]
    }
    set those [dict get $trees $next registers]
    if {$next eq $apb_group} {
      lappend those {*}[dict get $trees apb registers]
    }
    set latest [tcl::mathfunc::max {*}[relative_arrivals $these $common max]]
    set earliest [tcl::mathfunc::min {*}[relative_arrivals $those $common min]]
    dict set ocv gap$group [expr {$earliest - $latest}]
    dict set ocv common$group $common_name
  }
}
unset_timing_derate
set nominal [dict create]
dict for {group tree} $trees {
  foreach kind $kinds {
    dict set nominal $group $kind [arrivals [dict get $tree $kind]]
  }
}

# The SRAM clocks are stopped whenever scan_mode is high, so in the scan
# modes an SRAM clock pin must have no arrival, and in func every sink one.
set unclocked {}
set stopped {}
set running {}
dict for {group tree} $nominal {
  dict for {name time} [dict get $tree registers] {
    if {$time eq ""} {
      lappend unclocked $name
    }
  }
  dict for {name time} [dict get $tree srams] {
    if {$mode eq "func"} {
      if {$time eq ""} {
        lappend unclocked $name
      }
    } elseif {$time eq ""} {
      lappend stopped $name
    } else {
      lappend running $name
    }
  }
}
verdict [expr {[llength $unclocked] == 0}] "clock at every sink" \
  "[llength $unclocked] sinks with no arrival[such_as $unclocked]"
if {$mode ne "func"} {
  verdict [expr {[llength $running] == 0 && [llength $stopped] > 0}] "SRAM clocks stopped" \
    "[llength $running] SRAM clock pins with an arrival in $mode[such_as $running], [llength $stopped] without"
}

# Arrivals of some kinds of pin over some trees
proc pick {table groups kinds} {
  set picked [dict create]
  foreach group $groups {
    foreach kind $kinds {
      set picked [dict merge $picked [dict get $table $group $kind]]
    }
  }
  return $picked
}

proc table_head {} {
  say [format "%-10s %6s %9s %9s %7s %10s %10s %10s" group sinks earliest latest skew insertion \
    "gate first" "gate last"]
}

proc table_row {label sinks gates {derated ""}} {
  lassign [spread $sinks] earliest latest skew
  set insertion [expr {$derated eq "" ? "" : [format %.1f [lindex [spread $derated] 1]]}]
  set gate_range [lmap time [lrange [spread $gates] 0 1] {
    expr {[dict size $gates] ? [format %.1f $time] : ""}
  }]
  say [format "%-10s %6d %9.1f %9.1f %7.1f %10s %10s %10s" $label [dict size $sinks] \
    $earliest $latest $skew $insertion {*}$gate_range]
}

set core_groups [lsort -integer [lsearch -all -inline -not -exact [dict keys $roots] apb]]

# FUNCTIONAL
# Register and SRAM clock pins are the sinks of the core trees.
if {$mode eq "func"} {
  say "\nArrivals in ps from the clk and apb_clk ports"
  say "(insertion with the late derate of the constraints, the rest without derate)"
  table_head
  set sinks {registers srams}
  foreach group [concat $core_groups apb] {
    table_row $group [pick $nominal $group $sinks] [pick $nominal $group gates] [pick $late $group $sinks]
  }
  table_row registers [pick $nominal $core_groups registers] [dict create] \
    [pick $late $core_groups registers]
  table_row SRAMs [pick $nominal $core_groups srams] [dict create] [pick $late $core_groups srams]
  set core_nominal [pick $nominal $core_groups $sinks]
  set core_late [pick $late $core_groups $sinks]
  table_row core $core_nominal [pick $nominal $core_groups gates] $core_late
  say ""
  lassign [spread $core_nominal] earliest latest skew
  set insertion [lindex [spread $core_late] 1]
  verdict [expr {$insertion <= $insertion_limit}] "func core insertion" \
    [format "%.1f ps, limit %.0f" $insertion $insertion_limit]
  set skew_ocv [dict get $ocv core]
  say [format "NOTE the group trees part at %s: %.1f ps of common path credited" \
    [dict get $ocv core_common] [dict get $ocv core_credit]]
  verdict [expr {$skew_ocv <= $skew_limit}] "func core skew" \
    [format "%.1f ps with 5%% OCV and common path credit (%.1f ps without derate), limit %.0f" \
      $skew_ocv $skew $skew_limit]
  lassign [spread [pick $nominal apb $sinks]] earliest latest skew
  say [format "NOTE APB side on apb_clk: latest %.1f ps, skew %.1f ps, no target" $latest $skew]
}

# SHIFT
# The SRAM clocks are stopped in shift, so only register clock pins count.
if {$mode eq "shift"} {
  say "\nArrivals in ps from the scan_clk port, register clock pins, without derate"
  say "(the APB side is counted in group $apb_group)"
  table_head
  set shift_groups [dict create]
  foreach group $core_groups {
    set members [list $group]
    if {$group eq $apb_group} {
      lappend members apb
    }
    dict set shift_groups $group [pick $nominal $members registers]
    table_row $group [dict get $shift_groups $group] [pick $nominal $members gates]
  }
  say ""
  foreach group $core_groups {
    lassign [spread [dict get $shift_groups $group]] earliest latest skew
    set skew_ocv [dict get $ocv skew$group]
    verdict [expr {$skew_ocv <= $skew_limit}] "shift skew group $group" \
      [format "%.1f ps with 5%% OCV and common path credit (%.1f ps without derate), limit %.0f" \
        $skew_ocv $skew $skew_limit]
  }
  foreach group [lrange $core_groups 0 end-1] {
    set next [expr {$group + 1}]
    set latest [lindex [spread [dict get $shift_groups $group]] 1]
    set earliest [lindex [spread [dict get $shift_groups $next]] 0]
    set gap [expr {$earliest - $latest}]
    set gap_ocv [dict get $ocv gap$group]
    verdict [expr {$gap_ocv >= $least_stagger_gap}] "stagger gap $group to $next" \
      [format "%.1f ps from the latest late arrival of %d to the earliest early arrival of %d with 5%% OCV, the path to %s credited (%.1f ps without derate), least %.0f" \
        $gap_ocv $group $next [dict get $ocv common$group] $gap $least_stagger_gap]
  }
}

# CAPTURE
if {$mode eq "capture"} {
  say "\nArrivals in ps from the scan_clk port through tap 0, without derate"
  table_head
  set sinks {registers srams}
  foreach group [concat $core_groups apb] {
    table_row $group [pick $nominal $group $sinks] [pick $nominal $group gates]
  }
  set all_groups [dict keys $roots]
  set all_nominal [pick $nominal $all_groups $sinks]
  table_row all $all_nominal [pick $nominal $all_groups gates]
  lassign [spread $all_nominal] earliest latest skew
  say [format "\nNOTE capture: latest %.1f ps, skew %.1f ps over all groups, no target" $latest $skew]
}

# CLOCK SLEW
# A limit of the constraints applies at every pin of its clocks' networks:
# tree cells, gates, muxes, the delay line and the clock pins.
if {[llength $clock_slew_limits] > 0} {
  set network_pins [dict create]
  set network_nets [sta::find_all_clk_nets]
  dict for {group tree} $trees {
    lappend network_nets {*}[dict get $tree nets]
  }
  foreach net $network_nets {
    foreach pin [get_pins -of_objects $net] {
      dict set network_pins [get_full_name $pin] $pin
    }
  }
  foreach limit $clock_slew_limits {
    lassign $limit value objects
    set limited [lmap clock $objects {get_name $clock}]
    set worst 0.0
    set worst_pin ""
    set over 0
    set checked 0
    dict for {name pin} $network_pins {
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      if {[llength [lmap clock $clocks {expr {$clock in $limited ? $clock : [continue]}}]] == 0} {
        continue
      }
      incr checked
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      if {$slew > $value} {
        incr over
      }
    }
    verdict [expr {$over == 0 && $checked > 0}] "clock slew of [join $limited {, }]" \
      [format "%d of %d pins over %.1f ps, worst %.1f ps at %s" $over $checked $value $worst $worst_pin]
  }
}

finish
