[power]
workload = "test=shift_power"
mode = "shift"
macro_mw.fakeregfile_128x64 = 0.2
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
