name,figure,value
rtmr_slice,bench_latency_cycles,48.9
rtmr_slice,bench_throughput_gbps,40
rtmr_slice,cell_area_um2,2998.58
rtmr_slice,core_area_um2,6232.08
rtmr_slice,die_area_um2,6335.94
rtmr_slice,excepted_endpoints,658
rtmr_slice,exceptions,16
rtmr_slice,hold_slack_ns,0.004614
rtmr_slice,max_delays_ns,1
rtmr_slice,period_ns,1
rtmr_slice,power_mw,13.1788
rtmr_slice,setup_slack_ns,0.015814
rtmr_slice,synth_cells,20743
rtmr_slice,timed_endpoints,12274
rtmr_slice,wire_length_um,115460
