include = ["signoff/mcp_top.limits.toml", "signoff/workload-$workload.toml"]
name = "mcp_top_eco-$workload"
design = "eco/design.json"
patience = 3

[vars]
workload = "func"

[files]
synth = "build/link_disable/synth/mcp_top.synth.v"
def = "build/link_disable/final/mcp_top.final.def"
gds = "build/link_disable/final/mcp_top.final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mcp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcp_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mcp_top.capture.sdc"]

# HAND-OFF VIEWS
# The abstract and the timing models of release 1.1 are committed in
# views/1.1 and written again by make link-disable-views from its layout.
[[rebuilt]]
committed = "views/1.1/mcp_top.lef"
built = "build/link_disable/views/mcp_top.lef"

[[rebuilt]]
committed = "views/1.1/mcp_top_*.lib"
built = "build/link_disable/views/mcp_top_*.lib"

# SECOND BENCH
# The wrapper that checks the test-mode clocking, from the patched copy. It
# counts for coverage and mutants outside a release.
[[extra_bench]]
top = "mcp_clock_tb"
files = ["build/link_disable/src/tb/mcp_model.sv", "build/link_disable/src/tb/mcp_tb.sv",
         "build/link_disable/src/tb/mcp_clock_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=test_clocks"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain leaves its stagger group or starts in a later group than its scan input"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave decodes a transfer in its setup phase, where every APB input is already stable, and registers pready into the access phase, so penable carries nothing it uses"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["*"]
modes = ["shift", "capture"]
reason = "in the scan modes every register runs on scan_clk; the tap clocks of the capture constraints are copies of scan_clk at the clock mux inputs that time the shift-to-capture switch, not separate domains, and the APB side takes its group's clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.ack_toggle", "u_cfg.core_up", "u_init.clear_busy", "u_init.init_busy", "u_regs.req_toggle"]
reason = "request and acknowledge toggles and the core status levels cross through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clocking.u_core_reset_apb_sync.first_stage", "u_clocking.u_core_reset_sync.first_stage"]
modes = ["func"]
reason = "the core reset pin is asynchronous and synchronized into both domains"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_clocking.u_apb_reset_core_sync.first_stage", "u_clocking.u_apb_reset_sync.first_stage"]
modes = ["func"]
reason = "the APB reset pin is asynchronous and synchronized into both domains"

[[crossing]]
scheme = "qualified"
from = ["u_regs.req_addr", "u_regs.req_write", "u_regs.req_wdata"]
to = ["u_cfg.access_addr", "u_cfg.access_write", "u_cfg.access_wdata"]
reason = "held from the request toggle until the next request, and captured by the core only on a synchronized toggle edge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.ack_rdata"]
to = ["u_regs.apb_prdata"]
reason = "held from the acknowledge toggle until the next one, and taken by the APB side only on a synchronized toggle edge"

[[crossing]]
scheme = "other"
from = ["scan_in", "u_regs.*"]
to = ["scan_lockup_chain*", "scan_out"]
modes = ["func"]
reason = "scan chain paths: from the scan inputs, and from APB registers where a chain runs from the APB side into a lockup latch or a scan output; the scan-in pins are not sampled while scan_en is held low, and in shift one group clock drives both ends"

# TIMING
[[timing.offset]]
name = ["u_clocking.g_group*.shift_enable*"]
reason = "each group's scan enable register clocks on the falling edge of its own stagger tap, up to three steps after tap 0, by design"

# FROZEN LAYOUT
# Release 1.1 is an edit of the routed release 1.0 layout. Every old cell
# stays where it was, and the clock trees keep their cells and sinks but
# for the exceptions below, which the placement stage lists in its cells.txt.
[frozen]
start = "build/final/mcp_top.final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # new flops
  "u_cfg.link_disable_*",
  # resized leaf drivers
  "clkbuf_leaf_11__07510_",      # BUFx4f to BUFx6f
  "clkbuf_leaf_12__07510_",      # BUFx4f to BUFx8
  "clkbuf_leaf_10__07510_",      # BUFx4f to BUFx16f
  "clkbuf_leaf_8__07510_",       # BUFx4f to BUFx16f
  "clkbuf_leaf_13__07510_",      # BUFx4f to BUFx12
  # swept gates and hold buffers
  "hold6786", "_54472_", "_34369_", "hold7232", "_54812_", "_54811_",
  "_34396_", "_54813_", "hold5060", "_54768_", "_34368_", "_40971_",
  "hold7546", "_40970_", "_40969_", "_40968_", "hold7550", "_40967_",
  "hold7532", "_40966_", "hold7556", "_40965_", "hold7549", "_40993_",
  "_40992_", "_40964_", "_40963_", "hold7551", "_40991_", "_40990_",
  "_40989_", "_40988_", "_40987_", "_40986_", "hold7548", "_40985_",
  "hold7544", "_40984_", "_40983_", "_40982_", "_40962_", "_40961_",
  "hold7538", "_40981_", "hold7545", "_40980_", "hold7543", "_40979_",
  "_40978_", "hold7555", "_40977_", "_40976_", "rebuffer1077", "hold7536",
  "_40975_", "hold7553", "_40974_", "hold7542", "_40973_", "_40972_",
  "rebuffer1076", "_40960_", "_40957_", "_40956_", "_40955_", "_40952_",
  "_40951_", "_40949_", "_34367_", "_34366_", "_34365_", "_34364_",
  "_34362_", "_34361_", "_34363_", "_34360_", "_48335_", "_48334_",
  "_48333_", "_48332_", "_48389_", "_48388_", "_48387_", "_48386_",
  "_48331_", "_48385_", "_48384_", "_48383_", "_48382_", "_48381_",
  "_48380_", "_48379_", "hold6149", "_48378_", "_48377_", "_48376_",
  "_48330_", "_48375_", "_48374_", "_48373_", "_48372_", "_48371_",
  "_48370_", "_48369_", "_48368_", "_48367_", "_48366_", "_48329_",
  "_48365_", "_48364_", "_48363_", "_48362_", "_48361_", "_48360_",
  "_48359_", "_48358_", "_48357_", "_48356_", "_48328_", "_48355_",
  "_48354_", "_48353_", "_48352_", "_48351_", "_48350_", "_48349_",
  "_48348_", "_48347_", "_48346_", "_48327_", "_48345_", "_48344_",
  "_48343_", "_48342_", "_48341_", "_48340_", "_48339_", "_48338_",
  "_48337_", "_48336_", "_48326_", "hold6551",
]
reason = "the 64 link disable flops are new sinks of the ungated group 3 leaves; the drivers of the five leaves that have room beside them are resized so that the old sinks keep their slew; the 142 removed cells are the gates and hold buffers of the old cones of the changed registers, left without loads by the edit and swept"

# GOALS
[[goal]]
figure = "cells_moved"             # every old cell is locked
max = 0

[[goal]]
figure = "cells_added"             # 64 flops, up to 260 gates of new function and 215 of copied cones, 130 repair buffers, 130 of margin
max = 800

[[goal]]
figure = "nets_rerouted"           # about 670 nets of new cells, held data, clock leaf and chain nets, neighbours
max = 1500
