set level $::env(LEVEL)
source flow/setup.tcl
source flow/$level/setup.tcl
set corner $::env(CORNER)
set out_dir $build_dir/$level
set_thread_count $::env(THREADS)

# One corner a session: with several loaded, every view gets the slow clock-to-output.
read_db $out_dir/6_final.odb
read_timing_views [dict get {slow SS fast FF typical TT} $corner]
set ::timing_model 1
set ::clock_tree_built 1
read_constraints $sdc
read_spef $out_dir/6_final.spef

# The model holds the tree's insertion delay from the clock pins, and no source latency.
set_clock_latency -source 0 [all_clocks]

# Scan enable and test mode stay free, so the model keeps the scan arcs for shift mode
# at the top.
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/views/$design.lef
    write_verilog $out_dir/views/$design.v
}
