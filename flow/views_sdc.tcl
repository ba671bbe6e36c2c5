source [file join [file dirname [info script]] config.tcl]

set_thread_count 3

# LAYOUT AND ONE CORNER
# The layout is read from DEF, so that either timer can write the files.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libs $layout_vts $::env(VIEWS_CORNER)] {
  read_liberty $lib
}
read_liberty $macro_lib
read_def $::env(VIEWS_DEF)

# CONSTRAINTS
# The parasitics are read before the constraints, as sign-off reads them,
# because the port budgets take as reference the register nearest the mean
# clock arrival, which the constraints look up while they are read.
read_spef $::env(VIEWS_SPEF)
set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# RESOLVED CONSTRAINTS
set raw $::env(VIEWS_RAW)
write_sdc -no_timestamp -digits 6 $raw

# Ports, registers and units, for the tidy step
set ports [open $raw.ports w]
foreach port [get_ports *] {
  puts $ports "[get_full_name $port] [get_property $port direction]"
}
close $ports
set registers [open $raw.registers w]
foreach cell [all_registers] {
  puts $registers [get_full_name $cell]
}
close $registers
with_output_to_variable units {report_units}
set unit_file [open $raw.units w]
puts $unit_file $units
close $unit_file
puts "Resolved constraints: [file tail $::env(VIEWS_SDC)] at $::env(VIEWS_CORNER)"
