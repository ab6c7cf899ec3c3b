set_units -time ps -capacitance fF

# receive clocks, one for each slice
set lanes {00 01 10 11}
foreach side {a b} {
    foreach lane $lanes {
        create_clock -name ${side}_rx_clk_$lane -period 1000 [get_ports ${side}_rx_clk_$lane]
    }
}

# transmit clock
create_clock -name tx_clk -period 1000 [get_ports tx_clk]

# Functional mode holds the scan enable low and takes the reset synchronizers' outputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# uncertainty, derates, port budgets and crossings, shared by both modes
set sdc_mode func
source [file join [file dirname [info script]] rtmr_top_budgets.sdc]
