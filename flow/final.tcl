set level $::env(LEVEL)
source flow/setup.tcl
source flow/$level/setup.tcl
set out_dir $build_dir/$level
set_thread_count $::env(THREADS)

read_db $out_dir/5_4_spare_route.odb

# The open outputs of the port spares and the tie block kept M2 to themselves while the
# level was routed. The obstructions go now, so that a metal-only change finds those pins
# free.
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
read_corner_views
set ::clock_tree_built 1
read_constraints $sdc

# fill every free site, the taps stay
filler_placement $fill_cells
check_placement -verbose
global_connect

# Extraction drops the router's patches, so the database and DEF are written first.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

source flow/stream.tcl

# extracted parasitics, one file read at each corner
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/6_final.spef
}

report_stage 6_final
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 1 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out_dir/6_final.png
