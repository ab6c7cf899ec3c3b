set_units -time ps -capacitance fF

# receive clock
create_clock -name rx_clk -period 1000 [get_ports rx_clk]

# transmit clock
create_clock -name tx_clk -period 1000 [get_ports tx_clk]

# Functional mode holds the scan enable low and takes the reset synchronizers' outputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# uncertainty, derates, port budgets and crossings, shared by both modes
set sdc_mode func
source [file join [file dirname [info script]] rtmr_slice_budgets.sdc]
