name,figure,value
pucch_slice,cell_area_um2,17458.1
pucch_slice,core_area_um2,36635.1
pucch_slice,die_area_um2,37049.7
pucch_slice,excepted_endpoints,82
pucch_slice,exceptions,4
pucch_slice,hold_slack_ns,0.0066
pucch_slice,period_ns,0.8888
pucch_slice,power_mw,76.3796
pucch_slice,setup_slack_ns,0.009457
pucch_slice,synth_cells,116785
pucch_slice,timed_endpoints,52466
pucch_slice,wire_length_um,828593
pucch_top,bench_job_cycles,4122
pucch_top,cell_area_um2,8192.3
pucch_top,core_area_um2,375625
pucch_top,die_area_um2,375625
pucch_top,excepted_endpoints,1126
pucch_top,exceptions,16
pucch_top,hold_slack_ns,-0.143894
pucch_top,max_delays_ns,2.6664
pucch_top,period_ns,0.8888
pucch_top,power_mw,25.5632
pucch_top,setup_slack_ns,-0.494869
pucch_top,synth_cells,48599
pucch_top,timed_endpoints,55984
pucch_top,wire_length_um,1.19069e+06
