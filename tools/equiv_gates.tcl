source flow/config.tcl

set netlist $::env(EQUIV_GATES_OUT)
set lanes   [expr {[info exists ::env(LANES)] ? $::env(LANES) : $synth_lanes}]

set_thread_count $::env(EQUIV_THREADS)

# LIBRARIES
foreach lib [corner_libs $layout_vts $corner_tag] {
  read_liberty $lib
}
read_liberty $macro_lib

# RTL
# Every register of the source stays, under its own name, as the reference
# keeps it.
set_register_policy keep
set_keep_registers
read_slang -top $design_top -G LANES=$lanes {*}$::env(EQUIV_GATES_SOURCES)
link_design $design_top

# GENERIC GATES
# The checker takes no word-level cells in the candidate, so the source
# enters as the generic gates of the first bit stage, before any mapping.
# The dump is written as gates only under the suffix .gates.v, and as
# behavioural Verilog under any other.
if {![string match *.gates.v $netlist]} {
  error "$netlist does not end in .gates.v"
}
synthesize -dump blast=$netlist -stop_after blast
