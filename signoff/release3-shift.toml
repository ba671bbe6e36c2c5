# POWER GOAL
# The scan clock and fill are release 2.0's (14.27 mW, run r22-shift), so
# only the leakage of more SLVT cells adds to it: at most 5% more.
[[goal]]
figure = "power_mw"
max = 15.0
