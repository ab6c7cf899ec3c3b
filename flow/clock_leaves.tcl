# Moves the sinks of a leaf net that lie farther than reach (um) from its buffer to
# copies of that buffer, placed among them and driven from the same net as the
# original, so that they stay at the leaf's level of the tree. Far sinks are taken in
# runs along x of at most twice the reach. Nets that also drive buffers are left alone.
proc split_far_leaves {reach} {
    set block [ord::get_db_block]
    set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
    set copies 0
    set moved 0
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        set parent [[$buffer findITerm A] getNet]
        if {$parent eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set far {}
        set inner 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set inner 1
                break
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
                lappend far [list $x $y $iterm]
            }
        }
        if {$inner || ![llength $far]} {
            continue
        }

        set runs {}
        set run {}
        foreach sink [lsort -integer -index 0 $far] {
            if {[llength $run] && [lindex $sink 0] - [lindex $run 0 0] > 2 * $limit} {
                lappend runs $run
                set run {}
            }
            lappend run $sink
        }
        lappend runs $run

        set index 0
        foreach run $runs {
            set name [$buffer getName]_far_$index
            set copy [odb::dbInst_create $block [$buffer getMaster] $name]
            set leaf [odb::dbNet_create $block [$net getName]_far_$index]
            $leaf setSigType CLOCK
            [$copy findITerm A] connect $parent
            [$copy findITerm Y] connect $leaf
            set sum_x 0
            set sum_y 0
            foreach sink $run {
                lassign $sink x y iterm
                $iterm disconnect
                $iterm connect $leaf
                incr sum_x $x
                incr sum_y $y
                incr moved
            }
            $copy setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
            $copy setPlacementStatus PLACED
            incr index
            incr copies
        }
    }
    global_connect
    puts "$moved far sinks moved to $copies copies of their leaf buffers"
}
