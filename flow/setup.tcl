source [file join [file dirname [info script]] config.tcl]

set_thread_count $thread_count

# DESIGN
# A stage starts from the netlist or from the database of the stage before.
if {[info exists ::env(FLOW_DB_IN)]} {
  read_db $::env(FLOW_DB_IN)
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
}

foreach lib [corner_libs $layout_vts $corner_tag] {
  read_liberty $lib
}
read_liberty $macro_lib

if {![info exists ::env(FLOW_DB_IN)]} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $design_top
}

read_sdc $::env(FLOW_SDC)

# PARASITICS
# The platform gives M8 and M9 no resistance, which the drop analysis cannot
# take, so they get the extraction rules' values here.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $layer_resistance_m8 -capacitance 0
set_layer_rc -layer M9 -resistance $layer_resistance_m9 -capacitance 0

# CELLS
set_dont_use $layout_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[llength [$block getTrackGrids]] > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc to_um {dbu_value} {
  return [expr {double($dbu_value) / $::dbu}]
}

proc save_stage {} {
  file mkdir [file dirname $::env(FLOW_OUT)]
  write_db $::env(FLOW_OUT).odb
  write_def $::env(FLOW_OUT).def
}
