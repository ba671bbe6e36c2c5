# CLOCK TRIM
# The skew target is read with 5% OCV, and the four group trees share only
# the path ahead of their muxes, so every ps of spread between their sinks
# counts in full. The tree builder leaves tails at both ends: shallow leaves
# near the ports (lockup latches, small clusters) arrive early, and the
# deepest branches behind clock gates arrive late. The trim holds the sinks
# of all group trees and the APB tree at the slow corner to a window that
# ends at a high percentile of the group tree arrivals:
# - a branch whose sinks all arrive after the window takes the SLVT twin of
#   its highest cell that is still LVT or RVT;
# - a leaf whose sinks all arrive before the window gets a small buffer ahead
#   of its driver (each adds about 20 ps at SS), or, if it is less early
#   than that, a smaller driver;
# - a buffer that overshoots takes a faster cell, and the fastest that still
#   overshoots comes out again and that leaf is left as it is;
# - a leaf that drives a latch (the lockup latches) is never padded or made
#   smaller. The sign-off command holds the lockup latches on the scan input
#   paths to the mean arrival of the port registers, and with pads they read
#   43.8 ps over it at SS against 34.5 (run signoff-func5).
# Early latches then set the func core skew of the clock check.
# The parasitics are estimated again after each pass.

proc trim_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times {}
  foreach transition {rise fall} {
    set time [get_property $pin arrival_max_$transition]
    if {[string is double -strict $time] && abs($time) < 1e9} {
      lappend times $time
    }
  }
  return [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : ""}]
}

proc trim_is_gate {master} {
  return [string match ICG* [$master getName]]
}

proc trim_is_buffer {master} {
  return [string match BUF* [$master getName]]
}

# The macro that a gate clocks, or an empty string.
proc trim_drives_macro {gate} {
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      return [[$load getInst] getName]
    }
  }
  return ""
}

proc trim_pad_macro {gate} {
  set macro [trim_drives_macro $gate]
  if {[dict exists $::trim_padded_macros $macro]} {
    return
  }
  set pins {}
  foreach load [[[$gate findITerm CLK] getNet] getITerms] {
    set other [$load getInst]
    if {[$load getIoType] eq "INPUT" && [trim_is_gate [$other getMaster]] && [trim_drives_macro $other] eq $macro} {
      lappend pins [get_pins [$other getName]/CLK]
    }
  }
  lassign [$gate getLocation] x y
  insert_buffer -load_pins $pins -buffer_cell [lindex $::clock_trim_pad_cells 0] \
    -location [list [to_um $x] [to_um $y]] -buffer_name sram_join_pad -net_name sram_join_pad
  dict set ::trim_padded_macros $macro 1
  dict incr ::trim_changes padded
}

# A late pad ahead of a macro's gates takes a faster cell, and the fastest
# comes out again, its gates going back on the net above it.
proc trim_speed_macro_pad {pad} {
  set cells $::clock_trim_pad_cells
  set at [lsearch -exact $cells [[$pad getMaster] getName]]
  if {$at >= 0 && $at < [llength $cells] - 1} {
    $pad swapMaster [trim_master [lindex $cells [expr {$at + 1}]]]
    dict incr ::trim_changes sped
    return
  }
  set upstream [[$pad findITerm A] getNet]
  set between [[$pad findITerm Y] getNet]
  set gates {}
  foreach load [$between getITerms] {
    if {[$load getInst] ne $pad} {
      lappend gates $load
      dict set ::trim_refused [[$load getInst] getName] 1
    }
  }
  foreach load $gates {
    $load disconnect
  }
  [$pad findITerm A] disconnect
  [$pad findITerm Y] disconnect
  foreach load $gates {
    $load connect $upstream
  }
  dict set ::trim_destroyed $pad 1
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $between
  dict incr ::trim_changes removed
}

proc trim_input {inst} {
  set name [expr {[trim_is_gate [$inst getMaster]] ? "CLK" : "A"}]
  return [$inst findITerm $name]
}

