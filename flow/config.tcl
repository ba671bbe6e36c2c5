# PLATFORM
set design_top     mcp_top
set platform_dir   $::env(FLOW_HOME)/platforms/asap7
set lib_dir        $platform_dir/lib/NLDM
set tech_lef       $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name      asap7sc7p5t
set thread_count   8

set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set macro_master   fakeregfile_128x64
set macro_lef      $platform_dir/lef/fakeregfile_128x64.lef
set macro_lib      $platform_dir/lib/NLDM/fakeregfile_128x64.lib

# LIBRARIES
# The slow corner is the design corner. Synthesis maps to RVT and LVT only,
# and layout repair may also take SLVT, whose share the placement report gives.
set corner_tag     SS
set synth_vts      {RVT LVT}
set layout_vts     {RVT LVT SLVT}

proc corner_libs {vts corner} {
  set libs {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
      lappend libs [lindex [lsort $found] 0]
    }
  }
  return $libs
}

# Plain flops with Q (DFFHQx4, DFFLQx4) and the set/reset flop have no scan
# twin, so synthesis must not use them. Scan flops come in at the scan swap.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  SDF*
}

# Once the scan swap is done, repair may size scan flops but never bring in
# a plain one.
set layout_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFFHQN* DFFLQN*
}

# The slow corner times setup, and the fast one joins it for hold repair from
# the clock tree on.
set corner_tags    {slow SS fast FF}

# CLOCKING CELLS
# The delay line, the clock muxes and the scan enable registers are placed
# as synthesis built them. Their masters are on the dont-use list, so the
# instances are held by dont_touch, and the nets around the muxes as well, so
# that neither the tree builder nor repair rebuffers scan_clk or a tap.
set shift_enable_pattern  u_clocking.g_group*.shift_enable*
set clocking_keep_patterns {
  u_clocking.u_delay_line.*
  u_clocking.g_group*.u_clock_mux.u_mux
  u_clocking.u_apb_clock_mux.u_mux
  u_clocking.g_group*.shift_enable*
}
set group_root_pattern   {u_clocking.g_group[%d].u_clock_mux.u_mux}
# Each group's scan enable leaves a cell of its own (shift enable and scan_mode).
set group_enable_pattern {u_clocking.g_group[%d].u_scan_enable}
set apb_root_name        u_clocking.u_apb_clock_mux.u_mux
set group_count          4

# SYNTHESIS
set synth_effort   medium
set synth_lanes    8

# FLOORPLAN
set core_utilization  0.62
# Frozen outline of the specification's limits: die 135.810 x 113.670 um
set core_outline      {133.650 111.510}
set core_aspect       1.2
set core_margin       1.08
set port_strip        5.4
set lane_channel_max  18.0
set lane_channel_min  12.0
set row_side_margin   3.0
set macro_halo        {1.0 1.0}
# SRAM x phase in the 0.432 um period of the site, M3 and M5 grids. The
# first routed floorplan left router markers on the pin edges of the SRAMs
# at other phases and none at these.
set macro_track_period 0.432
set macro_phase       {reach 0.216 usage 0.378}

set tap_master_vt     R
set tap_distance      25
set clocking_inst     u_clocking
set clocking_density  0.5

# Ports by interface, on their edges
set pin_sides {
  hdr_*   left
  link_*  top
  cp_*    right
  apb_*   bottom
  scan_*  bottom
}
set corner_ports {clk scan_clk rst_n}
set corner_span   12.0
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}

# ROUTING LAYERS
set signal_layers  M2-M7
set clock_layers   M4-M7
set supply_layers  {M8 M9}

# POWER GRID
set rail_width     0.018
set stripe_m5      {0.12 0.072 2.7 0.300}
set stripe_m6      {0.288 0.096 2.7 0.513}
set stripe_m7      {0.544 0.256 5.4 1.0}
set strap_m8       {2.0 1.0 6.0 1.0}
set strap_m9       {2.0 1.0 6.0 1.0}
set via_cut_pitch_m6_m7 0.078
set via_cut_pitch_m8_m9 0.114
set layer_resistance_m8 8.4e-3
set layer_resistance_m9 8.9e-3

# Bumps on a 50 um grid centred on the die, VDD and VSS alternating
set bump_pitch     50.0
set bump_size      16.0

