[power]
workload = "test=shift_power"
mode = "shift"
macro_mw.fakeregfile_128x64 = 0.2
