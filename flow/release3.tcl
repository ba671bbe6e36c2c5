# RELEASE 3.0
# The clock rules and settings of release 2.0 carry over to the speed grade.
source [file join [file dirname [info script]] release2.tcl]

# PLACEMENT
# The trial's stagger groups came out 1,660 and 1,582 flops at either end, so
# group 0's chains ran 416 flops and group 3's 395, more than 5% apart. Every
# group's first chain starts at its equal share, and a large group's last
# flops go on into the next chain through a lockup latch.
set scan_cut_at_share 1

# The north edge registers take link_live and link_deq straight from their
# pins, with 245 ps of the 625 ps period left after the port budget, so they
# are placed at their pins.
set edge_registers {u_link_in.live_edge* u_link_in.deq_edge*}

# SYNTHESIS
# The port paths and the fill counters missed the 625 ps clock by up to 30 ps
# after routing on release 2.0's source, built at medium effort.
set synth_effort high

# CLOCK TREE AND GLOBAL ROUTE
# Before routing, the estimate put the north edge registers' clocks later at
# FF than the routed wires do, and the hold buffers that it asked for left
# 15 ps of hold over at FF and cost 30 ps of setup at SS. Their hold is
# repaired on the routed layout alone.
set early_hold_skip_ports {link_live* link_deq*}

# ECO
# After the routed repair the north edge read +12.0 ps of setup where its
# hold had 10 ps over, and 1.6 ps of hold where its setup had 33 ps over. The
# buffers of each register's chain then take a faster or slower twin until
# setup reaches 25 ps or hold 7 ps, whichever has room (flow/edge_balance.tcl).
set edge_balance_setup 25
set edge_balance_hold  7

# CLOCK TRIM
# Sign-off holds the registers on port paths, the lockup latches on the scan
# inputs among them, within 5% of the period of the mean arrival, 31.25 ps
# at 625 ps. With release 2.0's pads (BUFx2 LVT, about 20 ps at SS) the
# latest latch read 32.8 ps over the mean at SS (run r30-func), and without
# its last pad group 0's shift skew read 64.1 ps. A latch leaf's pad is the
# SLVT buffer, about 13 ps at SS.
set clock_trim_latch_pad_cell BUFx2_ASAP7_75t_SL
