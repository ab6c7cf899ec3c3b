# Prints what the spare cells of one level cost: cells, cell area and leakage at TT, each
# beside the level's own total (taps, fill and macros left out of cells and area).
# LEVEL names the level; ODB the database, by default its routed one.
set level $::env(LEVEL)
source flow/setup.tcl
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/$level/6_final.odb"}]
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $cell_libs(TT) $macro_libs] {
    read_liberty $lib
}
if {$level eq "rtmr_top"} {
    read_liberty $build_dir/rtmr_slice/views/rtmr_slice_typical.lib
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set scene [sta::cmd_scene]

set figures {all {0 0.0 0.0} spare {0 0.0 0.0} port {0 0.0 0.0}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    }
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL"} {
        error "[$inst getName]: not in the timing graph"
    }
    set leakage [lindex [sta::instance_power $sta_inst $scene] 2]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    set groups all
    if {[string match spare_* [$inst getName]]} {
        lappend groups spare
    }
    if {[string match spare_port_* [$inst getName]]} {
        lappend groups port
    }
    foreach group $groups {
        lassign [dict get $figures $group] cells total_area total_leakage
        dict set figures $group [list [incr cells] [expr {$total_area + $area}] [expr {$total_leakage + $leakage}]]
    }
}
lassign [dict get $figures spare] cells area leakage
lassign [dict get $figures all] all_cells all_area all_leakage
if {$cells == 0} {
    error "no spare cells in $odb_file"
}
puts [format "spare cost of %s: %d of %d cells (%.2f%%), %.1f of %.1f um2 (%.2f%%), leakage at TT %.1f of %.1f nW (%.2f%%)" \
    $level $cells $all_cells [expr {100.0 * $cells / $all_cells}] $area $all_area [expr {100.0 * $area / $all_area}] \
    [expr {$leakage * 1e9}] [expr {$all_leakage * 1e9}] [expr {100.0 * $leakage / $all_leakage}]]
lassign [dict get $figures port] cells area leakage
puts [format "spare cost of %s on unread inputs: %d buffers, %.1f um2, leakage at TT %.1f nW" $level $cells $area \
    [expr {$leakage * 1e9}]]
