set level $::env(LEVEL)
source flow/setup.tcl
source flow/$level/setup.tcl
set out_dir $build_dir/$level
set_thread_count $::env(THREADS)

read_db $out_dir/5_route.odb
source flow/$level/routing.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

source flow/route_markers.tcl
set report [repair_markers $out_dir/5_route_drc.rpt $out_dir/5_2_repair_drc]
file copy -force $report $out_dir/5_2_repair_drc.rpt
check_antennas -report_file $out_dir/5_2_repair_antennas.rpt

write_db $out_dir/5_2_repair.odb
