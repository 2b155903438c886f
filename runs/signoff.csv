name,figure,value
prx_slice,bench_bist_cycles,2577
prx_slice,bench_sector_cycles,129
prx_slice,bench_single_sector_cycles,129
prx_slice,cell_area_um2,3967.5
prx_slice,core_area_um2,16817
prx_slice,die_area_um2,17381.9
prx_slice,excepted_endpoints,0
prx_slice,exceptions,3
prx_slice,hold_slack_ns,0.007339
prx_slice,period_ns,0.8333
prx_slice,power_mw,59.2958
prx_slice,setup_slack_ns,0.006509
prx_slice,synth_cells,17656
prx_slice,timed_endpoints,42087
prx_slice,wire_length_um,181929
prx_top,bench_bist_cycles,2577
prx_top,bench_sector_cycles,129
prx_top,bench_single_sector_cycles,129
prx_top,cell_area_um2,5847.29
prx_top,core_area_um2,152130
prx_top,die_area_um2,153979
prx_top,excepted_endpoints,12
prx_top,exceptions,11
prx_top,hold_slack_ns,0.004422
prx_top,max_delays_ns,0.8333
prx_top,period_ns,0.8333
prx_top,power_mw,289.371
prx_top,setup_slack_ns,0.007521
prx_top,synth_cells,25171
prx_top,timed_endpoints,60610
prx_top,wire_length_um,476817
