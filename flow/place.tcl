source [file join [file dirname [info script]] setup.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# EDGE REGISTERS
# Registers named in edge_registers take their functional data straight from
# a pin. Each is moved from its global place to the core edge in front of
# that pin, before the stagger groups are cut, so that its data wire is a
# few microns long.
set edge_flops {}
if {[llength $edge_registers] > 0} {
  set core [$block getCoreArea]
  foreach pattern $edge_registers {
    foreach inst [get_cells -quiet $pattern] {
      set flop [$block findInst [get_full_name $inst]]
      set pin [lindex [get_ports -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "lib_pin_name == D"]]] 0]
      if {$pin eq ""} {
        error "edge register [get_full_name $inst] does not take its data from a pin"
      }
      set bterm [$block findBTerm [get_full_name $pin]]
      set pin_box [$bterm getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$flop getMaster] getWidth])}]
      set y [expr {$pin_y > ([$core yMin] + [$core yMax]) / 2 ? [$core yMax] - [[$flop getMaster] getHeight] : [$core yMin]}]
      $flop setLocation $x $y
      lappend edge_flops [list $flop $bterm]
    }
  }
  puts "Edge registers: [llength $edge_flops] moved to their pins"
}

# STAGGER GROUPS AND CHAINS
# Both read the global placement: the groups are cut west to east by flop
# count, and the chains follow the flops' places. New lockup latches, ties
# and scan output buffers sit on their anchors until legalization.
source [file join [file dirname [info script]] stagger.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# PORT BUFFERS
# Every port gets a buffer of its own, which later repairs keep. The command
# leaves out clock inputs and the test controls, which are constant in each
# mode, so the functional clocks get one in front of their muxes here, and
# the test controls one that is held by dont_touch.
buffer_ports -buffer_cell $port_buffer
foreach {port cell} [list clk $clock_port_buffer apb_clk $clock_port_buffer \
                          scan_mode $port_buffer scan_en $port_buffer] {
  set net [get_nets -of_objects [get_ports $port]]
  unset_dont_touch $net
  set buffer [insert_buffer -net $net -buffer_cell $cell \
    -buffer_name ${port}_port_buffer -net_name ${port}_port]
  set_dont_touch $buffer
}

# The port buffer of an edge register stands beside it.
foreach entry $edge_flops {
  lassign $entry flop bterm
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer [$iterm getInst]
      lassign [$flop getLocation] x y
      $buffer setLocation $x $y
    }
  }
}

# ELECTRICAL REPAIR
# The group scan enables now reach about 1,600 pins each and get their
# buffer trees here.
estimate_parasitics -placement
repair_design -case_ports

# LEGALIZATION
detailed_placement
check_placement -verbose

save_stage

# PLACED TIMING
estimate_parasitics -placement
report_stage

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file [stage_dir]/congestion.rpt
