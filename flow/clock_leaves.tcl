# A macro is behind a sink when it stands between the sink and its buffer in x at the
# height of either, where the horizontal layers can't cross it.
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

# Moves the sinks of a leaf net that lie farther than limit (database units) from its
# buffer, or behind a macro from it, to copies of that buffer, placed among them and
# driven from the same net as the original, so that they stay at the leaf's level of
# the tree. Far sinks are taken in runs along x of at most twice the limit, and macro
# clock pins stay. Returns the number of sinks moved and of copies made.
proc split_far_sinks {net macros limit} {
    set block [ord::get_db_block]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {0 0}
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        return {0 0}
    }
    set parent [[$buffer findITerm A] getNet]
    if {$parent eq "NULL"} {
        return {0 0}
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $limit || [behind_macro $macros $driver_x $driver_y $x $y]} {
            lappend far [list $x $y $iterm]
        }
    }
    if {![llength $far]} {
        return {0 0}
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
    set moved 0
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
    }
    return [list $moved $index]
}

# One pass over the tree's nets. The builder leaves a few flops on inner nets, whose
# edges are slow at their far ends (72 ps at TT against 60), and each such group gets
# a leaf buffer of its own. It also leaves a few sinks 25 to 65 um from their leaf
# buffer, where the routed edge came out slow (65 ps at TT against 60), and those move
# to copies of the leaf buffer. reach is in um.
proc split_clock_leaves {reach} {
    global clock_buffers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$reach * $dbu}]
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
        set buffers 0
        set flops {}
        set flop_iterm NULL
        set x 0.0
        set y 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                incr buffers
            } elseif {[$inst isCore] && [[$inst getMaster] isSequential]} {
                lappend flops [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                set flop_iterm $iterm
                lassign [$iterm getAvgXY] found pin_x pin_y
                set x [expr {$x + $pin_x}]
                set y [expr {$y + $pin_y}]
            }
        }

        # flops on an inner net
        set leaf $net
        if {$buffers} {
            if {![llength $flops]} {
                continue
            }
            set count [llength $flops]
            insert_buffer -load_pins $flops -buffer_cell [lindex $clock_buffers 0] \
                -location "[expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]" \
                -buffer_name [$net getName]_leaf_buffer -net_name [$net getName]_leaf
            puts "[$net getName]: $count flops moved to a leaf buffer"
            set leaf [$flop_iterm getNet]
        }

        # far sinks of a leaf net
        lassign [split_far_sinks $leaf $macros $limit] sinks made
        incr moved $sinks
        incr copies $made
    }
    global_connect
    puts "$moved far sinks moved to $copies copies of their leaf buffers"
}
