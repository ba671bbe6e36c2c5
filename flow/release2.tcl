# RELEASE 2.0
# Each SRAM has a gate for its read clock and one for its write clock. Both
# stand side by side on one join net, chosen by release 1.0's rule for the
# later of the two SRAM clocks, and keep release 1.0's gate cell.
set sram_join_per_macro 1

# The signal pins keep release 1.0's places, from its final DEF.
set pin_places_def $::env(FLOW_PIN_DEF)

# The reset gates on hdr_ready, cp_valid and apb_pready pass the register
# behind them in shift, so that register must keep the stagger group of its
# port like one behind buffers alone. Release 1.0's placement kept them there
# by chance; release 2.0's put u_split.cp_valid[3] in group 2, 355 ps short
# of hold against group 3 in shift.
set stagger_port_gates {*_gate.u_and}

# The tree builder gave the lockup latches leaves of one or two sinks, which
# still arrive 20 ps before the register window after one pad. Latch leaves
# take pads like the others while 18 ps of room remain.
set clock_trim_latch_pads 3

# Two SLVT leaves of six-fold drive with 14 and 22 sinks ended the window 8
# ps late after the trim's last pass. A late SLVT leaf takes the next larger
# buffer at the clock tree stage.
set clock_trim_upsize 1

# The trim still sped late leaves in its sixth pass.
set clock_trim_passes 10

# Two gates of 5.9 fF each per macro: the join of the first whole run put
# two and three macros on one leaf net, and the BUFx4f leaf that drove two
# (clknet_leaf_8 of group 1) made the SRAM clocks on it 27 ps later than the
# join's target and left the clock gate below it the latest branch of the
# tree (298.8 ps at SS on the routed layout). A join net takes one macro,
# so no net carries more gate load than release 1.0's busiest (two gates).
set sram_join_macros_per_net 1

# That branch was SLVT from its leaf buffer down, with the largest buffers
# on its leaves, so no pass could speed it: a late SLVT clock gate takes the
# next larger gate at the clock tree stage.
set clock_trim_upsize_gates 1

# The earliest leaves were clock gates of the smallest size (the fill
# counters' ICGx1) and leaves routed earlier than placement estimated (split
# entries, 5 to 8 ps under the window), which neither a pad nor a smaller
# cell could move: an early leaf then takes its next slower twin (SLVT to
# LVT to RVT), also on the routed layout, where no footprint may change.
set clock_trim_slow_vt 1
