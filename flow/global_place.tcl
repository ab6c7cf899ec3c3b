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

# Blockages steer global placement only, and every one goes here. The detailed placer
# would take a partial one as hard and leave the cells under it off the rows. A hard
# one reads a density of 0, and the slice's band blockage north of the correction
# buffer covers taps, which check_placement then rejects (DPL-0004).
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

source flow/scan.tcl
source flow/$level/scan_chains.tcl
source flow/spares.tcl
global_connect

write_db $out_dir/3_1_gpl.odb
