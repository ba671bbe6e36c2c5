# POWER GOAL
# Release 1.1 drew 171.4 mW in this workload at 1.45 GHz (run r12-func), the
# power at which the grid and the chip's supply were signed off. The fast bin
# may draw no more.
[[goal]]
figure = "power_mw"
max = 171.4
