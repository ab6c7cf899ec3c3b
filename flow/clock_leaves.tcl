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

# A clock buffer of the given master, fed from parent and placed at the centre of sinks,
# each {x y iterm}, whose pins move to its output net. Returns the new buffer.
proc copy_clock_buffer {master parent name net_name sinks} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign $sink x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $copy setPlacementStatus PLACED
    return $copy
}

# Moves the sinks of a leaf net that lie farther than limit (database units) from its
# buffer, or behind a macro from it, to copies of that buffer, placed among them and
# driven from the same net as the original, so that they stay at the leaf's level of
# the tree. Far sinks are taken in runs along x of at most twice the limit, and macro
# clock pins stay. Returns the number of sinks moved and of copies made.
proc split_far_sinks {net macros limit} {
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
        copy_clock_buffer [$buffer getMaster] $parent [$buffer getName]_far_$index [$net getName]_far_$index $run
        incr moved [llength $run]
        incr index
    }
    return [list $moved $index]
}

# Moves the flops on an inner net of the tree, one that also feeds buffers, to a leaf
# buffer of their own placed among them, since their edges are slow at the net's far
# ends (72 ps at TT against 60). A clock gate on an inner net stays there, since a leaf
# buffer ahead of it would put its whole subtree a level deeper. Returns the net whose
# far sinks come next: the new leaf net, the net itself when it feeds no buffer, or NULL
# for an inner net without flops.
proc move_inner_flops {net} {
    global clock_buffers
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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
        } elseif {[$inst isCore] && [[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL"} {
            lappend flops [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set flop_iterm $iterm
            lassign [$iterm getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
    }
    if {!$buffers} {
        return $net
    }
    if {![llength $flops]} {
        return NULL
    }
    set count [llength $flops]
    insert_buffer -load_pins $flops -buffer_cell [lindex $clock_buffers 0] \
        -location "[expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]" \
        -buffer_name [$net getName]_leaf_buffer -net_name [$net getName]_leaf
    puts "[$net getName]: $count flops moved to a leaf buffer"
    return [$flop_iterm getNet]
}

# One pass over the tree's nets. The builder leaves a few flops on inner nets, and each
# such group gets a leaf buffer of its own. It also leaves a few sinks 25 to 65 um from
# their leaf buffer, where the routed edge came out slow (65 ps at TT against 60), and
# those move to copies of the leaf buffer. reach is in um.
proc split_clock_leaves {reach} {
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
        set leaf [move_inner_flops $net]
        if {$leaf eq "NULL"} {
            continue
        }

        # far sinks of a leaf net
        lassign [split_far_sinks $leaf $macros $limit] sinks made
        incr moved $sinks
        incr copies $made
    }
    global_connect
    puts "$moved far sinks moved to $copies copies of their leaf buffers"
}

# Splits sinks, each {x y iterm}, at the widest gap in the middle half of the longer side
# of their box until no part is wider plus taller than limit or has a macro between its
# middle and a sink. Fewer than eight sinks stay together. Returns the parts.
proc gate_clusters {sinks macros limit} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set middle_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set middle_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    set blocked 0
    foreach sink $sinks {
        if {[behind_macro $macros $middle_x $middle_y [lindex $sink 0] [lindex $sink 1]]} {
            set blocked 1
            break
        }
    }
    set count [llength $sinks]
    if {$count < 8 || ($width + $height <= $limit && !$blocked)} {
        return [list $sinks]
    }

    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set cut [expr {$count / 2}]
    set widest -1
    for {set k [expr {$count / 4}]} {$k < $count - $count / 4} {incr k} {
        set gap [expr {[lindex $sorted $k $axis] - [lindex $sorted $k-1 $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $k
        }
    }
    return [concat [gate_clusters [lrange $sorted 0 $cut-1] $macros $limit] \
        [gate_clusters [lrange $sorted $cut end] $macros $limit]]
}

# Gives each spread clock gate a copy for every cluster of its flops, placed among them
# and driven by the same clock and enables. The builder otherwise hangs a gate's flops on
# one subtree, whose leaves reach 15 to 20 um along the row and around the odd bank, and
# the far-sink copies that follow are the transmit clock's latest sinks. reach is in um.
proc split_clock_gates {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set copies 0
    foreach gate [$block getInsts] {
        set master [$gate getMaster]
        if {![string match ICG* [$master getName]] || [$gate isDoNotTouch]} {
            continue
        }
        set gated [[$gate findITerm GCLK] getNet]
        if {$gated eq "NULL"} {
            continue
        }
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $x $y $iterm]
            }
        }
        if {![llength $sinks]} {
            continue
        }
        set clusters [gate_clusters $sinks $macros [expr {$reach * $dbu}]]

        set index 0
        foreach cluster $clusters {
            if {$index == 0} {
                set copy $gate
            } else {
                set copy [odb::dbInst_create $block $master [$gate getName]_copy_$index]
                set net [odb::dbNet_create $block [$gated getName]_copy_$index]
                $net setSigType CLOCK
                foreach term {CLK ENA SE} {
                    [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
                }
                [$copy findITerm GCLK] connect $net
                foreach sink $cluster {
                    set iterm [lindex $sink 2]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr copies
            }
            set sum_x 0
            set sum_y 0
            foreach sink $cluster {
                incr sum_x [lindex $sink 0]
                incr sum_y [lindex $sink 1]
            }
            $copy setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
            $copy setPlacementStatus PLACED
            incr index
        }
        if {$index > 1} {
            puts "[$gate getName]: [llength $sinks] flops on $index gates"
        }
    }
    global_connect
    puts "$copies clock gate copies"
}
