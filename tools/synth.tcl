source flow/config.tcl

set file_list  $::env(SYNTH_FILE_LIST)
set sdc_file   $::env(SYNTH_SDC)
set netlist    $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)
set lanes      [expr {[info exists ::env(LANES)] ? $::env(LANES) : $synth_lanes}]

set_thread_count $thread_count

# LIBRARIES
# The cells' Liberty sets the units (ps, fF), so the macro view is read last.
# Every threshold voltage is read, since the clocking RTL names LVT and SLVT
# cells, but mapping keeps to the synthesis set.
foreach lib [corner_libs $layout_vts $corner_tag] {
  read_liberty $lib
}
read_liberty $macro_lib
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef -library $lef
}
read_lef -library $macro_lef
set barred $dont_use_cells
foreach vt $layout_vts {
  if {$vt ni $synth_vts} {
    lappend barred *_ASAP7_75t_[string map {VT {}} $vt]
  }
}
set_dont_use $barred

# DESIGN RULES
# Registers keep their names and polarity, so that the rtl check and
# equivalence can pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RTL
set sources {}
set list_dir [file dirname $file_list]
foreach line [split [read [open $file_list]] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "//*" $line] || [string match "#*" $line]} {
    continue
  }
  if {[file pathtype $line] eq "relative" && ![file exists $line]} {
    set line [file join $list_dir $line]
  }
  lappend sources $line
}
read_slang -top $design_top -G LANES=$lanes {*}$sources
link_design $design_top

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -effort $synth_effort

file mkdir $report_dir
set report [open $report_dir/cells.rpt w]
puts $report "LANES = $lanes"
close $report
report_results
report_cell_usage -flat
report_design_area
report_checks -path_delay max -path_count 5 -format end
write_netlist -flat $netlist
