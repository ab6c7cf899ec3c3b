# chain 0 holds the receive domain, chain 1 the transmit domain
set chain_file [open $out_dir/scan_chains.txt w]
set stitched 0
foreach {index clock} {0 rx_clk 1 tx_clk} {
    set elements {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend elements [list [$inst getName] SI QN]
        }
    }
    set elements [order_scan_elements $elements $sync_first_stage]
    stitch_scan_chain $index "scan_in\[$index\]" "scan_out\[$index\]" $elements $chain_file
    incr stitched [llength $elements]
}
close $chain_file

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$stitched != $scan_flops} {
    error "$scan_flops scan flops, $stitched of them in chains"
}