# The tree below a cell: ::trim_children, ::trim_sinks (arrivals of the
# register and SRAM clock pins it drives) and ::trim_span (earliest and
# latest sink arrival below it).
proc trim_walk {inst} {
  set children {}
  set times {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    foreach load [[$out getNet] getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set load_inst [$load getInst]
      set master [$load_inst getMaster]
      if {[trim_is_buffer $master] || ([trim_is_gate $master] && [[$load getMTerm] getName] eq "CLK")} {
        lappend children $load_inst
      } elseif {[$master isBlock] || [$master isSequential]} {
        set time [trim_arrival $load]
        if {$time ne ""} {
          lappend times $time
        }
        foreach pattern $::clock_trim_latch_cells {
          if {[string match $pattern [$master getName]]} {
            dict set ::trim_latches [$inst getName] 1
          }
        }
      }
    }
  }
  dict set ::trim_children [$inst getName] $children
  dict set ::trim_sinks [$inst getName] $times
  set all $times
  foreach child $children {
    trim_walk $child
    lassign [dict get $::trim_span [$child getName]] first last
    if {$first ne ""} {
      lappend all $first $last
    }
  }
  if {[llength $all]} {
    dict set ::trim_span [$inst getName] [list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  } else {
    dict set ::trim_span [$inst getName] [list "" ""]
  }
}

proc trim_master {name} {
  return [[ord::get_db] findMaster $name]
}

proc trim_slvt_twin {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} {
    return NULL
  }
  return [trim_master $twin]
}

# Next smaller clock buffer, for a leaf that is early by less than a buffer.
proc trim_smaller {master} {
  set cells [concat $::clock_buffers $::clock_trim_small_cells]
  if {[trim_is_gate $master]} {
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
    set cells [lreverse [lmap size $::clock_trim_gate_sizes {string cat $size _ASAP7_75t_ $flavor}]]
  }
  set at [lsearch -exact $cells [$master getName]]
  if {$at < 0 || $at == [llength $cells] - 1} {
    return NULL
  }
  return [trim_master [lindex $cells [expr {$at + 1}]]]
}

# Next larger clock buffer of the same threshold voltage, for a late SLVT leaf.
proc trim_larger {master} {
  if {![regexp {^(.*)_ASAP7_75t_(\w+)$} [$master getName] -> base flavor]} {
    return NULL
  }
  set sizes [lmap cell $::clock_buffers {regsub {_ASAP7_75t_\w+$} $cell {}}]
  set at [lsearch -exact $sizes $base]
  if {$at <= 0} {
    return NULL
  }
  return [trim_master [lindex $sizes [expr {$at - 1}]]_ASAP7_75t_$flavor]
}

# Next larger clock gate of the same threshold voltage, for a late SLVT gate.
proc trim_larger_gate {master} {
  if {![regexp {^(.*)_ASAP7_75t_(\w+)$} [$master getName] -> base flavor]} {
    return NULL
  }
  set at [lsearch -exact $::clock_trim_gate_sizes $base]
  if {$at < 0 || $at == [llength $::clock_trim_gate_sizes] - 1} {
    return NULL
  }
  return [trim_master [lindex $::clock_trim_gate_sizes [expr {$at + 1}]]_ASAP7_75t_$flavor]
}

