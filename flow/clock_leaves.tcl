# Moves the sinks of a leaf net that lie farther than reach (um) from its buffer, or
# behind a macro from it, to copies of that buffer, placed among them and driven from
# the same net as the original, so that they stay at the leaf's level of the tree. A
# macro is behind when it stands between the two in x at the height of either, where
# the horizontal layers can't cross it. Far sinks are taken in runs along x of at most
# twice the reach. Macro clock pins stay, and nets that also drive buffers are left
# alone.
proc behind_macro {macros x1 y1 x2 y2} {
    foreach box $macros {
        lassign $box left bottom right top
        if {$left < max($x1, $x2) && $right > min($x1, $x2) && \
            (($y1 >= $bottom && $y1 <= $top) || ($y2 >= $bottom && $y2 <= $top))} {
            return 1
        }
    }
    return 0
}

proc split_far_leaves {reach} {
    set block [ord::get_db_block]
    set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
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
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set inner 1
                break
            }
            if {[$master isBlock]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $limit || [behind_macro $macros $driver_x $driver_y $x $y]} {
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
