source flow/config.tcl

# TARGETS
# These are the specification's floorplan and scan figures. The flow's own
# settings are held to them as well as the layout.
set target_utilization 0.62
set target_aspect      1.2
set placed_utilization {0.60 0.72}
set target_channel     {12.0 19.0}
set top_signal_layer   M7
set power_layers       {M8 M9}
set least_strap_share  0.30
set target_sides {
  hdr_   left
  link_  top
  cp_    right
  apb_   bottom
  scan_  bottom
}
set corner_clocks      {clk scan_clk}
set corner_reach       15.0
set clocking_reach     25.0

set passed 0
set failed 0
proc verdict {ok item {detail ""}} {
  if {$ok} {
    puts "PASS $item"
    incr ::passed
  } else {
    puts "FAIL $item: $detail"
    incr ::failed
  }
}

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# SETTINGS
verdict [expr {abs($core_utilization - $target_utilization) < 1e-6}] "settings utilization" \
  "core_utilization is $core_utilization"
verdict [expr {abs($core_aspect - $target_aspect) < 1e-6}] "settings aspect" "core_aspect is $core_aspect"
set signal_top [lindex [split $signal_layers -] end]
verdict [expr {[[$tech findLayer $signal_top] getRoutingLevel] <= [[$tech findLayer $top_signal_layer] getRoutingLevel]}] \
  "settings signal layers" "signals reach $signal_top"
verdict [expr {$supply_layers eq $power_layers}] "settings supply layers" "supply layers are $supply_layers"
set sides_ok 1
foreach {prefix edge} $target_sides {
  if {![dict exists $pin_sides ${prefix}*] || [dict get $pin_sides ${prefix}*] ne $edge} {
    set sides_ok 0
  }
}
verdict $sides_ok "settings pin sides" "pin_sides is $pin_sides"

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - $target_aspect) < 0.02}] "outline aspect" [format "core is %.3f:1" $aspect]

set core_um2 [expr {[um [$core dx]] * [um [$core dy]]}]
set used_um2 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  set used_um2 [expr {$used_um2 + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used_um2 / $core_um2}]
lassign $placed_utilization low high
verdict [expr {$utilization >= $low && $utilization <= $high}] "utilization" \
  [format "%.3f of the core, expected %.2f to %.2f" $utilization $low $high]

# MACROS
# Reach SRAMs are mirrored and usage SRAMs upright, so that a lane's pins
# face each other across its channel. Lanes below LANES/2 take the north row.
set lanes 0
set placed_macros [dict create]
foreach inst $macros {
  set path [string map {\\ {}} [$inst getName]]
  if {[regexp {g_lane\[([0-9]+)\]\.u_lane\.g_bank\[([0-9]+)\]\.u_(reach|usage)\.} $path -> lane bank kind]} {
    dict set placed_macros "$lane $bank" $kind $inst
    set lanes [expr {max($lanes, $lane + 1)}]
  }
}
verdict [expr {[llength $macros] == 16 && [dict size $placed_macros] == 8}] "macro count" \
  "[llength $macros] macros in [dict size $placed_macros] lane banks"

set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
dict for {key pair} $placed_macros {
  lassign $key lane bank
  if {![dict exists $pair reach] || ![dict exists $pair usage]} {
    verdict 0 "macro pair $key" "a lane bank lacks one of its SRAMs"
    continue
  }
  set reach [dict get $pair reach]
  set usage [dict get $pair usage]
  foreach inst [list $reach $usage] {
    set orient [$inst getOrient]
    verdict [expr {$orient in {R0 MY}}] "orientation [$inst getName]" "$orient"
  }
  verdict [expr {[$reach getOrient] eq "MY" && [$usage getOrient] eq "R0"}] "facing lane $lane bank $bank" \
    "reach [$reach getOrient], usage [$usage getOrient]"
  set reach_box [$reach getBBox]
  set usage_box [$usage getBBox]
  set channel [um [expr {[$usage_box xMin] - [$reach_box xMax]}]]
  lassign $target_channel narrowest widest
  verdict [expr {$channel >= $narrowest && $channel <= $widest}] "channel lane $lane bank $bank" \
    [format "%.2f um" $channel]
  set north [expr {[$reach_box yMin] > $core_mid_y}]
  verdict [expr {$north == ($lane < $lanes / 2)}] "row lane $lane bank $bank" \
    [expr {$north ? "north" : "south"}]
}

# HALOS AND TAPS
set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
        && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict [expr {[llength $intruders] == 0}] "macro halos" \
  "[llength $intruders] cells in a halo, such as [lindex $intruders 0]"

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set bare_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    incr bare_rows
  }
}
verdict [expr {$bare_rows == 0}] "taps in every row" "$bare_rows rows have no tap"

# PINS
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [dict create \
    left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
    bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {$name in $corner_clocks} {
    set reach [um [expr {max($x - [$die xMin], $y - [$die yMin])}]]
    if {$reach > $corner_reach} {
      lappend misplaced [format "%s %.1f um from the southwest corner" $name $reach]
    }
    continue
  }
  foreach {prefix side} $target_sides {
    if {[string match ${prefix}* $name] && $edge ne $side} {
      lappend misplaced "$name on the $edge edge"
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides" \
  "[llength $misplaced] pins, such as [lindex $misplaced 0]"

# ROUTING LAYERS
# Nothing but supply may use M8 or M9, and each supply needs a dense set of
# straps on both.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high_signals {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [$tech getLayers] {
      if {[$layer getRoutingLevel] > $top_level && [$wire getLength $layer] > 0} {
        lappend high_signals [$net getName]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high_signals [$net getName]
        }
      }
    }
  }
}
verdict [expr {[llength $high_signals] == 0}] "signals on M1 to $top_signal_layer" \
  "[llength $high_signals] nets above it, such as [lindex $high_signals 0]"

foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  foreach layer_name $power_layers {
    set layer [$tech findLayer $layer_name]
    set area 0.0
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
            set area [expr {$area + [um [$shape getDX]] * [um [$shape getDY]]}]
          }
        }
      }
    }
    set share [expr {$area / $core_um2}]
    verdict [expr {$share >= $least_strap_share}] "$supply straps on $layer_name" \
      [format "%.1f%% of the core" [expr {100 * $share}]]
  }
}

# SCAN
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  # The scan-enable registers of the clocking unit clock on a tap's falling
  # edge and stay off the chains by design.
  if {[string match DFF* $name] && ![string match *shift_enable* [$inst getName]]} {
    lappend plain [$inst getName]
  } elseif {[string match SDF* $name]} {
    incr scan_flops
  }
}
verdict [expr {[llength $plain] == 0 && $scan_flops > 0}] "flops are scan flops" \
  "[llength $plain] plain flops, such as [lindex $plain 0]; $scan_flops scan flops"

# CLOCKING CORNER
set far {}
foreach inst [$block getInsts] {
  if {![string match "${clocking_inst}.*" [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  set box [$inst getBBox]
  set reach [um [expr {max([$box xMax] - [$core xMin], [$box yMax] - [$core yMin])}]]
  if {$reach > $clocking_reach} {
    lappend far [$inst getName]
  }
}
verdict [expr {[llength $far] == 0}] "clocking at the southwest corner" \
  "[llength $far] cells beyond $clocking_reach um, such as [lindex $far 0]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
