name,figure,value
gemv_slice,bench_decode_rate_pct,100
gemv_slice,cell_area_um2,12670.1
gemv_slice,core_area_um2,40600.1
gemv_slice,die_area_um2,41493.5
gemv_slice,excepted_endpoints,336
gemv_slice,exceptions,18
gemv_slice,hold_slack_ns,0.008767
gemv_slice,max_delays_ns,2.941
gemv_slice,period_ns,0.941
gemv_slice,power_mw,61.2291
gemv_slice,setup_slack_ns,0.027113
gemv_slice,synth_cells,75715
gemv_slice,timed_endpoints,53312
gemv_slice,wire_length_um,589174
