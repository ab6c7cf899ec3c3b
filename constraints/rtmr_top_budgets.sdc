set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]

# drivers and loads
set_load 4 [all_outputs]

# The top's timing model is written without drivers, which would otherwise add their
# delay to every arc of the model.
if {![info exists ::timing_model]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl

# Budgets go in as written, unless the flow, which loads both corners in one session,
# has already defined budget to count from sign-off's register at each corner.
if {[info commands budget] eq ""} {
    proc budget {direction words args} {
        set_${direction}_delay {*}$words {*}$args
    }
}

set tx_side [at_mean_arrival tx_clk]

# The PHY and receive scan registers sit inside the slices, where at_mean_arrival can't
# see them once the slices are timing views. Those budgets then count from the slice's
# clock pin plus the mean late or early register insertion behind it, which abstract.tcl
# writes beside each view. -max takes the slowest view loaded and -min the fastest, which
# is exact at the corner where each check binds, and a session with one corner, as in
# signoff, loads that corner's view alone. On a flat netlist at_mean_arrival finds the
# registers itself.
set view_corners {}
set view_insertion {}
foreach view_corner {slow typical fast} {
    set view [get_libs -quiet rtmr_slice_$view_corner]
    if {![llength $view]} {
        continue
    }
    source [file rootname [get_property $view filename]].latency.tcl
    dict set view_insertion $view_corner $clock_insertion
    lappend view_corners $view_corner
}

# clock words for a budget at the registers behind one clock pin of slice k, and the
# insertion for -max and -min, which input delays add and output delays take off
proc slice_registers {clock slice pin} {
    global view_corners view_insertion
    if {![llength $view_corners]} {
        return [list [at_mean_arrival $clock] 0.0 0.0]
    }
    set words [list -clock $clock]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        lappend words -reference_pin [get_pins u_slice_$slice/$pin]
    }
    set late [dict get $view_insertion [lindex $view_corners 0] $pin late]
    set early [dict get $view_insertion [lindex $view_corners end] $pin early]
    return [list $words $late $early]
}

# PHY data. Slice 4 link + 2 direction + lane receives on the side its direction starts
# from and transmits on the other.
foreach side {a b} {
    foreach lane $lanes {
        lassign [split $lane ""] link index
        set receiver [expr {4 * $link + 2 * ($side eq "b") + $index}]
        set transmitter [expr {4 * $link + 2 * ($side eq "a") + $index}]

        lassign [slice_registers ${side}_rx_clk_$lane $receiver rx_clk] rx_side late early
        budget input $rx_side -max [expr {350 + $late}] [get_ports ${side}_rx_data_${lane}[*]]
        budget input $rx_side -min [expr {0 + $early}] [get_ports ${side}_rx_data_${lane}[*]]

        lassign [slice_registers tx_clk $transmitter tx_clk] slice_tx_side late early
        budget output $slice_tx_side -max [expr {400 - $late}] [get_ports ${side}_tx_data_${lane}[*]]
        budget output $slice_tx_side -min [expr {0 - $early}] [get_ports ${side}_tx_data_${lane}[*]]
    }
}

# configuration stream
budget input $tx_side -max 500 [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
budget input $tx_side -min 0 [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
budget output $tx_side -max 500 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]
budget output $tx_side -min 0 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]

# status
budget output $tx_side -max 500 [get_ports {stat_irq stat_lane_up[*]}]
budget output $tx_side -min 0 [get_ports {stat_irq stat_lane_up[*]}]

# Scan chains 0 to 7 run through the receive domain of slices 0 to 7, 8 to 11 on the
# transmit clock, with 2.0 ns each way in shift. In func the scan enable is 0, yet the
# timer still checks the chain ends at 1 GHz, so there the tester's side takes 200 ps
# each way and leaves the rest to the long routes from the south edge to the farthest pair.
set scan_budget [dict get {func 200 shift 2000} $sdc_mode]
set chain_clocks {a_rx_clk_00 a_rx_clk_01 b_rx_clk_00 b_rx_clk_01 a_rx_clk_10 a_rx_clk_11 b_rx_clk_10 b_rx_clk_11 tx_clk tx_clk tx_clk tx_clk}
foreach clock $chain_clocks chain {0 1 2 3 4 5 6 7 8 9 10 11} {
    if {$chain < 8} {
        lassign [slice_registers $clock $chain rx_clk] chain_side late early
    } else {
        lassign [list $tx_side 0.0 0.0] chain_side late early
    }
    budget input $chain_side -max [expr {$scan_budget + $late}] [get_ports "scan_in\[$chain\]"]
    budget input $chain_side -min [expr {0 + $early}] [get_ports "scan_in\[$chain\]"]
    budget output $chain_side -max [expr {$scan_budget - $late}] [get_ports "scan_out\[$chain\]"]
    budget output $chain_side -min [expr {0 - $early}] [get_ports "scan_out\[$chain\]"]
}

# The chip reset and the PHY resets are asserted asynchronously and released through
# the synchronizers in the slices and the north band, so only the delay to them is
# bounded. Their input delays are nominal.
set_input_delay 0 -clock tx_clk [get_ports rst_n]
foreach side {a b} {
    foreach lane $lanes {
        set_input_delay 0 -clock ${side}_rx_clk_$lane [get_ports ${side}_rx_rst_n_$lane]
    }
}
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n a_rx_rst_n_* b_rx_rst_n_*}]
set_false_path -hold -from [get_ports {rst_n a_rx_rst_n_* b_rx_rst_n_*}]
