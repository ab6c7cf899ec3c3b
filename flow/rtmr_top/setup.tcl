set design rtmr_top
set rtl_dirs {rtl/common rtl/slice rtl/top}
set blackboxes {fakeregfile_32x46 fakeregfile_64x64 ICGx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R rtmr_slice}
set sdc constraints/rtmr_top_func.sdc
set block_lefs [list $build_dir/rtmr_slice/views/rtmr_slice.lef]
set block_libs [dict create SS $build_dir/rtmr_slice/views/rtmr_slice_slow.lib \
    FF $build_dir/rtmr_slice/views/rtmr_slice_fast.lib TT $build_dir/rtmr_slice/views/rtmr_slice_typical.lib]

# synthesis
set abc_flavors {RVT LVT}
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set abc_delay_target 800

# floorplan
set slice_halo 1.0
set phy_pin_layer M4

# power grid
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 4.32
set strap_offset 1.0

# placement from the floorplan's seeds
set place_options {-skip_initial_place}

# The global placer leaves some register path cells over the slices, a slice height or
# more from the nearest free row, so legalization may move cells that far.
set legalize_options {-max_displacement {2000 400}}

# clock tree, the spine on M7 down the middle. The tree is built for M7 wires, so it is
# routed on M6 and M7 alone: on M4, where most of it went, one leaf came 61 ps late.
set clock_layer M7
set clock_min_layer M6
set clock_edge_buffer BUFx4_ASAP7_75t_L

# routing
set min_layer M2
set max_layer M7

# Routed, a flop driving a register hop across a slice and a scan hop in a channel came
# out at 356 ps of slew at SS, so repair at global route aims at 250 ps.
set route_max_transition 250

# The ECO keeps 10 ps of hold, since flat timing, which the transmit budgets also keep
# to, reads the paths into a slice up to 6 ps worse than the top alone does.
set eco_hold_margin 10

# The slice's timing view gives its outputs 8 to 11 ps more clock-to-output at FF than
# the flat netlist does (comp_err into the arbiters), so the flow takes the view's arcs
# 5% early on top of the SDC's derate, and repairs hold on them to flat timing's figure.
# The top's own timing views are written without it.
set block_early_derate 0.90

# scan
set sync_first_stage {*.stage1*}

# spares: region, unit prefixes, clocks of its flops, clusters
set spare_regions {
    decoder u_cfg_decoder tx_clk 1
    registers u_reg_hop_ tx_clk 4
    arbiter_0 u_comp_arb_0 tx_clk 1
    arbiter_1 u_comp_arb_1 tx_clk 1
    arbiter_2 u_comp_arb_2 tx_clk 1
    arbiter_3 u_comp_arb_3 tx_clk 1
    status u_status tx_clk 1
}
set spare_keepout $slice_halo
