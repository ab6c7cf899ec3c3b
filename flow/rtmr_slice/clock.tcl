# The builder would give the register files a macro tree of their own, clocked apart
# from the flops that feed them. Their clock pins are left off the tree and then hung
# on the leaf net of the nearest flop of the same clock.
set block [ord::get_db_block]
set macro_clock_pins {}
set flop_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term {wclk rclk} {
        set iterm [$inst findITerm $term]
        set net [$iterm getNet]
        if {![dict exists $flop_clock_pins [$net getName]]} {
            set pins {}
            foreach sink [$net getITerms] {
                if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
                    lappend pins $sink
                }
            }
            dict set flop_clock_pins [$net getName] $pins
        }
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

foreach entry $macro_clock_pins {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 0
    foreach sink [dict get $flop_clock_pins $root] {
        lassign [$sink getAvgXY] found sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $sink
            set best $distance
        }
    }
    $iterm connect [$nearest getNet]
    puts [format "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$nearest getNet] getName], %.1f um from its flop" \
        [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
