[power]
workload = "test=workload"
mode = "func"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeregfile_128x64 = 1.5