# Next slower threshold voltage of the same cell (SLVT, LVT, RVT), for an
# early leaf that takes no pad and no smaller cell.
proc trim_slower_twin {master} {
  set name [$master getName]
  foreach {from to} {SL L L R} {
    if {[regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_$to" twin]} {
      return [trim_master $twin]
    }
  }
  return NULL
}

# The trim buffer just ahead of a leaf driver, if there is one.
proc trim_pad_of {driver} {
  set net [[trim_input $driver] getNet]
  set source [$net getFirstOutput]
  if {$source eq "NULL" || [llength [$net getITerms]] != 2} {
    return NULL
  }
  set pad [$source getInst]
  return [expr {[string match clock_trim* [$pad getName]] ? $pad : "NULL"}]
}

proc trim_add_pad {driver {cell ""}} {
  if {$cell eq ""} {
    set cell [lindex $::clock_trim_pad_cells 0]
  }
  set input [trim_input $driver]
  set pin [get_pins [$driver getName]/[[$input getMTerm] getName]]
  lassign [$driver getLocation] x y
  insert_buffer -load_pins $pin -buffer_cell $cell \
    -location [list [to_um $x] [to_um $y]] -buffer_name clock_trim -net_name clock_trim
}

proc trim_remove_pad {pad driver} {
  set input [trim_input $driver]
  set upstream [[$pad findITerm A] getNet]
  set between [$input getNet]
  $input disconnect
  [$pad findITerm A] disconnect
  [$pad findITerm Y] disconnect
  $input connect $upstream
  dict set ::trim_destroyed $pad 1
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $between
}

proc trim_late {inst} {
  lassign [dict get $::trim_span [$inst getName]] first last
  if {$first eq "" || $last <= $::trim_ceiling + $::clock_trim_over
      || $first - $::clock_trim_slvt_gain < $::trim_floor} {
    # No sink below is late, or some would leave the window at its early
    # end: look further down.
    foreach child [dict get $::trim_children [$inst getName]] {
      trim_late $child
    }
    return
  }
  if {$::trim_vt_only && [string match clock_trim* [$inst getName]]} {
    foreach child [dict get $::trim_children [$inst getName]] {
      trim_late $child
    }
    return
  }
  if {[string match sram_join_pad* [$inst getName]]} {
    trim_speed_macro_pad $inst
    return
  }
  if {[string match clock_trim* [$inst getName]]} {
    set cells $::clock_trim_pad_cells
    set at [lsearch -exact $cells [[$inst getMaster] getName]]
    if {$at >= 0 && $at < [llength $cells] - 1} {
      $inst swapMaster [trim_master [lindex $cells [expr {$at + 1}]]]
      dict incr ::trim_changes sped
    } else {
      set driver [lindex [dict get $::trim_children [$inst getName]] 0]
      trim_remove_pad $inst $driver
      dict set ::trim_refused [$driver getName] 1
      dict incr ::trim_changes removed
    }
    return
  }
  if {[dict exists $::trim_slowed $inst]} {
    # A leaf that an earlier pass slowed now overshoots: it takes its
    # faster cell back and is left as it is.
    $inst swapMaster [dict get $::trim_slowed $inst]
    dict unset ::trim_slowed $inst
    dict set ::trim_refused [$inst getName] 1
    dict incr ::trim_changes sped
    return
  }
  set twin [trim_slvt_twin [$inst getMaster]]
  if {$twin ne "NULL" && ![$inst isDoNotTouch]} {
    $inst swapMaster $twin
    dict incr ::trim_changes slvt
    return
  }
  if {$::clock_trim_upsize && !$::trim_vt_only && [trim_is_buffer [$inst getMaster]]
      && [llength [dict get $::trim_sinks [$inst getName]]] && ![$inst isDoNotTouch]} {
    set larger [trim_larger [$inst getMaster]]
    if {$larger ne "NULL"} {
      $inst swapMaster $larger
      dict incr ::trim_changes sped
      return
    }
  }
  if {$::clock_trim_upsize_gates && !$::trim_vt_only && [trim_is_gate [$inst getMaster]]
      && [trim_drives_macro $inst] eq "" && ![$inst isDoNotTouch]} {
    set larger [trim_larger_gate [$inst getMaster]]
    if {$larger ne "NULL"} {
      $inst swapMaster $larger
      dict incr ::trim_changes sped
      return
    }
  }
  foreach child [dict get $::trim_children [$inst getName]] {
    trim_late $child
  }
}

# An early leaf that takes no pad and no smaller cell, or any early leaf when
# only threshold voltages may change, takes its next slower twin.
proc trim_slow_down {inst} {
  if {!$::clock_trim_slow_vt || [dict exists $::trim_refused [$inst getName]]} {
    return 0
  }
  set twin [trim_slower_twin [$inst getMaster]]
  if {$twin eq "NULL"} {
    return 0
  }
  dict set ::trim_slowed $inst [$inst getMaster]
  $inst swapMaster $twin
  dict incr ::trim_changes slower
  return 1
}

proc trim_early {inst} {
  # A pad that the late walk of this pass took out is gone.
  if {[dict exists $::trim_destroyed $inst]} {
    return
  }
  set name [$inst getName]
  lassign [dict get $::trim_span $name] first last
  if {$first eq "" || $last >= $::trim_floor} {
    foreach child [dict get $::trim_children $name] {
      trim_early $child
    }
    return
  }
  # Every sink below is early. A leaf driver is trimmed itself; a cell with
  # a tree below leaves the trim to its leaves.
  if {[llength [dict get $::trim_children $name]]} {
    foreach child [dict get $::trim_children $name] {
      trim_early $child
    }
  }
  if {[llength [dict get $::trim_sinks $name]] == 0 || [dict exists $::trim_refused $name]
      || [$inst isDoNotTouch]} {
    return
  }
  if {$::trim_vt_only} {
    # Latch leaves and the gates of a macro keep their cells.
    if {![dict exists $::trim_latches $name]
        && !([trim_is_gate [$inst getMaster]] && [trim_drives_macro $inst] ne "")} {
      trim_slow_down $inst
    }
    return
  }
  if {$::sram_join_per_macro && [trim_is_gate [$inst getMaster]] && [trim_drives_macro $inst] ne ""} {
    # The gates of one macro keep their cell and share their join net, so an
    # early pair gets one pad ahead of both gates.
    if {!$::trim_vt_only && $::trim_ceiling - $last >= $::clock_trim_pad_room
        && ![dict exists $::trim_refused $name]} {
      trim_pad_macro $inst
    }
    return
  }
  if {[dict exists $::trim_latches $name]} {
    if {($::clock_trim_latch_pads > 1 || [trim_pad_of $inst] eq "NULL")
        && $::trim_ceiling - $last >= $::clock_trim_pad_room} {
      trim_add_pad $inst $::clock_trim_latch_pad_cell
      dict incr ::trim_changes padded
    }
    return
  }
  if {$::trim_ceiling - $last >= $::clock_trim_pad_room} {
    trim_add_pad $inst
    dict incr ::trim_changes padded
  } else {
    set smaller [trim_smaller [$inst getMaster]]
    if {$smaller ne "NULL"} {
      $inst swapMaster $smaller
      dict incr ::trim_changes smaller
    } else {
      trim_slow_down $inst
    }
  }
}

# With vt_only set, on a routed layout, only the threshold voltage of cells
# changes, so that no wire moves, and the parasitics at hand stay valid.
proc clock_trim {group_roots other_roots {vt_only 0}} {
  set ::trim_vt_only $vt_only
  set ::trim_refused [dict create]
  set ::trim_destroyed [dict create]
  set ::trim_slowed [dict create]
  for {set pass 1} {$pass <= $::clock_trim_passes} {incr pass} {
    if {!$vt_only} {
      estimate_parasitics -placement
    }
    set ::trim_children [dict create]
    set ::trim_latches [dict create]
    set ::trim_sinks [dict create]
    set ::trim_span [dict create]
    foreach root [concat $group_roots $other_roots] {
      trim_walk $root
    }
    # Group tree sinks alone set the window.
    set group_times {}
    set pending $group_roots
    while {[llength $pending]} {
      set inst [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      lappend group_times {*}[dict get $::trim_sinks [$inst getName]]
      lappend pending {*}[dict get $::trim_children [$inst getName]]
    }
    set sorted [lsort -real $group_times]
    set count [llength $sorted]
    if {$pass == 1} {
      set ::trim_ceiling [lindex $sorted [expr {int($::clock_trim_ceiling_share * ($count - 1))}]]
      set ::trim_floor [expr {$::trim_ceiling - $::clock_trim_window}]
    }
    set ::trim_changes [dict create slvt 0 padded 0 smaller 0 sped 0 removed 0]
    if {$::clock_trim_slow_vt} {
      dict set ::trim_changes slower 0
    }
    set ::trim_padded_macros [dict create]
    foreach root [concat $group_roots $other_roots] {
      foreach child [dict get $::trim_children [$root getName]] {
        trim_late $child
        if {!$vt_only || $::clock_trim_slow_vt} {
          trim_early $child
        }
      }
    }
    puts [format "Clock trim: pass %d, %d group sinks %.1f to %.1f ps, window %.1f to %.1f ps, %s" \
      $pass $count [lindex $sorted 0] [lindex $sorted end] $::trim_floor $::trim_ceiling \
      [join [lmap {key value} $::trim_changes {string cat $value " " $key}] ", "]]
    if {[tcl::mathop::+ {*}[dict values $::trim_changes]] == 0} {
      break
    }
  }
  if {!$vt_only} {
    estimate_parasitics -placement
  }
}
