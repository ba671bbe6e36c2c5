source flow/config.tcl

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set spef $::env(PATHS_SPEF)
set report [open $::env(PATHS_REPORT) w]
# A speed grade names its own constraints by their stem.
set sdc_stem [expr {[info exists ::env(SDC_STEM)] && $::env(SDC_STEM) ne "" ? $::env(SDC_STEM) : $design_top}]
set sdc_file constraints/$sdc_stem.$mode.sdc

foreach file [list $::env(PATHS_DEF) $spef $sdc_file] {
  if {![file readable $file]} {
    puts $report "FAIL inputs: $file cannot be read"
    close $report
    exit 1
  }
}
set_thread_count 1

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libs $layout_vts $corner] {
  read_liberty $lib
}
read_liberty $macro_lib
read_def $::env(PATHS_DEF)
read_spef $spef
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PATHS
# One line a path: kind, mode, corner, slack, start and end point, and the
# clocks at each end.
proc path_line {label path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  # A path that starts at a port under set_max_delay has no launch clock.
  set launch [get_property $path startpoint_clock]
  set launch [expr {$launch eq "NULL" || $launch eq "" ? "no clock" : [get_full_name $launch]}]
  set capture [get_property $path endpoint_clock]
  set capture [expr {$capture eq "NULL" || $capture eq "" ? "no clock" : [get_full_name $capture]}]
  set slack [get_property $path slack]
  return [format "%-26s %-7s %-2s %8.1f ps  %s (%s) -> %s (%s)" $label $::mode $::corner $slack \
    $start $launch $end $capture]
}

proc worst {label count args} {
  set paths [find_timing_paths {*}$args -group_path_count $count -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $::report "FAIL $label: no path found"
    return
  }
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    puts $::report [path_line $label $path]
  }
}

# The worst path into an SRAM input pin and the worst out of an SRAM output.
# Each line is written before the next search, which frees the paths of the
# one before.
proc sram_worst {srams} {
  foreach {label side} {"setup to SRAM" -to "setup from SRAM" -from} {
    set path [lindex [find_timing_paths -path_delay max $side $srams -sort_by_slack] 0]
    if {$path eq ""} {
      puts $::report "FAIL $label: no path found"
      return
    }
    puts $::report [path_line $label $path]
  }
}

# The worst path of each edge and of each SRAM pin class, for a speed grade
# whose edges and SRAM pins were the risk.
proc class_worst {srams} {
  set pins [dict create]
  foreach cell $srams {
    foreach {kind pattern} {"write data" wdata_in* "write mask" wmask_in* "write address" waddr_in* \
                            "write enable" wen_in "read address" raddr_in* "read enable" ren_in} {
      dict lappend pins $kind {*}[get_pins [get_full_name $cell]/$pattern]
    }
  }
  foreach kind {"write data" "write mask" "write address" "write enable" "read address" "read enable"} {
    worst "setup to SRAM $kind" 1 -path_delay max -to [dict get $pins $kind]
  }
  worst "setup north edge" 1 -path_delay max -from [get_ports {link_live* link_deq*}]
  worst "setup west edge in" 1 -path_delay max -from [get_ports {hdr_valid hdr_data*}]
  worst "setup west edge out" 1 -path_delay max -to [get_ports hdr_ready]
  worst "setup east edge in" 1 -path_delay max -from [get_ports cp_ready]
  worst "setup east edge out" 1 -path_delay max -to [get_ports {cp_valid* cp_data*}]
}

if {$corner eq "SS"} {
  worst setup [expr {$mode eq "func" ? 3 : 1}] -path_delay max
  if {$mode eq "func"} {
    set srams [get_cells -hierarchical -filter "ref_name == $macro_master"]
    set flops {}
    foreach cell [all_registers -edge_triggered -cells] {
      if {[get_property $cell ref_name] ne $macro_master} {
        lappend flops $cell
      }
    }
    worst "setup register to register" 3 -path_delay max -from $flops -to $flops
    sram_worst $srams
    if {[info exists ::env(PATHS_CLASSES)] && $::env(PATHS_CLASSES)} {
      class_worst $srams
    }
  }
  if {$mode eq "capture"} {
    set enables [get_pins u_clocking.g_group*.u_scan_enable/Y]
    worst "scan enable to capture" 1 -path_delay max -through $enables
  }
} else {
  worst hold 1 -path_delay min
  if {$mode eq "func" && [info exists ::env(PATHS_CLASSES)] && $::env(PATHS_CLASSES)} {
    worst "hold north edge" 1 -path_delay min -from [get_ports {link_live* link_deq*}]
  }
}
close $report
