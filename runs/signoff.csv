name,figure,value
rtmr_slice,bench_latency_cycles,48.9
rtmr_slice,bench_throughput_gbps,40
rtmr_slice,cell_area_um2,2997.88
rtmr_slice,core_area_um2,6232.08
rtmr_slice,die_area_um2,6335.94
rtmr_slice,excepted_endpoints,658
rtmr_slice,exceptions,10
rtmr_slice,hold_slack_ns,0.007544
rtmr_slice,max_delays_ns,1
rtmr_slice,period_ns,1
rtmr_slice,power_mw,13.4367
rtmr_slice,setup_slack_ns,0.029952
rtmr_slice,synth_cells,20762
rtmr_slice,timed_endpoints,12294
rtmr_slice,wire_length_um,115662
rtmr_slice_r2,bench_latency_cycles,48.9
rtmr_slice_r2,bench_throughput_gbps,40
rtmr_slice_r2,cell_area_um2,2997.88
rtmr_slice_r2,core_area_um2,6232.08
rtmr_slice_r2,die_area_um2,6335.94
rtmr_slice_r2,excepted_endpoints,658
rtmr_slice_r2,exceptions,10
rtmr_slice_r2,hold_slack_ns,0.007545
rtmr_slice_r2,max_delays_ns,1
rtmr_slice_r2,period_ns,1
rtmr_slice_r2,power_mw,13.437
rtmr_slice_r2,setup_slack_ns,0.029554
rtmr_slice_r2,synth_cells,20774
rtmr_slice_r2,timed_endpoints,12306
rtmr_slice_r2,wire_length_um,116052
rtmr_top,bench_cycles,4606
rtmr_top,bench_latency_cycles,46.7
rtmr_top,bench_throughput_gbps,320
rtmr_top,cell_area_um2,961.697
rtmr_top,core_area_um2,61296.3
rtmr_top,die_area_um2,61416.7
rtmr_top,die_aspect,1.49999
rtmr_top,excepted_endpoints,44
rtmr_top,exceptions,6
rtmr_top,hold_slack_ns,0.013691
rtmr_top,max_delays_ns,1
rtmr_top,period_ns,1
rtmr_top,power_mw,110.758
rtmr_top,setup_slack_ns,0.079803
rtmr_top,synth_cells,5507
rtmr_top,timed_endpoints,5437
rtmr_top,wire_length_um,97159.3
rtmr_top_r2,bench_cycles,4606
rtmr_top_r2,bench_latency_cycles,46.7
rtmr_top_r2,bench_throughput_gbps,320
rtmr_top_r2,cell_area_um2,961.697
rtmr_top_r2,core_area_um2,61296.3
rtmr_top_r2,die_area_um2,61416.7
rtmr_top_r2,die_aspect,1.49999
rtmr_top_r2,excepted_endpoints,44
rtmr_top_r2,exceptions,6
rtmr_top_r2,hold_slack_ns,0.013691
rtmr_top_r2,max_delays_ns,1
rtmr_top_r2,period_ns,1
rtmr_top_r2,power_mw,110.76
rtmr_top_r2,setup_slack_ns,0.079803
rtmr_top_r2,synth_cells,5507
rtmr_top_r2,timed_endpoints,5453
rtmr_top_r2,wire_length_um,97159.3
