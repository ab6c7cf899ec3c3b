set mode $::env(MODE)
set corner $::env(CORNER)
set parasitics $::env(PARASITICS)
source flow/setup.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# cells at one corner and the register files' only view
suppress_msg 1212
foreach lib [concat $cell_libs([dict get {slow SS fast FF} $corner]) $macro_libs] {
    read_liberty $lib
}

# both levels' netlists, linked flat
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rtmr_top
set slices [get_cells u_slice_*]
if {[llength $slices] != 8} {
    puts "FAIL [llength $slices] slice instances in the flat netlist"
    exit 1
}

if {$parasitics ne "none"} {
    read_spef $::env(TOP_SPEF)
    foreach slice $slices {
        read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
    }
}

# clocks propagate once both levels have a tree
set ::clock_tree_built $::env(TREES)
read_sdc constraints/rtmr_top_$mode.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The slices' own crossing bounds. A receive clock reaches only its own slice, so each
# clock pair bounds exactly one instance's crossings.
set receive_clocks {a_rx_clk_00 a_rx_clk_01 b_rx_clk_00 b_rx_clk_01 a_rx_clk_10 a_rx_clk_11 b_rx_clk_10 b_rx_clk_11}
foreach clock $receive_clocks {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks tx_clk]
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks tx_clk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks $clock]
    set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks $clock]
}

# A 20 ns delay, read as SDF, on a gate that feeds a scan flop inside u_slice_5. Only a
# timing run that sees into the slice can find it.
if {[info exists ::env(FAULT)] && $::env(FAULT)} {
    set gate ""
    foreach flop [get_cells -filter "ref_name =~ SDFH*" u_slice_5/*] {
        set data_net [get_nets -of_objects [get_pins -of_objects $flop -filter "lib_pin_name == D"]]
        set driver [get_pins -of_objects $data_net -filter "direction == output"]
        set gate [get_cells -of_objects $driver]
        if {[regexp {^u_slice_5/_[0-9]+_$} [get_full_name $gate]]} {
            break
        }
        set gate ""
    }
    if {$gate eq ""} {
        puts "FAIL no gate found for the fault"
        exit 1
    }
    set input [lindex [get_pins -of_objects $gate -filter "direction == input"] 0]
    set sdf [open $out_dir/fault.sdf w]
    puts $sdf "(DELAYFILE (SDFVERSION \"3.0\") (DESIGN \"rtmr_top\") (DIVIDER /) (TIMESCALE 1ps)"
    puts $sdf "  (CELL (CELLTYPE \"[get_property $gate ref_name]\") (INSTANCE [get_full_name $gate])"
    puts $sdf "    (DELAY (ABSOLUTE (IOPATH [get_property $input lib_pin_name] [get_property $driver lib_pin_name] (20000) (20000))))))"
    close $sdf
    read_sdf $out_dir/fault.sdf
    puts "fault: 20 ns from [get_full_name $input] to [get_full_name $driver]"
}

if {$parasitics ne "none"} {
    report_parasitic_annotation
}
foreach {check side} {setup max hold min} {
    set report $out_dir/${mode}_${corner}_$check.rpt
    report_checks -path_delay $side -sort_by_slack -format full_clock_expanded > $report
    report_checks -path_delay $side -group_path_count 3 -format end >> $report
}
# PHY and configuration ports, the paths that the top's own analysis times against the
# slice views
set interfaces [dict create \
    rx_data [list -from [get_ports {a_rx_data_* b_rx_data_*}]] \
    tx_data [list -to [get_ports {a_tx_data_* b_tx_data_*}]] \
    cfg_in [list -from [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]] \
    cfg_out [list -to [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]]]
set report $out_dir/${mode}_${corner}_ports.rpt
file delete $report
foreach {check side} {setup max hold min} {
    dict for {interface selection} $interfaces {
        report_checks -path_delay $side {*}$selection -format full_clock_expanded >> $report
        set path [lindex [find_timing_paths -path_delay $side {*}$selection] 0]
        puts [format "interface %s %s %s %.1f ps, %s to %s" $interface $check $corner \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}

report_check_types -max_slew -max_capacitance -violators > $out_dir/${mode}_${corner}_design_rules.rpt

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "FIGURE flat_setup_slack_ns_%s_%s %.3f" $mode $corner $setup]
puts [format "FIGURE flat_hold_slack_ns_%s_%s %.3f" $mode $corner $hold]
