# CORE PERIOD
# Releases 1.0 to 2.0 run the core at 690 ps. A speed grade sets core_period
# before it reads this file; the crossing bounds follow it.
if {![info exists core_period]} {
  set core_period 690
}

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
# Only the scan enable registers of mcp_clocking sit on scan_clk in this mode.
# It is declared so that they have a clock, and the mux selects keep it away
# from every other register.
create_clock -name scan_clk -period 4000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional operation holds both test controls low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM has a typical view only, so its delays take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
# Synthesis counts port delays on a real clock from its source, which would
# give every input the depth of the tree. A speed grade's synthesis
# constraints therefore name a virtual copy of the core clock for the ports.
if {[info exists port_clock]} {
  set core [list -clock $port_clock]
}
set apb [at_mean_arrival apb_clk]

# HEADERS, WEST
set header_in [get_ports {hdr_valid hdr_data*}]
set_input_delay {*}$core -max 300 $header_in
set_input_delay {*}$core -min 0 $header_in
set_output_delay {*}$core -max 300 [get_ports hdr_ready]
set_output_delay {*}$core -min 0 [get_ports hdr_ready]

# LINK STATE, NORTH
set link_in [get_ports {link_live* link_deq*}]
set_input_delay {*}$core -max 380 $link_in
set_input_delay {*}$core -min 0 $link_in

# COPIES, EAST
set copy_out [get_ports {cp_valid* cp_data*}]
set_input_delay {*}$core -max 310 [get_ports cp_ready]
set_input_delay {*}$core -min 0 [get_ports cp_ready]
set_output_delay {*}$core -max 310 $copy_out
set_output_delay {*}$core -min 0 $copy_out

# APB, SOUTH
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 2200 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 2200 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# SCAN PORTS
# The chains are idle in this mode, so the chain ends get the general budget
# of a quarter of the 690 ps period, which is more than a quarter of a faster
# grade's.
set_output_delay {*}$core -max 175 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# The scan inputs reach only scan-in pins and lockup latches, which no
# register samples while scan_en is held low. They are bounded like the other
# asynchronous inputs, without a hold check, because their hold buffers are
# sized in shift, where the chains start up to three stagger steps after the
# pin. Their bound stays 690 ps in every speed grade, because nothing samples
# them while scan_en is low and a shorter bound would forbid those hold
# buffers.
set scan_in_bound 690
set_max_delay $scan_in_bound -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# RESETS
# Both resets are asynchronous at the pins. The synchronizers of rst_n and its
# raw gates on hdr_ready and cp_valid get one core period, the port budget
# included, and no hold check, because the level can change at any time
# against either clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The raw gate of apb_rst_n on apb_pready sits in front of a 2.2 ns output
# budget, which no bound of one core period to the port can include. The bound
# therefore ends at the gate's input, and the gate to the port is timed as the
# pready output path.
set pready_gate [get_pins -of_objects [get_cells -hierarchical *u_pready_gate*] -filter "direction == input"]
set_max_delay $core_period -ignore_clock_latency -from [get_ports apb_rst_n] -to [all_registers]
set_max_delay $core_period -ignore_clock_latency -from [get_ports apb_rst_n] -to $pready_gate
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# APB TO CORE CROSSINGS
# The two clocks are unrelated. The request and acknowledge toggles, the status
# levels and the reset copies cross through two-flop synchronizers, and the
# address and data behind a toggle are held until it is seen. One core period
# bounds every path between the clocks, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
