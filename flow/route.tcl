set level $::env(LEVEL)
source flow/setup.tcl
source flow/$level/setup.tcl
set out_dir $build_dir/$level
set_thread_count $::env(THREADS)

read_db $out_dir/5_1_grt.odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# detailed route, up to the level's pass limit; the repair stage takes the last markers
source flow/$level/routing.tcl
detailed_route -output_drc $out_dir/5_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $out_dir/5_route_antennas.rpt

write_db $out_dir/5_route.odb
