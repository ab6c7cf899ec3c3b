set level $::env(LEVEL)
source flow/setup.tcl
source flow/$level/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $build_dir/$level

# The committed constraints count budgets through the sign-off helper at_mean_arrival.
# The hand-off copy is written after they are resolved on the routed database, with
# clocks propagated, so that it reads without the helper. The top's budgets at the slice
# registers become numbers from the insertion of the slice views loaded, so each corner
# gets a copy of its own, written with that corner's views alone. The parasitics come
# before the constraints, as in sign-off, so that each budget counts from sign-off's
# register at that corner.
read_db $out_dir/6_final.odb
read_timing_views [dict get {slow SS fast FF} $corner]
read_spef $out_dir/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
write_sdc -no_timestamp $out_dir/views/${design}_${mode}_$corner.sdc
