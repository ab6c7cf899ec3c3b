# A copy of the placed slice with the correction buffer turned to R0, so that its pins
# face the receive edge. The flow check must fail on it.
set level $::env(LEVEL)
source flow/setup.tcl
set out_dir $build_dir/$level/flow_check
file mkdir $out_dir

read_db $build_dir/$level/3_place.odb
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}
write_db $out_dir/turned_macro.odb
