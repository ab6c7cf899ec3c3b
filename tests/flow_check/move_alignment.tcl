# A copy of the placed slice with the alignment unit's flops moved to the transmit edge,
# east of the correction buffer. The flow check must fail on it.
set level $::env(LEVEL)
source flow/setup.tcl
set out_dir $build_dir/$level/flow_check
file mkdir $out_dir

read_db $build_dir/$level/3_place.odb
set block [ord::get_db_block]
set east_x [expr {[[$block getCoreArea] xMax] - 20000}]
foreach inst [$block getInsts] {
    if {[regexp {^u_rx_align\.} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation $east_x $y
    }
}
write_db $out_dir/moved_alignment.odb
