set level $::env(LEVEL)
source flow/setup.tcl
source flow/$level/setup.tcl
set out_dir $build_dir/$level
set_thread_count $::env(THREADS)

read_db $out_dir/4_cts.odb
read_corner_views
set ::clock_tree_built 1
read_constraints $sdc
if {$route_max_transition ne ""} {
    set_max_transition $route_max_transition [current_design]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_dont_use $dont_use

# global route
source flow/$level/routing.tcl
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $out_dir/5_1_congestion.rpt -verbose
save_image -width 2400 -display_option {{Heat Maps/Routing Congestion} true} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $out_dir/5_1_congestion.png

# Budgets again, counted from the registers with the clock nets' global routes. The
# SDC's loads, read after the estimate, are timed as if read before it (unlike a SPEF's
# parasitics, which need reading again), so the estimate serves the repair below too.
estimate_parasitics -global_routing
read_constraints $sdc

# repair on the global routes, with margin, since detailed routes come out longer: the
# top's address fanout of 84 loads reached 333 ps at FF against 320 once routed
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement {*}$legalize_options
global_route -end_incremental -congestion_report_file $out_dir/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement {*}$legalize_options
global_route -end_incremental -congestion_report_file $out_dir/5_1_congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt

# The technology LEF has no antenna rules and the kit no diode, so repair runs only
# where the check finds something.
if {[check_antennas -report_file $out_dir/5_1_antennas.rpt]} {
    repair_antennas
    check_placement -verbose
}

write_db $out_dir/5_1_grt.odb
