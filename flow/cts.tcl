set level $::env(LEVEL)
source flow/setup.tcl
source flow/$level/setup.tcl
set out_dir $build_dir/$level
set_thread_count $::env(THREADS)

read_db $out_dir/3_place.odb
read_corner_views
read_constraints $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_dont_use $dont_use

# The platform's clock wire resistance is almost three times that of the layers that
# carry the tree, which makes the builder chain too many buffers.
set_wire_rc -clock -layer $clock_layer

source flow/clock_leaves.tcl
source flow/$level/clock.tcl

# flops on inner nets, far leaf sinks
split_clock_leaves $leaf_reach
estimate_parasitics -placement

# Latency is reported one corner at a time. With both corners, the report pairs the fast
# corner's earliest pin with the slow corner's latest. report_clock_skew is left out
# because it counts the clock gates' clock pins as registers.
report_clock_latency -scenes slow
report_clock_latency -scenes fast

# budgets from the built tree, then repair at both corners
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

detailed_placement {*}$legalize_options
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 1 -format full_clock_expanded

write_db $out_dir/4_cts.odb
