# Chains 0 to 7 are the slices' receive chains. Chain 8 + p runs through the flops of
# pair p's channel and a quarter of the north band, then through the transmit chains of
# slices 2p and 2p + 1.
set block [ord::get_db_block]
set chain_file [open $out_dir/scan_chains.txt w]

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rtmr_slice" && [regexp {_([0-7])$} [$inst getName] -> index]} {
        dict set slices $index [$inst getName]
    }
}
for {set k 0} {$k < 8} {incr k} {
    stitch_scan_chain $k "scan_in\[$k\]" "scan_out\[$k\]" \
        [list [list [dict get $slices $k] {scan_in[0]} {scan_out[0]}]] $chain_file
}

# channel centres between the slices of each pair
set channels {}
for {set p 0} {$p < 4} {incr p} {
    set upper [[$block findInst [dict get $slices [expr {2 * $p}]]] getBBox]
    set lower [[$block findInst [dict get $slices [expr {2 * $p + 1}]]] getBBox]
    lappend channels [expr {([$upper yMin] + [$lower yMax]) / 2}]
}
set band_floor [[[$block findInst [dict get $slices 0]] getBBox] yMax]

set transmit {}
foreach cell [all_registers -clock tx_clk -edge_triggered -cells] {
    dict set transmit [[sta::sta_to_db_inst $cell] getName] 1
}
set top_flops [dict create 0 {} 1 {} 2 {} 3 {}]
set band_flops {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $transmit [$inst getName]]} {
        error "top flop [$inst getName] is not on tx_clk"
    }
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y > $band_floor} {
        lappend band_flops [list [$box xMin] [$inst getName]]
        continue
    }
    set nearest 0
    for {set p 1} {$p < 4} {incr p} {
        if {abs($y - [lindex $channels $p]) < abs($y - [lindex $channels $nearest])} {
            set nearest $p
        }
    }
    dict lappend top_flops $nearest [list [$inst getName] SI QN]
}
set band_flops [lsort -integer -index 0 $band_flops]
set share [expr {([llength $band_flops] + 3) / 4}]
for {set p 0} {$p < 4} {incr p} {
    foreach item [lrange $band_flops [expr {$p * $share}] [expr {($p + 1) * $share - 1}]] {
        dict lappend top_flops $p [list [lindex $item 1] SI QN]
    }
}

for {set p 0} {$p < 4} {incr p} {
    set elements [order_scan_elements [dict get $top_flops $p] $sync_first_stage]
    lappend elements [list [dict get $slices [expr {2 * $p}]] {scan_in[1]} {scan_out[1]}]
    lappend elements [list [dict get $slices [expr {2 * $p + 1}]] {scan_in[1]} {scan_out[1]}]
    set chain [expr {8 + $p}]
    stitch_scan_chain $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $elements $chain_file
}
close $chain_file
