# Timing of the patched slice with its extracted parasitics: the new paths through the
# spares that the patch used, then the level's worst, and the stage's figures.

set level $::env(LEVEL)
source flow/setup.tcl
source flow/$level/setup.tcl
set out_dir $build_dir/$level
set_thread_count $::env(THREADS)

read_db $out_dir/6_final.odb
read_corner_views
set ::clock_tree_built 1
read_constraints $sdc
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/6_final.spef
}

# the new paths: every pin of the spares the patch used, then the level's worst
set spares [get_cells -quiet [split $::env(USED_SPARES)]]
report_checks -path_delay max -scenes slow -through [get_pins -of_objects $spares] -group_path_count 4 -format full_clock_expanded
report_checks -path_delay min -scenes slow -through [get_pins -of_objects $spares] -group_path_count 4
report_checks -path_delay min -scenes fast -through [get_pins -of_objects $spares] -group_path_count 4 -format full_clock_expanded
report_checks -path_delay max -scenes slow -group_path_count 1
report_checks -path_delay min -scenes slow -group_path_count 1
report_checks -path_delay min -scenes fast -group_path_count 1
report_stage 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out_dir/6_final.png
