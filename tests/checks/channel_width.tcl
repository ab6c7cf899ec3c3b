source flow/setup.tcl
set limit 12.0
set stage [expr {[file exists $build_dir/rtmr_top/6_final.odb] ? "6_final" : "3_place"}]
read_db $build_dir/rtmr_top/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "rtmr_slice"} {
        lappend slices $inst
    }
}
if {[llength $slices] != 8} {
    puts "FAIL [llength $slices] slices in the $stage database"
    exit 1
}

# pairs 2 and 3 moved 12 um south, which must fail
if {[info exists ::env(FAULT)] && $::env(FAULT)} {
    foreach inst $slices {
        if {[regexp {_([4-7])$} [$inst getName]]} {
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation $x [expr {$y - 12 * $dbu}]
        }
    }
}

# Each channel lies between a slice and its nearest neighbour to the south or east
# whose span overlaps it.
set widest 0.0
set channels 0
foreach inst $slices {
    set box [$inst getBBox]
    set south {}
    set east {}
    foreach other $slices {
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] && [$other_box yMax] <= [$box yMin]} {
            set gap [expr {[$box yMin] - [$other_box yMax]}]
            if {$south eq "" || $gap < [lindex $south 0]} {
                set south [list $gap [$other getName]]
            }
        }
        if {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax] && [$other_box xMin] >= [$box xMax]} {
            set gap [expr {[$other_box xMin] - [$box xMax]}]
            if {$east eq "" || $gap < [lindex $east 0]} {
                set east [list $gap [$other getName]]
            }
        }
    }
    foreach neighbour [list $south $east] {
        if {$neighbour eq ""} {
            continue
        }
        lassign $neighbour gap name
        set width [expr {double($gap) / $dbu}]
        puts [format "%s to %s: %.2f um" [$inst getName] $name $width]
        set widest [expr {max($widest, $width)}]
        incr channels
    }
}
if {$channels < 7} {
    puts "FAIL only $channels channels between the slices"
    exit 1
}

puts [format "FIGURE channel_width_max_um %.2f" $widest]
if {$widest > $limit} {
    puts [format "FAIL a channel of %.2f um is wider than %.0f um" $widest $limit]
    exit 1
}
