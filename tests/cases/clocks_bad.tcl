set group_mux {u_clocking.g_group\[%d\].u_clock_mux.u_mux}

# A stage database keeps the flow's dont_touch marks, which would stop the
# edits below; a DEF has none.
foreach inst [[ord::get_db_block] getInsts] {
  $inst setDoNotTouch 0
}
foreach net [[ord::get_db_block] getNets] {
  $net setDoNotTouch 0
}

# STAGGER
# Group 2 shifts on the tap of group 1.
set tap_one [get_nets -of_objects [get_pins [format $group_mux 1]/B1]]
set shift_input [get_pins [format $group_mux 2]/B1]
disconnect_pin [get_nets -of_objects $shift_input] $shift_input
connect_pin $tap_one $shift_input

# TRUNK
# Three slow delay cells between the group 3 mux and its tree.
set root [get_pins [format $group_mux 3]/Y]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set place [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $root]] getLocation] {
  expr {double($value) / $dbu}
}]
for {set step 0} {$step < 3} {incr step} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [get_nets -of_objects $root] \
    -buffer_name late_trunk -net_name late_trunk \
    -location $place
}

# SLEW
set_max_transition -clock_path 10 [all_clocks]
