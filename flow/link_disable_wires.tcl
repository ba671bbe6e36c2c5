# RELEASE WIRING OF THE NEIGHBOURS
# Two steps, chosen by WIRES_STEP. "check" reads a DEF with the release
# wiring restored (flow/restore_wires.py), runs the router's rule check and
# writes the report and a database. "final" reads that database as a stage
# of its own, extracts it, times it in every mode and corner and writes the
# stage's files, so that the last layout is timed on the wires it keeps.
if {$::env(WIRES_STEP) eq "check"} {
  source [file join [file dirname [info script]] config.tcl]
  set_thread_count $::env(FLOW_THREADS)
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  read_def $::env(WIRES_DEF)
  drt::check_drc -output_file $::env(WIRES_DRC)
  write_db $::env(WIRES_DB)
} else {
  set stage_corners {slow fast}
  set stage_modes {func shift capture}
  set clock_tree_built 1
  source [file join [file dirname [info script]] setup.tcl]
  set_thread_count $::env(FLOW_THREADS)
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]

  save_stage
  extract_parasitics -for_timing {*}$extraction
  write_spef $::env(FLOW_OUT).spef
  report_stage
  layout_wiring_report [stage_dir]/wiring.rpt
  drt::check_drc -output_file [stage_dir]/drc.rpt
}
