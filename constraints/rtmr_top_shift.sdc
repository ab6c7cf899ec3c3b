set_units -time ps -capacitance fF

# receive clocks, one for each slice, shift at 100 MHz
set lanes {00 01 10 11}
foreach side {a b} {
    foreach lane $lanes {
        create_clock -name ${side}_rx_clk_$lane -period 10000 [get_ports ${side}_rx_clk_$lane]
    }
}

# transmit clock, shift at 100 MHz
create_clock -name tx_clk -period 10000 [get_ports tx_clk]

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

# Shift mode holds the scan enable high and takes the resets straight from the ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set tx_side [at_mean_arrival tx_clk]

# PHY data, each receive bus on its own recovered clock
foreach side {a b} {
    foreach lane $lanes {
        set rx_side [at_mean_arrival ${side}_rx_clk_$lane]
        set_input_delay {*}$rx_side -max 350 [get_ports ${side}_rx_data_${lane}[*]]
        set_input_delay {*}$rx_side -min 0 [get_ports ${side}_rx_data_${lane}[*]]
        set_output_delay {*}$tx_side -max 400 [get_ports ${side}_tx_data_${lane}[*]]
        set_output_delay {*}$tx_side -min 0 [get_ports ${side}_tx_data_${lane}[*]]
    }
}

# configuration stream
set_input_delay {*}$tx_side -max 500 [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set_input_delay {*}$tx_side -min 0 [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set_output_delay {*}$tx_side -max 500 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]
set_output_delay {*}$tx_side -min 0 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]

# status
set_output_delay {*}$tx_side -max 500 [get_ports {stat_irq stat_lane_up[*]}]
set_output_delay {*}$tx_side -min 0 [get_ports {stat_irq stat_lane_up[*]}]

# Scan chains 0 to 7 run through the receive domain of slices 0 to 7, 8 to 11 on the
# transmit clock. The tester's side takes 200 ps each way, leaving the rest to the long
# routes from the south edge to the farthest pair.
set chain_clocks {a_rx_clk_00 a_rx_clk_01 b_rx_clk_00 b_rx_clk_01 a_rx_clk_10 a_rx_clk_11 b_rx_clk_10 b_rx_clk_11 tx_clk tx_clk tx_clk tx_clk}
foreach clock $chain_clocks chain {0 1 2 3 4 5 6 7 8 9 10 11} {
    set chain_side [at_mean_arrival $clock]
    set_input_delay {*}$chain_side -max 200 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_side -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_side -max 200 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_side -min 0 [get_ports "scan_out\[$chain\]"]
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
