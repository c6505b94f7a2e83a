name,figure,value
mrp,bench_idle_end_ns,4075
mrp,bench_idle_start_ns,75
mrp,bench_job_cycles,3305
mrp,bench_workload_end_ns,27573
mrp,bench_workload_start_ns,7743
mrp,cell_area_um2,18669.3
mrp,core_area_um2,50895.6
mrp,die_area_um2,53295
mrp,excepted_endpoints,40
mrp,exceptions,8
mrp,hold_slack_ns,0.008305
mrp,max_delays_ns,1
mrp,period_ns,1
mrp,power_mw,125.651
mrp,setup_slack_ns,0.029041
mrp,synth_cells,95123
mrp,timed_endpoints,81308
mrp,wire_length_um,913545
