# POWER GOAL
# Both SRAM clocks stop in shift already, so the shift power must not rise
# more than 2% above release 1.1's 14.296 mW (run r12-shift).
[[goal]]
figure = "power_mw"
max = 14.58
