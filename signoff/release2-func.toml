# POWER GOAL
# Release 1.1 drew 171.4 mW in this workload (run r12-func), 126.8 mW of it on the SRAM
# clock pins. Gating each write clock on its own port saves about 31 mW.
[[goal]]
figure = "power_mw"
max = 145
