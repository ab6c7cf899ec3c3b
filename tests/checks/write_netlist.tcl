set level $::env(LEVEL)
set stage $::env(STAGE)
source flow/setup.tcl
source flow/$level/setup.tcl
set out_dir $build_dir/checks/$level
file mkdir $out_dir

read_db $build_dir/$level/$stage.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/$stage.v

# a placed database has no extraction, so its wires are estimated from placement
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)} {
    read_timing_views SS
    read_constraints $sdc
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement -spef_file $out_dir/$stage.spef
}
