# Mortirolo-MCP sign-off limits of the 1.6 GHz speed grade (release 3.0), from the specification
kind = "block"
kit = "asap7"
cells = 70000                   # ceiling: twice the planned 35,000 placed cells (measured at 8 lanes, the top of the range)

[limits]
ir_drop_pct = 2.4               # 3% of the supply at 1.25 times each workload's power

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power only

[timing]
max_delay_ns = 0.690            # longest bound: the idle scan inputs in the functional mode, as in release 1.x; crossings take one core period

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# PORTS
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["cp_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

# Stagger groups are clocked apart by design, so scan ports count from the pin.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
against = "pin"
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# GOALS
[[goal]]
figure = "bench_cycles_per_cell"   # FIGURE cycles_per_cell, sustained workload, every group present
max = 2.0

[[goal]]
figure = "bench_first_copy_cycles" # FIGURE first_copy_cycles, header handshake to first copy, no contention
max = 12

[[goal]]
figure = "die_area_um2"            # frozen outline: die 135.810 x 113.670 um at 62% starting utilization, 1.2:1
max = 15438

[[goal]]
figure = "mcells_per_s"            # cells per second at the 625 ps core period, every group present
value = "1000 / (0.625 * bench_cycles_per_cell)"
min = 800
