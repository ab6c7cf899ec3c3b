source flow/setup.tcl
set limit 28.0
set stage [expr {[file exists $build_dir/rtmr_top/6_final.odb] && [file exists $build_dir/rtmr_slice/6_final.odb] ? "6_final" : "3_place"}]
puts "cells of the $stage databases"

set worst 0.0
set chip_cells 0
set chip_slvt 0
foreach {level copies} {rtmr_slice 8 rtmr_top 1} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $build_dir/$level/$stage.odb
    set block [[$db getChip] getBlock]

    # every cell of the slice turned SLVT, which must fail; the spare gates are
    # dont_touch, which this copy, never written back, lifts before the swap
    if {[info exists ::env(FAULT)] && $::env(FAULT) && $level eq "rtmr_slice"} {
        foreach inst [$block getInsts] {
            $inst setDoNotTouch 0
            set name [[$inst getMaster] getName]
            if {[regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL slvt_name]} {
                set slvt_master [$db findMaster $slvt_name]
                if {$slvt_master ne "NULL"} {
                    $inst swapMaster $slvt_master
                }
            }
        }
    }

    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    if {$cells == 0} {
        puts "FAIL no cells in $level"
        exit 1
    }
    set share [expr {100.0 * $slvt / $cells}]
    puts [format "%s: %d of %d cells SLVT, %.1f%%" $level $slvt $cells $share]
    set worst [expr {max($worst, $share)}]
    incr chip_cells [expr {$copies * $cells}]
    incr chip_slvt [expr {$copies * $slvt}]
    odb::dbDatabase_destroy $db
}
puts [format "whole engine: %d of %d cells SLVT, %.1f%%" $chip_slvt $chip_cells [expr {100.0 * $chip_slvt / $chip_cells}]]

puts [format "FIGURE slvt_pct %.1f" $worst]
if {$worst > $limit} {
    puts [format "FAIL SLVT share %.1f%% is over %.0f%%" $worst $limit]
    exit 1
}
