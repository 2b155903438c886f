name,figure,value
prx_slice,bench_bist_cycles,2577
prx_slice,bench_sector_cycles,129
prx_slice,bench_single_sector_cycles,129
prx_slice,cell_area_um2,3956.17
prx_slice,core_area_um2,16817
prx_slice,die_area_um2,17381.9
prx_slice,excepted_endpoints,0
prx_slice,exceptions,3
prx_slice,hold_slack_ns,0.003726
prx_slice,period_ns,0.8333
prx_slice,power_mw,59.2201
prx_slice,setup_slack_ns,0.002824
prx_slice,synth_cells,17656
prx_slice,timed_endpoints,42087
prx_slice,wire_length_um,181787
