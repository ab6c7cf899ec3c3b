set_units -time ps -capacitance fF

# receive clock, shift at 100 MHz
create_clock -name rx_clk -period 10000 [get_ports rx_clk]

# transmit clock, shift at 100 MHz
create_clock -name tx_clk -period 10000 [get_ports tx_clk]

# Shift mode holds the scan enable high and takes the receive reset straight from its port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# uncertainty, derates, port budgets and crossings, shared by both modes
set sdc_mode shift
source [file join [file dirname [info script]] rtmr_slice_budgets.sdc]
