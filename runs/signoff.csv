name,figure,value
hsr,bench_workload_cycles,3078
hsr,bench_workload_end_ns,4678
hsr,bench_workload_prims,192
hsr,bench_workload_start_ns,1600
hsr,cell_area_um2,4784.22
hsr,core_area_um2,125288
hsr,die_area_um2,128555
hsr,excepted_endpoints,2188
hsr,exceptions,13
hsr,full_tile_cycles,128.25
hsr,hold_slack_ns,0.007735
hsr,max_delays_ns,11
hsr,period_ns,1
hsr,power_mw,169.357
hsr,setup_slack_ns,0.017346
hsr,synth_cells,18733
hsr,timed_endpoints,64534
hsr,wire_length_um,539581
hsr_pipe,bench_workload_cycles,3078
hsr_pipe,bench_workload_end_ns,4678
hsr_pipe,bench_workload_prims,192
hsr_pipe,bench_workload_start_ns,1600
hsr_pipe,cell_area_um2,5661.69
hsr_pipe,core_area_um2,12789.1
hsr_pipe,die_area_um2,12866.8
hsr_pipe,excepted_endpoints,144
hsr_pipe,exceptions,12
hsr_pipe,hold_slack_ns,0.011312
hsr_pipe,max_delays_ns,1
hsr_pipe,period_ns,1
hsr_pipe,power_mw,19.6772
hsr_pipe,setup_slack_ns,0.05804
hsr_pipe,synth_cells,37171
hsr_pipe,timed_endpoints,45684
hsr_pipe,wire_length_um,276110
