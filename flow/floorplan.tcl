source [file join [file dirname [info script]] setup.tcl]

# CORE SIZE
# Flops are counted at the size of their scan twins, which replace them
# after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_.+)$} [$master getName] -> edge rest]} {
    set twin [[ord::get_db] findMaster SDF$edge$rest]
    set area [expr {[to_um [$twin getWidth]] * [to_um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set site [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]

# The outline is frozen, so the size that the starting utilization gives is
# only reported beside it.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set sized_width [expr {ceil(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
set sized_height [expr {ceil($core_area / $sized_width / $row_height) * $row_height}]
lassign $core_outline core_width core_height
puts [format "Floorplan: cells %.1f um2 after scan, macros %.1f um2, %.1f%% of the frozen core %.3f x %.3f um (%.3f x %.3f um at %.0f%%)" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $core_width $core_height $sized_width $sized_height [expr {100 * $core_utilization}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_llx [to_um [$core xMin]]
set core_lly [to_um [$core yMin]]
set core_ury [to_um [$core yMax]]

# SRAM ROWS
# Each lane's SRAM pairs are found by instance path. Lanes below LANES/2 take
# the north row and the rest the south row, west to east in lane order.
set pairs [dict create]
set lane_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set path [string map {\\ {}} [$inst getName]]
  if {![regexp {g_lane\[([0-9]+)\]\.u_lane\.g_bank\[([0-9]+)\]\.u_(reach|usage)\.} \
          $path -> lane bank kind]} {
    error "SRAM [$inst getName] is not in a lane bank"
  }
  dict set pairs [format "%03d %03d" $lane $bank] $kind $inst
  set lane_count [expr {max($lane_count, $lane + 1)}]
}

set macro [[ord::get_db] findMaster $macro_master]
set macro_width [to_um [$macro getWidth]]
set macro_height [to_um [$macro getHeight]]
set north_y [expr {floor(($core_ury - $port_strip - $macro_height - $core_lly) / $row_height) \
  * $row_height + $core_lly}]
set south_y [expr {ceil($port_strip / $row_height) * $row_height + $core_lly}]

# The channel between a lane's two SRAMs takes what the core width leaves,
# up to the planned 18 um, once both rows keep a margin at each end.
set row_pair_count [expr {[dict size $pairs] / 2}]
set lane_channel [expr {min($lane_channel_max, \
  ($core_width - 2 * $row_side_margin) / $row_pair_count - 2 * $macro_width)}]
if {$lane_channel < $lane_channel_min} {
  error [format "a lane channel of %.2f um is below %.1f um" $lane_channel $lane_channel_min]
}
puts [format "Floorplan: lane channels %.2f um" $lane_channel]

# Each SRAM is set at a fixed phase of the 0.432 um period that the site,
# M3 and M5 grids share, one phase for each orientation, so that every pin
# edge meets the tracks alike. The row is then centred in whole periods.
proc snap_phase {x phase} {
  set period $::macro_track_period
  return [expr {ceil(($x - $phase) / $period - 1e-6) * $period + $phase}]
}

foreach side {north south} {
  set row_pairs {}
  foreach key [lsort [dict keys $pairs]] {
    set lane [scan [lindex $key 0] %d]
    if {($side eq "north") == ($lane < $lane_count / 2)} {
      lappend row_pairs $key
    }
  }
  set places {}
  set x 0.0
  foreach key $row_pairs {
    set reach_x [snap_phase $x [dict get $macro_phase reach]]
    set usage_x [snap_phase [expr {$reach_x + $macro_width + $lane_channel}] [dict get $macro_phase usage]]
    lappend places $key $reach_x $usage_x
    set x [expr {$usage_x + $macro_width}]
  }
  set row_width [expr {$x - [lindex $places 1]}]
  set shift [expr {round(($core_llx + ($core_width - $row_width) / 2 - [lindex $places 1]) \
    / $macro_track_period) * $macro_track_period}]
  if {[lindex $places 1] + $shift < $core_llx || $x + $shift > $core_llx + $core_width} {
    error [format "the %s SRAM row needs %.1f um, the core is %.1f um wide" $side $row_width $core_width]
  }
  set y [expr {$side eq "north" ? $north_y : $south_y}]
  foreach {key reach_x usage_x} $places {
    # Pins face the channel: the reach SRAM is mirrored, the usage SRAM upright.
    place_macro -macro_name [[dict get $pairs $key reach] getName] \
      -location [list [expr {$reach_x + $shift}] $y] -orientation MY
    place_macro -macro_name [[dict get $pairs $key usage] getName] \
      -location [list [expr {$usage_x + $shift}] $y] -orientation R0
  }
}

foreach key [dict keys $pairs] {
  foreach kind {reach usage} {
    [dict get $pairs $key $kind] setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
# The stock tapcell drops row pieces under 14 um beside a macro, so every row
# piece that ends up without a tap gets one at each tap distance here.
set tap_master TAPCELL_ASAP7_75t_$tap_master_vt
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

set tap [[ord::get_db] findMaster $tap_master]
set tapped_rows [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    dict lappend tapped_rows [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set added_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [$box yMin]
  set near {}
  if {[dict exists $tapped_rows $row_y]} {
    foreach tap_x [dict get $tapped_rows $row_y] {
      if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
        lappend near $tap_x
      }
    }
  }
  if {[llength $near] > 0} {
    continue
  }
  set step [to_dbu $tap_distance]
  for {set tap_x [$box xMin]} {$tap_x + [$tap getWidth] <= [$box xMax]} {incr tap_x $step} {
    set inst [odb::dbInst_create $block $tap "TAP_channel_$added_taps"]
    $inst setOrient [$row getOrient]
    $inst setLocation $tap_x $row_y
    $inst setPlacementStatus LOCKED
    incr added_taps
  }
}
puts "Floorplan: $added_taps taps added in rows that tapcell left bare"

# PINS
# Each interface goes to its own edge. The clock and reset inputs sit at the
# southwest corner, next to the clocking unit.
set edge_length [dict create \
  left $die_height right $die_height top $die_width bottom $die_width]
foreach port $corner_ports {
  set_io_pin_constraint -pin_names [list $port] -region bottom:0-$corner_span
}
foreach {pattern edge} $pin_sides {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [lsearch $corner_ports $name] < 0 \
          && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
      lappend names $name
    }
  }
  if {$names eq {}} {
    continue
  }
  set begin [expr {$edge eq "bottom" ? $corner_span : 0}]
  set_io_pin_constraint -pin_names $names -region $edge:$begin-[dict get $edge_length $edge]
}
if {$pin_places_def eq ""} {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
} else {
  source [file join [file dirname [info script]] pins_from_def.tcl]
  pins_from_def $pin_places_def
}

# CLOCKING CORNER
# The clocking unit gets a fence in the south port strip at the southwest
# corner, under the first SRAM's halo and long enough for its cells at a low
# density, so that both clock entries stay short.
set clocking_cells {}
set clocking_area 0.0
foreach inst [$block getInsts] {
  if {[string match "${clocking_inst}.*" [string map {\\ {}} [$inst getName]]]} {
    lappend clocking_cells $inst
    set master [$inst getMaster]
    set clocking_area [expr {$clocking_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
}
if {$clocking_cells eq {}} {
  error "no cells under $clocking_inst"
}
set fence_height [expr {floor(($south_y - $core_lly - [lindex $macro_halo 1]) / $row_height) * $row_height}]
set fence_width [expr {ceil(max(10.0, $clocking_area / $clocking_density / $fence_height) \
  / $site_width) * $site_width}]
set region [odb::dbRegion_create $block clocking_corner]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [to_dbu $core_llx] [to_dbu $core_lly] \
  [to_dbu [expr {$core_llx + $fence_width}]] [to_dbu [expr {$core_lly + $fence_height}]]
set group [odb::dbGroup_create $region clocking_corner]
foreach inst $clocking_cells {
  $group addInst $inst
}
puts [format "Floorplan: %d clocking cells fenced in %.2f x %.2f um" \
  [llength $clocking_cells] $fence_width $fence_height]

# POWER
source [file join [file dirname [info script]] pdn.tcl]

save_stage
