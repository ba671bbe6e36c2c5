name,figure,value
mcp_top-func,bench_cycles_per_cell,2
mcp_top-func,bench_first_copy_cycles,9
mcp_top-func,bench_shift_end_ns,2676
mcp_top-func,bench_shift_start_ns,1076
mcp_top-func,bench_workload_end_ns,6408.38
mcp_top-func,bench_workload_start_ns,4337
mcp_top-func,cell_area_um2,5296.11
mcp_top-func,core_area_um2,14891.3
mcp_top-func,die_area_um2,15425.2
mcp_top-func,excepted_endpoints,35367
mcp_top-func,exceptions,25
mcp_top-func,hold_slack_ns,0.006577
mcp_top-func,max_delays_ns,0.69
mcp_top-func,period_ns,0.69
mcp_top-func,power_mw,170.885
mcp_top-func,setup_slack_ns,0.00839
mcp_top-func,synth_cells,30077
mcp_top-func,timed_endpoints,51279
mcp_top-func,wire_length_um,297406
