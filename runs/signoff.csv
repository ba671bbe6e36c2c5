name,figure,value
mcp_top-func,bench_cycles_per_cell,2
mcp_top-func,bench_first_copy_cycles,9
mcp_top-func,bench_shift_end_ns,2676
mcp_top-func,bench_shift_start_ns,1076
mcp_top-func,bench_workload_end_ns,6408.38
mcp_top-func,bench_workload_start_ns,4337
mcp_top-func,cell_area_um2,5359.27
mcp_top-func,core_area_um2,14903.3
mcp_top-func,die_area_um2,15437.5
mcp_top-func,excepted_endpoints,29763
mcp_top-func,exceptions,24
mcp_top-func,hold_slack_ns,0.00793
mcp_top-func,max_delays_ns,0.69
mcp_top-func,period_ns,0.69
mcp_top-func,power_mw,171.195
mcp_top-func,setup_slack_ns,0.020762
mcp_top-func,synth_cells,30656
mcp_top-func,timed_endpoints,48950
mcp_top-func,wire_length_um,288028
mcp_top-shift,bench_cycles_per_cell,2
mcp_top-shift,bench_first_copy_cycles,9
mcp_top-shift,bench_shift_end_ns,2676
mcp_top-shift,bench_shift_start_ns,1076
mcp_top-shift,bench_workload_end_ns,6408.38
mcp_top-shift,bench_workload_start_ns,4337
mcp_top-shift,cell_area_um2,5359.27
mcp_top-shift,core_area_um2,14903.3
mcp_top-shift,die_area_um2,15437.5
mcp_top-shift,excepted_endpoints,29763
mcp_top-shift,exceptions,24
mcp_top-shift,hold_slack_ns,0.00793
mcp_top-shift,max_delays_ns,0.69
mcp_top-shift,period_ns,0.69
mcp_top-shift,power_mw,14.0292
mcp_top-shift,setup_slack_ns,0.020762
mcp_top-shift,synth_cells,30656
mcp_top-shift,timed_endpoints,48950
mcp_top-shift,wire_length_um,288028
mcp_top_eco-func,bench_cycles_per_cell,2
mcp_top_eco-func,bench_first_copy_cycles,9
mcp_top_eco-func,bench_shift_end_ns,2676
mcp_top_eco-func,bench_shift_start_ns,1076
mcp_top_eco-func,bench_workload_end_ns,6408.38
mcp_top_eco-func,bench_workload_start_ns,4337
mcp_top_eco-func,cell_area_um2,5413.6
mcp_top_eco-func,core_area_um2,14903.3
mcp_top_eco-func,die_area_um2,15437.5
mcp_top_eco-func,excepted_endpoints,30162
mcp_top_eco-func,exceptions,24
mcp_top_eco-func,hold_slack_ns,0.007146
mcp_top_eco-func,max_delays_ns,0.69
mcp_top_eco-func,period_ns,0.69
mcp_top_eco-func,power_mw,171.439
mcp_top_eco-func,setup_slack_ns,0.020173
mcp_top_eco-func,synth_cells,30661
mcp_top_eco-func,timed_endpoints,49398
mcp_top_eco-func,wire_length_um,308919
mcp_top_eco-shift,bench_cycles_per_cell,2
mcp_top_eco-shift,bench_first_copy_cycles,9
mcp_top_eco-shift,bench_shift_end_ns,2676
mcp_top_eco-shift,bench_shift_start_ns,1076
mcp_top_eco-shift,bench_workload_end_ns,6408.38
mcp_top_eco-shift,bench_workload_start_ns,4337
mcp_top_eco-shift,cell_area_um2,5413.6
mcp_top_eco-shift,core_area_um2,14903.3
mcp_top_eco-shift,die_area_um2,15437.5
mcp_top_eco-shift,excepted_endpoints,30162
mcp_top_eco-shift,exceptions,24
mcp_top_eco-shift,hold_slack_ns,0.007146
mcp_top_eco-shift,max_delays_ns,0.69
mcp_top_eco-shift,period_ns,0.69
mcp_top_eco-shift,power_mw,14.2962
mcp_top_eco-shift,setup_slack_ns,0.020173
mcp_top_eco-shift,synth_cells,30661
mcp_top_eco-shift,timed_endpoints,49398
mcp_top_eco-shift,wire_length_um,308919
mcp_top_r2-func,bench_cycles_per_cell,2
mcp_top_r2-func,bench_first_copy_cycles,9
mcp_top_r2-func,bench_shift_end_ns,2676
mcp_top_r2-func,bench_shift_start_ns,1076
mcp_top_r2-func,bench_workload_end_ns,6408.38
mcp_top_r2-func,bench_workload_start_ns,4337
mcp_top_r2-func,cell_area_um2,5411.94
mcp_top_r2-func,core_area_um2,14903.3
mcp_top_r2-func,die_area_um2,15437.5
mcp_top_r2-func,excepted_endpoints,31027
mcp_top_r2-func,exceptions,24
mcp_top_r2-func,hold_slack_ns,0.007895
mcp_top_r2-func,max_delays_ns,0.69
mcp_top_r2-func,period_ns,0.69
mcp_top_r2-func,power_mw,140.579
mcp_top_r2-func,setup_slack_ns,0.023363
mcp_top_r2-func,synth_cells,30547
mcp_top_r2-func,timed_endpoints,49423
mcp_top_r2-func,wire_length_um,302024
mcp_top_r2-shift,bench_cycles_per_cell,2
mcp_top_r2-shift,bench_first_copy_cycles,9
mcp_top_r2-shift,bench_shift_end_ns,2676
mcp_top_r2-shift,bench_shift_start_ns,1076
mcp_top_r2-shift,bench_workload_end_ns,6408.38
mcp_top_r2-shift,bench_workload_start_ns,4337
mcp_top_r2-shift,cell_area_um2,5411.94
mcp_top_r2-shift,core_area_um2,14903.3
mcp_top_r2-shift,die_area_um2,15437.5
mcp_top_r2-shift,excepted_endpoints,31027
mcp_top_r2-shift,exceptions,24
mcp_top_r2-shift,hold_slack_ns,0.007895
mcp_top_r2-shift,max_delays_ns,0.69
mcp_top_r2-shift,period_ns,0.69
mcp_top_r2-shift,power_mw,14.2657
mcp_top_r2-shift,setup_slack_ns,0.023363
mcp_top_r2-shift,synth_cells,30547
mcp_top_r2-shift,timed_endpoints,49423
mcp_top_r2-shift,wire_length_um,302024
mcp_top_r3-func,bench_cycles_per_cell,2
mcp_top_r3-func,bench_first_copy_cycles,9
mcp_top_r3-func,bench_shift_end_ns,2704
mcp_top_r3-func,bench_shift_start_ns,1104
mcp_top_r3-func,bench_workload_end_ns,6180.81
mcp_top_r3-func,bench_workload_start_ns,4301.56
mcp_top_r3-func,cell_area_um2,5583.22
mcp_top_r3-func,core_area_um2,14903.3
mcp_top_r3-func,die_area_um2,15437.5
mcp_top_r3-func,excepted_endpoints,32908
mcp_top_r3-func,exceptions,24
mcp_top_r3-func,hold_slack_ns,0.007275
mcp_top_r3-func,max_delays_ns,1.315
mcp_top_r3-func,mcells_per_s,800
mcp_top_r3-func,period_ns,0.625
mcp_top_r3-func,power_mw,151.655
mcp_top_r3-func,setup_slack_ns,0.021291
mcp_top_r3-func,synth_cells,31865
mcp_top_r3-func,timed_endpoints,50015
mcp_top_r3-func,wire_length_um,287193
mcp_top_r3-shift,bench_cycles_per_cell,2
mcp_top_r3-shift,bench_first_copy_cycles,9
mcp_top_r3-shift,bench_shift_end_ns,2704
mcp_top_r3-shift,bench_shift_start_ns,1104
mcp_top_r3-shift,bench_workload_end_ns,6180.81
mcp_top_r3-shift,bench_workload_start_ns,4301.56
mcp_top_r3-shift,cell_area_um2,5583.22
mcp_top_r3-shift,core_area_um2,14903.3
mcp_top_r3-shift,die_area_um2,15437.5
mcp_top_r3-shift,excepted_endpoints,32908
mcp_top_r3-shift,exceptions,24
mcp_top_r3-shift,hold_slack_ns,0.007275
mcp_top_r3-shift,max_delays_ns,1.315
mcp_top_r3-shift,mcells_per_s,800
mcp_top_r3-shift,period_ns,0.625
mcp_top_r3-shift,power_mw,14.4042
mcp_top_r3-shift,setup_slack_ns,0.021291
mcp_top_r3-shift,synth_cells,31865
mcp_top_r3-shift,timed_endpoints,50015
mcp_top_r3-shift,wire_length_um,287193
