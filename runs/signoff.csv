name,figure,value
gemv_slice,bench_decode_rate_pct,100
gemv_slice,cell_area_um2,12382.2
gemv_slice,core_area_um2,40600.1
gemv_slice,die_area_um2,41493.5
gemv_slice,excepted_endpoints,37755
gemv_slice,exceptions,19
gemv_slice,hold_slack_ns,0.004581
gemv_slice,max_delays_ns,12.941
gemv_slice,period_ns,0.941
gemv_slice,power_mw,60.0494
gemv_slice,setup_slack_ns,0.025901
gemv_slice,synth_cells,75715
gemv_slice,timed_endpoints,65785
gemv_slice,wire_length_um,586926
gemv_slice_overrun,bench_decode_rate_pct,100
gemv_slice_overrun,cell_area_um2,12386.5
gemv_slice_overrun,core_area_um2,40600.1
gemv_slice_overrun,die_area_um2,41493.5
gemv_slice_overrun,excepted_endpoints,37764
gemv_slice_overrun,exceptions,19
gemv_slice_overrun,hold_slack_ns,0.006074
gemv_slice_overrun,max_delays_ns,12.941
gemv_slice_overrun,period_ns,0.941
gemv_slice_overrun,power_mw,60.046
gemv_slice_overrun,setup_slack_ns,0.02568
gemv_slice_overrun,synth_cells,75980
gemv_slice_overrun,timed_endpoints,65800
gemv_slice_overrun,wire_length_um,587446
