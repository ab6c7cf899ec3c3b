name,figure,value
rtmr_slice,bench_latency_cycles,48.9
rtmr_slice,bench_throughput_gbps,40
rtmr_slice,cell_area_um2,3088.26
rtmr_slice,core_area_um2,6232.08
rtmr_slice,die_area_um2,6335.94
rtmr_slice,excepted_endpoints,664
rtmr_slice,exceptions,10
rtmr_slice,hold_slack_ns,0.008136
rtmr_slice,max_delays_ns,1
rtmr_slice,period_ns,1
rtmr_slice,power_mw,13.5387
rtmr_slice,setup_slack_ns,0.031344
rtmr_slice,synth_cells,20692
rtmr_slice,timed_endpoints,12412
rtmr_slice,wire_length_um,115148
rtmr_top,bench_cycles,4606
rtmr_top,bench_latency_cycles,46.7
rtmr_top,bench_throughput_gbps,320
rtmr_top,cell_area_um2,1227.61
rtmr_top,core_area_um2,61296.3
rtmr_top,die_area_um2,61416.7
rtmr_top,die_aspect,1.49999
rtmr_top,excepted_endpoints,44
rtmr_top,exceptions,6
rtmr_top,hold_slack_ns,0.009426
rtmr_top,max_delays_ns,1
rtmr_top,period_ns,1
rtmr_top,power_mw,112.039
rtmr_top,setup_slack_ns,0.022317
rtmr_top,synth_cells,7438
rtmr_top,timed_endpoints,6145
rtmr_top,wire_length_um,113394