# IR ESTIMATE
# Rough loads at the typical supply, scaled by the 1.25 of the drop limit
set ir_supply_volts 0.70
set ir_logic_mw    60.0
set ir_macro_mw    1.5
set ir_power_scale 1.25

# PLACEMENT
set place_density  0.70
set port_buffer    BUFx2_ASAP7_75t_R
set clock_port_buffer BUFx12f_ASAP7_75t_L
set report_paths   5

# CLOCK TREE
# LVT buffers and M5 wire values, since RVT cells and the platform's clock
# wire estimate would need about 490 ps to the far corner.
set clock_buffers      {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_wire_layer   M5
set clock_max_skew     30
set apb_delay_buffer   BUFx4f_ASAP7_75t_L
set sram_gate_cell     ICGx8DC_ASAP7_75t_L
# With a gate for each clock pin, the gates of one macro share one join net
# and the trim leaves them as they are (release 2.0's settings set it).
set sram_join_per_macro 0
# No limit on the macros that join one net (a later release may set one)
set sram_join_macros_per_net 0

# CLOCK TRIM
# After the trees, the SRAM join and the APB tree, the sinks of every tree
# are held to a window of 16 ps that ends at the 95th percentile of the
# group tree arrivals at SS (flow/clock_trim.tcl). Pads are the smallest LVT
# buffers, about 20 ps each at SS; a leaf gets one only if it has 18 ps of
# room below the window's end.
set clock_trim_passes        6
set clock_trim_ceiling_share 0.95
set clock_trim_window        16.0
set clock_trim_pad_room      18.0
set clock_trim_slvt_gain     8.0
set clock_trim_over          1.0
set clock_trim_pad_cells     {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_trim_small_cells   {BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set clock_trim_latch_cells   {DLL* DHL*}
# A latch leaf takes one pad at most (a later release may allow more), of
# the first pad cell (a later release may give latch leaves a faster one)
set clock_trim_latch_pads    1
set clock_trim_latch_pad_cell ""
# A late SLVT leaf is left as it is (a later release may give it a larger cell)
set clock_trim_upsize        0
# A late SLVT clock gate keeps its size (a later release may give it a larger one)
set clock_trim_upsize_gates  0
# An early leaf that takes no pad and no smaller cell keeps its threshold
# voltage, and the trim on the routed layout leaves early leaves alone (a
# later release may give them a slower twin)
set clock_trim_slow_vt       0
set clock_trim_gate_sizes    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}

# TIMING REPAIR
set setup_margin       5
set hold_margin        5
# The routed repair aimed at 0 ps and left 3.1 ps of hold at FF in shift,
# against the 5 ps kept at sign-off.
set eco_hold_margin    6
# Sign-off asks for 20 ps of setup at SS. It read 10.4 ps where this stage
# aimed at 0 (7.8 ps here), and 18.4 ps where it aimed at 20 (20.6 ps here).
set eco_setup_margin   25
# No threshold voltage balance of the edge registers' buffer chains after
# the routed repair (a later release sets its setup and hold targets)
set edge_balance_setup ""
set edge_balance_hold  ""
# A register short of hold takes this cell in front of D where its setup is
# this much over the target, enough to win the cell's delay back by turning
# one RVT buffer of its chain into SLVT
set edge_hold_cell       BUFx2_ASAP7_75t_SL
set edge_hold_cell_setup 6.0
set hold_buffer_share  7.0
set slvt_share         28.0

# ROUTING
set global_route_iterations 100
set fill_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Registers that the placement moves to the core edge in front of the pin
# they take their data from (a later release names its edge registers)
set edge_registers {}

# Ports whose hold paths the clock tree and global route stages leave to
# the routed repair (a later release names its north edge inputs)
set early_hold_skip_ports {}

# Each group's first chain starts at the later of its first flop and its
# equal share of the flops (a later release may start it at its share)
set scan_cut_at_share 0

# Cells that the port register trace of the stagger grouping passes like
# buffers (a later release names its reset gates on the handshake outputs)
set stagger_port_gates {}

# A later release takes its signal pins from this DEF instead of placing them
set pin_places_def ""

# RELEASE SETTINGS
# A later release's own settings override the values above.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
