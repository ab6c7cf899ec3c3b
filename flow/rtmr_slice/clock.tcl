# Each register file is clocked this many tree levels ahead of its nearest flop, which
# covers the hold of its inputs. One level gave the even bank's write clock 59 ps of lead
# and its read clock -3.5 ps at FF, with global-route parasitics, against 0 to 55 ps: the
# receive branches stay level with the flops' leaves and the transmit ones gain a level.
set register_file_lead_levels {rx_clk_regs 0 tx_clk_regs 2}

# A gate's flops may spread this far, width plus height in um, before the gate is copied.
set gate_reach 30

# The builder would give the register files a macro tree of their own, clocked apart
# from the flops that feed them. Their clock pins are left off the tree and get a
# branch of their own after it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# spread clock gates, one copy per flop cluster
split_clock_gates $gate_reach
detailed_placement {*}$legalize_options

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Each buffer above leaf buffers moves to their centre. The builder places it by its own
# balance of wire lengths, which can leave it tens of micrometres from its leaves with
# their flops late.
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {![llength $loads] || [llength [lsearch -all -inline -not [lmap load $loads {$load getName}] clkbuf_leaf_*]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign [$load getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
}

# A first-level buffer whose branch buffers lie on both sides of the root keeps those on
# its own side. A copy, fed from the root and placed among the others, takes them, and
# is a size smaller, since it stands beside the root with its branches near. The builder
# can hang a branch from the first-level buffer across the root, whose flops then come
# late.
foreach root [$block getInsts] {
    if {![string match clkbuf_0_* [$root getName]]} {
        continue
    }
    set root_net [[$root findITerm Y] getNet]
    lassign [$root getLocation] root_x root_y
    foreach root_load [$root_net getITerms] {
        set buffer [$root_load getInst]
        if {![$root_load isInputSignal] || ![string match clkbuf_* [$buffer getName]]} {
            continue
        }
        lassign [$buffer getLocation] x y
        set output [[$buffer findITerm Y] getNet]
        set far {}
        set branches 0
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set branch [$iterm getInst]
            if {![string match clkbuf_* [$branch getName]]} {
                set far {}
                break
            }
            incr branches
            lassign [$branch getLocation] branch_x branch_y
            if {($branch_x < $root_x) != ($x < $root_x)} {
                lappend far [list $branch_x $branch_y $iterm]
            }
        }
        if {![llength $far] || [llength $far] == $branches} {
            continue
        }
        copy_clock_buffer [[ord::get_db] findMaster [lindex $clock_buffers 1]] $root_net \
            [$buffer getName]_far [$output getName]_far $far
        puts "[$buffer getName]: [llength $far] of $branches branches on a copy across [$root getName]"
    }
}

# The correction buffer spans the slice's height but for a 4 um band along the north
# edge, which every horizontal wire across it must take. The builder balances its branches
# with straight wires, so the branch buffers west of it, fed from a parent east of it, came
# out 11 ps late at SS with global-route parasitics, and their flops launch the receive
# front end's paths into the decoder. Each such buffer is fed one level higher, from its
# parent's own input net, which takes out one buffer against the detour.
set divider [$block findInst u_rx_correct.u_buffer.u_macro]
set divider_box [$divider getBBox]
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set input [$inst findITerm A]
    set parent [[$input getNet] getFirstOutput]
    if {$parent eq "NULL" || ![string match clkbuf_* [[$parent getInst] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    lassign [[$parent getInst] getLocation] parent_x parent_y
    if {$x < [$divider_box xMin] && $parent_x > [$divider_box xMax]} {
        set above [[[$parent getInst] findITerm A] getNet]
        $input disconnect
        $input connect $above
        puts "[$inst getName]: fed from [$above getName] across [$divider getName]"
    }
}

# The builder hangs the receive record's gate high in the tree, so its 33 flops arrived
# 14 ps ahead of the other receive flops with global-route parasitics. One buffer ahead of
# the gate puts them among the rest.
foreach gate {u_corr_log.u_rx_record_gate.u_icg} {
    set pin [get_pins $gate/CLK]
    lassign [[[ord::get_db_block] findInst $gate] getLocation] gate_x gate_y
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pin \
        -location "[expr {$gate_x / $dbu}] [expr {$gate_y / $dbu}]" \
        -buffer_name clkbuf_delay_[string map {. _} $gate] -net_name clknet_delay_[string map {. _} $gate]
}

proc driver_input_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# register file branches
#
# Each register file clock pin gets its own chain of buffers from the root of the
# register tree, shorter than the path to its nearest flop, so that the register file
# is clocked ahead of the flops that write it and needs no hold buffers at its inputs.
# A tap on a leaf net or an inner level would load that net and delay its flops.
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

    # buffers from the root of the register tree down to the flop
    set tap [$nearest getNet]
    set levels 0
    while {true} {
        set driver [$tap getFirstOutput]
        if {$driver eq "NULL" || [string match clkbuf_regs_* [[$driver getInst] getName]]} {
            break
        }
        set above [driver_input_net $tap]
        if {$above eq "NULL"} {
            break
        }
        set tap $above
        incr levels
    }
    set count [expr {max(0, $levels - [dict get $register_file_lead_levels [$tap getName]])}]

    set inst [$iterm getInst]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    $iterm connect $tap

    # The first buffer stands at the tap's driver and is the smallest, so that the
    # root net, which every flop hangs from, takes little more load. The others are
    # spaced evenly up to the register file's edge.
    set driver [$tap getFirstOutput]
    if {$driver eq "NULL"} {
        lassign [[lindex [$tap getBTerms] 0] getFirstPinLocation] found start_x start_y
    } else {
        lassign [$driver getAvgXY] found start_x start_y
    }
    set box [$inst getBBox]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        set end_x [expr {[$box xMin] - 1.5 * $dbu}]
    } else {
        set end_x [expr {[$box xMax] + 1.5 * $dbu}]
    }
    set tag [string map {. _ / _} $pin_name]
    set net_name [$tap getName]
    for {set k 1} {$k <= $count} {incr k} {
        set fraction [expr {$count > 1 ? double($k - 1) / ($count - 1) : 1.0}]
        set location [list [expr {($start_x + ($end_x - $start_x) * $fraction) / $dbu}] \
            [expr {($start_y + ($y - $start_y) * $fraction) / $dbu}]]
        set buffer [expr {$k == 1 && $count > 1 ? [lindex $clock_buffers 0] : [lindex $clock_buffers end]}]
        insert_buffer -buffer_cell $buffer -net $net_name -load_pins [get_pins $pin_name] \
            -location $location -buffer_name clkbuf_regfile_${tag}_$k -net_name clknet_regfile_${tag}_$k
        set net_name [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
    }
    puts "$pin_name: $count buffers from [$tap getName], against $levels to its nearest flop"
}
