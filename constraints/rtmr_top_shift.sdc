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

# Shift mode holds the scan enable high and takes the resets straight from the ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# uncertainty, derates, port budgets and crossings, shared by both modes
set sdc_mode shift
source [file join [file dirname [info script]] rtmr_top_budgets.sdc]
