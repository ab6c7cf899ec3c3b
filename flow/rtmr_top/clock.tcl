# Each receive clock has a single sink, the slice's rx_clk pin, whose tree the slice's
# timing view already holds. It gets one buffer in the side strip level with its port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    if {![regexp {^([ab])_rx_clk_([01][01])$} [$bterm getName] -> side lane]} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x [expr {$side eq "a" ? 1.0 : [$die xMax] / double($dbu) - 2.0}]
    insert_buffer -net [get_nets [$bterm getName]] -buffer_cell $clock_edge_buffer -location "$x $y" \
        -buffer_name rx_clock_buffer_${side}_$lane -net_name rx_clock_${side}_$lane
}

# The transmit tree reaches the top's flops and the eight slices. The builder balances
# each slice by the clock tree path arcs of its timing view without being asked, and
# -no_insertion_delay clocks the slices' registers 134 ps late at SS.
clock_tree_synthesis -clk_nets tx_clk -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# scan-out port buffers, kept from repair now that placement has buffered their inputs
foreach inst [$block getInsts] {
    if {[string match port_buffer_scan_out* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# The builder leaves a few flops on inner nets of the tree, which get leaf buffers of
# their own here, ahead of the pair buffers: the same move in the leaf pass after them
# stopped with EST-0104 once spare flops stood on an inner net.
foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]]} {
        move_inner_flops $net
    }
}

# The builder hangs the slices on its branch buffers two pairs at a time, so the far
# pair sees a long wire and a slow edge (250 ps against 110 ps at SS), which also slows
# the tree inside the slice and leaves 55 ps between pairs. Each pair gets a buffer of
# its own in its channel, midway between the two tx_clk pins.
foreach pair {0 1 2 3} {
    set pins {}
    set x 0.0
    set y 0.0
    foreach slice [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        lassign [[[$block findInst u_slice_$slice] findITerm tx_clk] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / 2.0 / $dbu}]
        set y [expr {$y + $pin_y / 2.0 / $dbu}]
        lappend pins [get_pins u_slice_$slice/tx_clk]
    }
    insert_buffer -load_pins $pins -buffer_cell $clock_root_buffer -location "$x $y" \
        -buffer_name tx_clock_pair_buffer_$pair -net_name tx_clock_pair_$pair
}

# The pair buffers clock the slices 30 to 40 ps ahead of the top's flops at SS, against
# the balance that the builder struck. Buffers go in front of the slices' common branch
# until the slices' mean late register arrival, pin plus the view's insertion, is within
# 8 ps of the flops' mean. Arrivals are compared on legal positions.
proc late_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return {}
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc clock_driver {iterm} {
    foreach pin [[$iterm getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

set branch {}
set inst [clock_driver [[$block findInst u_slice_0] findITerm tx_clk]]
while {$inst ne ""} {
    lappend branch $inst
    set inst [clock_driver [$inst findITerm A]]
}
set inst [clock_driver [[$block findInst u_slice_7] findITerm tx_clk]]
while {$inst ni $branch} {
    set inst [clock_driver [$inst findITerm A]]
}
set branch_input [get_pins [$inst getName]/A]

source [file rootname [get_property [get_libs rtmr_slice_slow] filename]].latency.tcl
set top_flops [all_registers -clock tx_clk -clock_pins]
set_propagated_clock [get_clocks tx_clk]
for {set step 0} {$step < 4} {incr step} {
    detailed_placement {*}$legalize_options
    estimate_parasitics -placement
    worst_slack -max
    set arrivals [concat {*}[lmap pin $top_flops {late_arrival $pin}]]
    set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set slice_mean [dict get $clock_insertion tx_clk late]
    foreach slice {0 1 2 3 4 5 6 7} {
        set slice_mean [expr {$slice_mean + [late_arrival [get_pins u_slice_$slice/tx_clk]] / 8.0}]
    }
    puts [format "slices' registers %+.1f ps against the top's flops" [expr {$slice_mean - $top_mean}]]
    if {$slice_mean > $top_mean - 8.0} {
        break
    }
    insert_buffer -load_pins $branch_input -buffer_cell $clock_root_buffer \
        -buffer_name tx_clock_slice_delay_buffer_$step -net_name tx_clock_slice_delay_$step
}
