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

# The slice's timing model is written without drivers, which would otherwise add their
# delay to every arc of the model. The top times its own drivers up to the pins.
if {![info exists ::timing_model]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl

# Sign-off sets each budget as written. The flow, with both corners in one session, has
# a budget procedure of its own that counts from sign-off's register at each corner.
if {[info commands budget] eq ""} {
    proc budget {direction words args} {
        set_${direction}_delay {*}$words {*}$args
    }
}

set rx_side [at_mean_arrival rx_clk]
set tx_side [at_mean_arrival tx_clk]

# Inputs keep 40 ps of hold outside the slice: the top's side strip and pair channel
# have room for the delay cells that the slice's pin fields don't.
set hold_outside 40

# receive PHY
budget input $rx_side -max 420 [get_ports {rx_data[*]}]
budget input $rx_side -min $hold_outside [get_ports {rx_data[*]}]

# transmit PHY
budget output $tx_side -max 470 [get_ports {tx_data[*]}]
budget output $tx_side -min 0 [get_ports {tx_data[*]}]

# pair channel inputs: transmit reset pipeline, register hop, arbiter
set channel_inputs [get_ports {tx_rst_n reg_req_* comp_dec_* comp_rsp_*}]
budget input $tx_side -max 400 $channel_inputs
budget input $tx_side -min $hold_outside $channel_inputs

# pair channel outputs: register hop, arbiter, status aggregation
set channel_outputs [get_ports {reg_rsp_* comp_req_* comp_err[*] comp_active stat_*}]
budget output $tx_side -max 500 $channel_outputs
budget output $tx_side -min 0 $channel_outputs

# Scan chains, index 0 on the receive clock and 1 on the transmit clock, with 2.0 ns
# each way in shift. In func the scan enable is 0, yet the timer still checks the first
# flops' SI and the last flops' outputs at 1 GHz, so the ports keep the pair channel's
# budgets there.
set scan_input [dict get {func 400 shift 2000} $sdc_mode]
set scan_output [dict get {func 500 shift 2000} $sdc_mode]
budget input $rx_side -max $scan_input [get_ports {scan_in[0]}]
budget input $rx_side -min $hold_outside [get_ports {scan_in[0]}]
budget input $tx_side -max $scan_input [get_ports {scan_in[1]}]
budget input $tx_side -min $hold_outside [get_ports {scan_in[1]}]
budget output $rx_side -max $scan_output [get_ports {scan_out[0]}]
budget output $rx_side -min 0 [get_ports {scan_out[0]}]
budget output $tx_side -max $scan_output [get_ports {scan_out[1]}]
budget output $tx_side -min 0 [get_ports {scan_out[1]}]

# The receive reset is asserted asynchronously and released through the synchronizers
# on both clocks, so only the delay to them is bounded. Its input delay is nominal.
set_input_delay 0 -clock rx_clk [get_ports rx_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# The receive and transmit clocks are asynchronous. Every crossing goes through a
# two-stage synchronizer, a Gray-coded pointer or a handshake with held data, so the
# bound is one period of datapath delay and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks tx_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks rx_clk]
