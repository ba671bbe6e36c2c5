include = ["signoff/mcp_top_r3.limits.toml", "signoff/workload-$workload.toml", "signoff/release3-$workload.toml"]
name = "mcp_top_r3-$workload"
design = "rtl3/design.json"
patience = 3

[vars]
workload = "func"

[files]
synth = "build/release3/synth/mcp_top.synth.v"
def = "build/release3/final/mcp_top.final.def"
gds = "build/release3/final/mcp_top.final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mcp_top_r3.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcp_top_r3.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mcp_top_r3.capture.sdc"]

# HAND-OFF VIEWS
# The abstract and the timing models of release 3.0 are committed in
# views/3.0 and written again by make release3-views from its layout.
[[rebuilt]]
committed = "views/3.0/mcp_top.lef"
built = "build/release3/views/mcp_top.lef"

[[rebuilt]]
committed = "views/3.0/mcp_top_*.lib"
built = "build/release3/views/mcp_top_*.lib"

# SECOND BENCH
# Release 2.0's wrapper, which also checks that each SRAM clock pin runs in
# the cycles of its own port, on release 3.0's source. It counts for coverage and mutants outside a
# release.
[[extra_bench]]
top = "mcp_clock_tb"
files = ["build/link_disable/src/tb/mcp_model.sv", "build/link_disable/src/tb/mcp_tb.sv",
         "tb2/mcp_clock_tb.sv"]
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
from = ["scan_in"]
to = ["scan_lockup_chain*"]
modes = ["func"]
reason = "scan chain paths from the scan inputs into the lockup latches of chains that start in a later group than their scan input; the scan-in pins are not sampled while scan_en is held low"

# TIMING
[[timing.offset]]
name = ["u_clocking.g_group*.shift_enable*"]
reason = "each group's scan enable register clocks on the falling edge of its own stagger tap, up to three steps after tap 0, by design"

# FROZEN LAYOUT
# Release 3.0 is a new layout in release 1.0's floorplan, so that the chip can
# take it in place of release 1.x and 2.0.
[frozen]
start = "build/final/mcp_top.final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 is built again from synthesis; only its boundary must stay that of release 1.0"
