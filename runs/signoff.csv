name,figure,value
gemv_slice,bench_decode_rate_pct,100
gemv_slice,cell_area_um2,12382.1
gemv_slice,core_area_um2,40600.1
gemv_slice,die_area_um2,41493.5
gemv_slice,excepted_endpoints,336
gemv_slice,exceptions,18
gemv_slice,hold_slack_ns,0.004581
gemv_slice,max_delays_ns,2.941
gemv_slice,period_ns,0.941
gemv_slice,power_mw,60.0494
gemv_slice,setup_slack_ns,0.025901
gemv_slice,synth_cells,75715
gemv_slice,timed_endpoints,53312
gemv_slice,wire_length_um,586924
