set level $::env(LEVEL)
source flow/setup.tcl
source flow/$level/setup.tcl
set mode $::env(MODE)
set out_dir $build_dir/$level

# The committed constraints count budgets through the sign-off helper at_mean_arrival.
# The hand-off copy is written after they are resolved on the routed database, with
# clocks propagated, so that it reads without the helper.
read_db $out_dir/6_final.odb
read_timing_views SS
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
read_spef $out_dir/6_final.spef
write_sdc -no_timestamp $out_dir/views/${design}_$mode.sdc
