set level $::env(LEVEL)
source flow/setup.tcl
source flow/$level/setup.tcl
set out_dir $build_dir/$level
set_thread_count $::env(THREADS)

read_db $out_dir/2_floorplan.odb
read_timing_views SS
read_constraints $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer
set_dont_use $dont_use

global_placement -timing_driven -routability_driven -density $place_density {*}$place_options

# Partial blockages only thin out global placement. The detailed placer would take
# them as hard and leave the cells under them off the rows.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

source flow/scan.tcl
source flow/$level/scan_chains.tcl
source flow/spares.tcl
global_connect

write_db $out_dir/3_1_gpl.odb
