# RELEASE 2.0
# Each SRAM has a gate for its read clock and one for its write clock. Both
# stand side by side on one join net, chosen by release 1.0's rule for the
# later of the two SRAM clocks, and keep release 1.0's gate cell.
set sram_join_per_macro 1
