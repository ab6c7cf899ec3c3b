set level $::env(LEVEL)
set stage $::env(STAGE)
source flow/setup.tcl
source flow/$level/setup.tcl
set out_dir $build_dir/checks/$level
file mkdir $out_dir

read_db $build_dir/$level/$stage.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/$stage.v

# A database before routing has no extraction, so its wires are estimated from placement.
# After the clock tree the clocks must be propagated, or the estimate leaves their nets
# out, and the clock wires take the layer that the flow gives them.
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)} {
    read_timing_views SS
    set ::clock_tree_built [expr {$stage ne "3_place"}]
    read_constraints $sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_layer
    estimate_parasitics -placement -spef_file $out_dir/$stage.spef
}
