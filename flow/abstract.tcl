set level $::env(LEVEL)
source flow/setup.tcl
source flow/$level/setup.tcl
set corner $::env(CORNER)
set out_dir $build_dir/$level
set_thread_count $::env(THREADS)

# One corner a session: with several loaded, every view gets the slow clock-to-output.
read_db $out_dir/6_final.odb
read_timing_views [dict get {slow SS fast FF typical TT} $corner]
set ::timing_model 1
set ::clock_tree_built 1
read_constraints $sdc
read_spef $out_dir/6_final.spef

# The model holds the tree's insertion delay from the clock pins, and no source latency.
set_clock_latency -source 0 [all_clocks]

# The model can't carry the insertion behind a clock pin as a figure, so the mean early
# and late arrival of each clock at the slice's flops go beside it, in ps, with the number
# of flops. The top counts its port budgets from there, as at_mean_arrival does from a flop
# on a flat netlist.
proc mean_arrival {clock side} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
        if {$path ne "NULL"} {
            set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
            incr count
        }
    }
    return [format %.1f [expr {$total / $count}]]
}

worst_slack -max
set insertion {}
foreach clock [all_clocks] {
    dict set insertion [get_name $clock] [list early [mean_arrival $clock min] late [mean_arrival $clock max] \
        registers [llength [all_registers -rise_clock $clock -edge_triggered -clock_pins]]]
}
set handle [open $out_dir/views/${design}_$corner.latency.tcl w]
puts $handle "set clock_insertion {$insertion}"
close $handle

# Scan enable and test mode stay free, so the model keeps the scan arcs for shift mode
# at the top.
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/views/$design.lef
    write_verilog $out_dir/views/$design.v
}
