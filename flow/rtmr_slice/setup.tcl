set design rtmr_slice
set rtl_dirs {rtl/common rtl/slice}
set blackboxes {fakeregfile_32x46 fakeregfile_64x64 ICGx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
set sdc constraints/rtmr_slice_func.sdc
set block_lefs {}
set block_libs {}

# synthesis
set abc_flavors {RVT LVT}
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set abc_delay_target 800

# floorplan
set utilization 0.54
set min_height 31.0
set macro_halo 1.0
set hold_room 3.0
set hold_room_density 40
set front_end_units {u_rx_align u_rx_check}
set bank_gap 24.0
set m4_pitch 0.048
set transmit_pin_pitch 0.096
set pair_pin_pitch 0.192

# power grid
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 4.32
set strap_offset 1.0

# clock tree
set clock_layer M5
set clock_min_layer M4

# routing
set min_layer M2
set max_layer M5

# scan
set sync_first_stage {*.stage1*}

# spares: region, unit prefixes, clocks of its flops, clusters
set spare_regions {
    front_end {u_rx_align u_rx_check} rx_clk 3
    corrector {u_rx_decode u_rx_correct} rx_clk 4
    log u_corr_log {rx_clk tx_clk} 4
    buffer_write u_eb_ctrl rx_clk 2
    buffer_read {u_eb_ctrl u_comp_client} tx_clk 2
    realign_encode {u_tx_realign u_tx_encode} tx_clk 5
    registers u_slice_regs tx_clk 2
}
set spare_keepout [expr {$macro_halo + $hold_room}]
