source flow/config.tcl

set_thread_count 3

# LAYOUT AND ONE CORNER
# One corner is loaded, since with several the latencies of the generated
# clocks mix.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libs $layout_vts $::env(CHECK_CORNER)] {
  read_liberty $lib
}
read_liberty $macro_lib
read_def $::env(CHECK_DEF)

# CONSTRAINTS
# Both files are read the same way, parasitics first, as sign-off reads
# them. The parasitics are read again afterwards, because the port budgets
# of the project's constraints time the design while they are read, and
# the timer keeps the net models of that moment.
read_spef $::env(CHECK_SPEF)
set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SLACK AT EVERY ENDPOINT
# The worst path to each endpoint for each capture clock, setup checks
# (recovery and gating included) and hold checks apart.
set table [open $::env(CHECK_TABLE) w]
puts $table "sdc $::env(CHECK_SDC)"
puts $table "corner $::env(CHECK_CORNER)"
foreach {kind side} {setup max hold min} {
  set worst [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    set key "[get_full_name [get_property $end endpoint]] [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]"
    set slack [get_property $end slack]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  foreach key [lsort [dict keys $worst]] {
    puts $table [format "%s %s %.3f" $kind $key [dict get $worst $key]]
  }
}
puts $table "end"
close $table
puts "Endpoint slacks: [file tail $::env(CHECK_SDC)] at $::env(CHECK_CORNER)"
