source [file join [file dirname [info script]] setup.tcl]

# LOAD
# Before placement the logic power is spread evenly over the taps, which stand
# in every row at the tap distance, and each SRAM draws its own figure. Every
# other cell draws nothing here.
set scale $ir_power_scale
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
set tap_power [expr {$scale * $ir_logic_mw * 1e-3 / [llength $taps]}]
foreach inst $taps {
  set_pdnsim_inst_power -inst [$inst getName] -power $tap_power
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $ir_macro_mw * 1e-3}]
  }
}
puts [format "IR load: %.1f mW of logic over %d taps, %.2f mW per SRAM, scale %.2f" \
  [expr {$scale * $ir_logic_mw}] [llength $taps] [expr {$scale * $ir_macro_mw}] $scale]

# ANALYSIS
# The supply pins under the bumps are the only sources.
set_pdnsim_net_voltage -net VDD -voltage $ir_supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report_dir [file dirname $::env(FLOW_OUT)]
foreach supply {VDD VSS} {
  analyze_power_grid -net $supply -source_type FULL \
    -voltage_file $report_dir/ir_$supply.csv -error_file $report_dir/ir_$supply.err
}
