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

# The transmit tree reaches the top's flops and the eight slices. The builder takes each
# slice's insertion delay from the max_clock_tree_path arc of its timing view.
clock_tree_synthesis -clk_nets tx_clk -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
