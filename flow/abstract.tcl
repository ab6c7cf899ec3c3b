set level $::env(LEVEL)
source flow/setup.tcl
source flow/$level/setup.tcl
set corner $::env(CORNER)
set out_dir $build_dir/$level
set_thread_count $::env(THREADS)

read_db $out_dir/3_place.odb
read_timing_views [dict get {slow SS fast FF typical TT} $corner]
set ::timing_model 1
read_constraints $sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Scan enable and test mode stay free, so the model keeps the scan arcs for shift mode
# at the top.
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/views/$design.lef
}
