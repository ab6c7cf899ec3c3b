Flat timing of route-10
=======================

``make check-flat`` in run route-10 (commit ee95dcd, a ``make signoff`` from a
clean checkout), on the routed top with the routed slice in all eight places,
both netlists, the extracted parasitics of each level, 5% OCV, one corner a
session, run at 05:40 UTC on 2026-12-23. The tables are the script's
per-instance reports, slack in ps of the paths that end in each slice. Then
come the interface paths, the compensation pairs, the worst slice port and
the worst setup and hold path of each clock group. The lines are copied from the reports, which
stay in ``build/checks/flat``.

func, SS corner
---------------

::

    instance   receive_clock setup_receive setup_tx_clk hold_receive  hold_tx_clk
    u_slice_0  a_rx_clk_00          40.6         44.0         43.4         35.1
    u_slice_1  a_rx_clk_01          40.6         44.0         43.4         35.1
    u_slice_2  b_rx_clk_00          40.6         44.0         43.4         35.0
    u_slice_3  b_rx_clk_01          40.6         44.0         43.4         35.1
    u_slice_4  a_rx_clk_10          40.6         44.0         43.4         35.1
    u_slice_5  a_rx_clk_11          40.6         44.0         43.4         35.0
    u_slice_6  b_rx_clk_10          40.6         44.0         43.4         35.1
    u_slice_7  b_rx_clk_11          40.6         44.0         43.4         35.1
    interface rx_data setup slow 369.3 ps, a_rx_data_00[4] to u_slice_0/u_rx_align.line_word[4]$_DFF_P_/D
    interface tx_data setup slow 348.3 ps, u_slice_7/u_tx_encode.tx_data[39]$_SDFF_PN0_/QN to a_tx_data_11[39]
    interface cfg_in setup slow 120.3 ps, cfg_in_valid to u_cfg_decoder.req_wdata[27]$_DFFE_PP_/D
    interface cfg_out setup slow 233.3 ps, u_cfg_decoder.cfg_out_data[9]$_DFFE_PP_/QN to cfg_out_data[9]
    interface rx_data hold slow 86.6 ps, a_rx_data_00[37] to u_slice_0/u_rx_align.line_word[37]$_DFF_P_/D
    interface tx_data hold slow 132.8 ps, u_slice_3/u_tx_encode.tx_data[1]$_SDFF_PN0_/QN to a_tx_data_01[1]
    interface cfg_in hold slow 68.3 ps, cfg_in_valid to u_cfg_decoder.in_taken$_SDFF_PN0_/D
    interface cfg_out hold slow 123.0 ps, u_cfg_decoder.cfg_out_data[15]$_DFFE_PP_/QN to cfg_out_data[15]
    pair 0 setup: requests 472.8 ps (u_slice_0), 476.2 ps (u_slice_1); decisions 565.3 ps (u_slice_0), 566.4 ps (u_slice_1)
    pair 0 hold: requests 89.1 ps (u_slice_0), 91.4 ps (u_slice_1); decisions 125.8 ps (u_slice_0), 131.9 ps (u_slice_1)
    pair 1 setup: requests 481.7 ps (u_slice_2), 473.3 ps (u_slice_3); decisions 567.0 ps (u_slice_2), 552.7 ps (u_slice_3)
    pair 1 hold: requests 118.2 ps (u_slice_2), 112.3 ps (u_slice_3); decisions 145.3 ps (u_slice_2), 161.9 ps (u_slice_3)
    pair 2 setup: requests 453.7 ps (u_slice_4), 451.6 ps (u_slice_5); decisions 586.6 ps (u_slice_4), 574.0 ps (u_slice_5)
    pair 2 hold: requests 101.8 ps (u_slice_4), 111.2 ps (u_slice_5); decisions 108.7 ps (u_slice_4), 122.8 ps (u_slice_5)
    pair 3 setup: requests 440.1 ps (u_slice_6), 445.8 ps (u_slice_7); decisions 601.5 ps (u_slice_6), 606.2 ps (u_slice_7)
    pair 3 hold: requests 94.0 ps (u_slice_6), 93.5 ps (u_slice_7); decisions 122.8 ps (u_slice_6), 120.3 ps (u_slice_7)
    slice ports: 28 rows, worst setup 91.2 ps at tx_rst_n of u_slice_3, worst hold 69.3 ps at reg_req_addr[5:0] of u_slice_1
    FIGURE flat_setup_slack_ns_func_slow 0.041
    FIGURE flat_hold_slack_ns_func_slow 0.035

    worst path of each clock group, slack in ps:
    setup b_rx_clk_00     40.6  u_slice_2/u_rx_align.align_word[3]$_SDFF_PN0_ to u_slice_2/u_rx_check.check_crc[7]$_DFFE_PP_
    setup b_rx_clk_01     40.6  u_slice_3/u_rx_align.align_word[3]$_SDFF_PN0_ to u_slice_3/u_rx_check.check_crc[7]$_DFFE_PP_
    setup a_rx_clk_10     40.6  u_slice_4/u_rx_align.align_word[3]$_SDFF_PN0_ to u_slice_4/u_rx_check.check_crc[7]$_DFFE_PP_
    setup a_rx_clk_11     40.6  u_slice_5/u_rx_align.align_word[3]$_SDFF_PN0_ to u_slice_5/u_rx_check.check_crc[7]$_DFFE_PP_
    setup b_rx_clk_11     40.6  u_slice_7/u_rx_align.align_word[3]$_SDFF_PN0_ to u_slice_7/u_rx_check.check_crc[7]$_DFFE_PP_
    setup a_rx_clk_00     40.6  u_slice_0/u_rx_align.align_word[3]$_SDFF_PN0_ to u_slice_0/u_rx_check.check_crc[7]$_DFFE_PP_
    setup a_rx_clk_01     40.6  u_slice_1/u_rx_align.align_word[3]$_SDFF_PN0_ to u_slice_1/u_rx_check.check_crc[7]$_DFFE_PP_
    setup b_rx_clk_10     40.6  u_slice_6/u_rx_align.align_word[3]$_SDFF_PN0_ to u_slice_6/u_rx_check.check_crc[7]$_DFFE_PP_
    setup tx_clk          44.0  u_slice_0/u_comp_client.head[0]$_SDFF_PP0_ to u_slice_0/u_tx_realign.delete_wide[0]$_SDFF_PN0_
    setup path delay     218.3  u_slice_0/u_eb_ctrl.mark_kind[1]$_DFFE_PP_ to u_slice_0/u_comp_client.entry_word[2][0]$_SDFFCE_PN0P_
    hold  tx_clk          35.0  u_slice_5/u_slice_regs.loss_limit[0]$_SDFFE_PN0P_ to u_slice_5/u_slice_regs.u_count_codewords.value[21]$_SDFF_PP0_
    hold  a_rx_clk_00     43.4  u_slice_0/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_0/u_rx_decode.locate_value[6]$_DFF_P_
    hold  a_rx_clk_01     43.4  u_slice_1/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_1/u_rx_decode.locate_value[6]$_DFF_P_
    hold  a_rx_clk_10     43.4  u_slice_4/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_4/u_rx_decode.locate_value[6]$_DFF_P_
    hold  a_rx_clk_11     43.4  u_slice_5/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_5/u_rx_decode.locate_value[6]$_DFF_P_
    hold  b_rx_clk_11     43.4  u_slice_7/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_7/u_rx_decode.locate_value[6]$_DFF_P_
    hold  b_rx_clk_00     43.4  u_slice_2/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_2/u_rx_decode.locate_value[6]$_DFF_P_
    hold  b_rx_clk_01     43.4  u_slice_3/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_3/u_rx_decode.locate_value[6]$_DFF_P_
    hold  b_rx_clk_10     43.4  u_slice_6/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_6/u_rx_decode.locate_value[6]$_DFF_P_

func, FF corner
---------------

::

    instance   receive_clock setup_receive setup_tx_clk hold_receive  hold_tx_clk
    u_slice_0  a_rx_clk_00         408.0        370.9          7.2          7.9
    u_slice_1  a_rx_clk_01         408.0        370.9          7.2          7.9
    u_slice_2  b_rx_clk_00         408.0        370.9          7.2          7.9
    u_slice_3  b_rx_clk_01         408.0        370.9          7.2          7.9
    u_slice_4  a_rx_clk_10         408.0        370.9          7.2          7.9
    u_slice_5  a_rx_clk_11         408.0        370.9          7.2          7.9
    u_slice_6  b_rx_clk_10         408.0        370.9          7.2          7.9
    u_slice_7  b_rx_clk_11         408.0        370.9          7.2          7.9
    interface rx_data setup fast 501.7 ps, a_rx_data_00[4] to u_slice_0/u_rx_align.line_word[4]$_DFF_P_/D
    interface tx_data setup fast 460.0 ps, u_slice_7/u_tx_encode.tx_data[39]$_SDFF_PN0_/QN to a_tx_data_11[39]
    interface cfg_in setup fast 297.6 ps, cfg_in_valid to u_cfg_decoder.cfg_in_ready$_SDFF_PN0_/D
    interface cfg_out setup fast 362.8 ps, u_cfg_decoder.cfg_out_data[9]$_DFFE_PP_/QN to cfg_out_data[9]
    interface rx_data hold fast 24.6 ps, a_rx_data_00[37] to u_slice_0/u_rx_align.line_word[37]$_DFF_P_/D
    interface tx_data hold fast 58.0 ps, u_slice_3/u_tx_encode.tx_data[1]$_SDFF_PN0_/QN to a_tx_data_01[1]
    interface cfg_in hold fast 26.7 ps, cfg_out_ready to u_cfg_decoder.cfg_out_valid$_SDFF_PN0_/D
    interface cfg_out hold fast 57.6 ps, u_cfg_decoder.cfg_out_data[15]$_DFFE_PP_/QN to cfg_out_data[15]
    pair 0 setup: requests 739.5 ps (u_slice_0), 740.9 ps (u_slice_1); decisions 773.9 ps (u_slice_0), 773.7 ps (u_slice_1)
    pair 0 hold: requests 40.0 ps (u_slice_0), 42.3 ps (u_slice_1); decisions 44.4 ps (u_slice_0), 57.6 ps (u_slice_1)
    pair 1 setup: requests 748.5 ps (u_slice_2), 740.6 ps (u_slice_3); decisions 770.1 ps (u_slice_2), 763.2 ps (u_slice_3)
    pair 1 hold: requests 38.5 ps (u_slice_2), 32.1 ps (u_slice_3); decisions 68.7 ps (u_slice_2), 81.0 ps (u_slice_3)
    pair 2 setup: requests 721.8 ps (u_slice_4), 721.0 ps (u_slice_5); decisions 793.5 ps (u_slice_4), 788.3 ps (u_slice_5)
    pair 2 hold: requests 44.3 ps (u_slice_4), 45.6 ps (u_slice_5); decisions 37.2 ps (u_slice_4), 54.5 ps (u_slice_5)
    pair 3 setup: requests 716.4 ps (u_slice_6), 718.2 ps (u_slice_7); decisions 798.2 ps (u_slice_6), 799.4 ps (u_slice_7)
    pair 3 hold: requests 35.8 ps (u_slice_6), 34.8 ps (u_slice_7); decisions 48.0 ps (u_slice_6), 45.9 ps (u_slice_7)
    slice ports: 28 rows, worst setup 460.0 ps at tx_data[39:0] of u_slice_7, worst hold 18.4 ps at reg_req_wdata[31:0] of u_slice_1
    FIGURE flat_setup_slack_ns_func_fast 0.298
    FIGURE flat_hold_slack_ns_func_fast 0.007

    worst path of each clock group, slack in ps:
    setup tx_clk         297.6  cfg_in_valid (input port clocked by tx_clk) to u_cfg_decoder.cfg_in_ready$_SDFF_PN0_
    setup a_rx_clk_00    408.0  u_slice_0/u_rx_check.check_valid$_SDFF_PN0_ to u_slice_0/u_rx_decode.locate_symbol[7]$_DFF_P_
    setup a_rx_clk_01    408.0  u_slice_1/u_rx_check.check_valid$_SDFF_PN0_ to u_slice_1/u_rx_decode.locate_symbol[7]$_DFF_P_
    setup b_rx_clk_00    408.0  u_slice_2/u_rx_check.check_valid$_SDFF_PN0_ to u_slice_2/u_rx_decode.locate_symbol[7]$_DFF_P_
    setup b_rx_clk_01    408.0  u_slice_3/u_rx_check.check_valid$_SDFF_PN0_ to u_slice_3/u_rx_decode.locate_symbol[7]$_DFF_P_
    setup a_rx_clk_10    408.0  u_slice_4/u_rx_check.check_valid$_SDFF_PN0_ to u_slice_4/u_rx_decode.locate_symbol[7]$_DFF_P_
    setup a_rx_clk_11    408.0  u_slice_5/u_rx_check.check_valid$_SDFF_PN0_ to u_slice_5/u_rx_decode.locate_symbol[7]$_DFF_P_
    setup b_rx_clk_10    408.0  u_slice_6/u_rx_check.check_valid$_SDFF_PN0_ to u_slice_6/u_rx_decode.locate_symbol[7]$_DFF_P_
    setup b_rx_clk_11    408.0  u_slice_7/u_rx_check.check_valid$_SDFF_PN0_ to u_slice_7/u_rx_decode.locate_symbol[7]$_DFF_P_
    setup path delay     602.7  u_slice_0/u_eb_ctrl.mark_kind[11]$_DFFE_PP_ to u_slice_0/u_comp_client.entry_word[1][1]$_SDFFCE_PN0P_
    hold  b_rx_clk_01      7.2  u_slice_3/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_3/u_rx_decode.locate_value[6]$_DFF_P_
    hold  b_rx_clk_00      7.2  u_slice_2/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_2/u_rx_decode.locate_value[6]$_DFF_P_
    hold  a_rx_clk_10      7.2  u_slice_4/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_4/u_rx_decode.locate_value[6]$_DFF_P_
    hold  b_rx_clk_10      7.2  u_slice_6/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_6/u_rx_decode.locate_value[6]$_DFF_P_
    hold  a_rx_clk_00      7.2  u_slice_0/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_0/u_rx_decode.locate_value[6]$_DFF_P_
    hold  b_rx_clk_11      7.2  u_slice_7/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_7/u_rx_decode.locate_value[6]$_DFF_P_
    hold  a_rx_clk_01      7.2  u_slice_1/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_1/u_rx_decode.locate_value[6]$_DFF_P_
    hold  a_rx_clk_11      7.2  u_slice_5/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_5/u_rx_decode.locate_value[6]$_DFF_P_
    hold  tx_clk           7.9  u_slice_1/u_corr_log.entries[631]$_DFF_P_ to u_slice_1/u_corr_log.entries[941]$_DFF_P_

shift, SS corner
----------------

::

    instance   receive_clock setup_receive setup_tx_clk hold_receive  hold_tx_clk
    u_slice_0  a_rx_clk_00        9040.6        218.3         43.4         35.1
    u_slice_1  a_rx_clk_01        9040.6        218.3         43.4         35.1
    u_slice_2  b_rx_clk_00         186.6       9044.0         43.4         35.0
    u_slice_3  b_rx_clk_01         186.3       9044.0         43.4         35.1
    u_slice_4  a_rx_clk_10         165.4       9044.0         43.4         35.1
    u_slice_5  a_rx_clk_11         160.6       9044.0         43.4         35.0
    u_slice_6  b_rx_clk_10         160.0       9044.0         43.4         35.1
    u_slice_7  b_rx_clk_11         153.8       9044.0         43.4         35.1
    interface rx_data setup slow 9368.5 ps, a_rx_data_00[4] to u_slice_0/u_rx_align.line_word[4]$_DFF_P_/D
    interface tx_data setup slow 9348.2 ps, u_slice_7/u_tx_encode.tx_data[39]$_SDFF_PN0_/QN to a_tx_data_11[39]
    interface cfg_in setup slow 9120.3 ps, cfg_in_valid to u_cfg_decoder.req_wdata[27]$_DFFE_PP_/D
    interface cfg_out setup slow 9233.2 ps, u_cfg_decoder.cfg_out_data[9]$_DFFE_PP_/QN to cfg_out_data[9]
    interface rx_data hold slow 87.0 ps, a_rx_data_00[37] to u_slice_0/u_rx_align.line_word[37]$_DFF_P_/D
    interface tx_data hold slow 132.7 ps, u_slice_3/u_tx_encode.tx_data[1]$_SDFF_PN0_/QN to a_tx_data_01[1]
    interface cfg_in hold slow 68.4 ps, cfg_in_valid to u_cfg_decoder.in_taken$_SDFF_PN0_/D
    interface cfg_out hold slow 122.9 ps, u_cfg_decoder.cfg_out_data[15]$_DFFE_PP_/QN to cfg_out_data[15]
    pair 0 setup: requests 9472.8 ps (u_slice_0), 9476.2 ps (u_slice_1); decisions 9565.3 ps (u_slice_0), 9566.4 ps (u_slice_1)
    pair 0 hold: requests 89.1 ps (u_slice_0), 91.4 ps (u_slice_1); decisions 125.8 ps (u_slice_0), 131.9 ps (u_slice_1)
    pair 1 setup: requests 9481.7 ps (u_slice_2), 9473.3 ps (u_slice_3); decisions 9567.0 ps (u_slice_2), 9552.7 ps (u_slice_3)
    pair 1 hold: requests 118.2 ps (u_slice_2), 112.3 ps (u_slice_3); decisions 145.3 ps (u_slice_2), 161.9 ps (u_slice_3)
    pair 2 setup: requests 9453.7 ps (u_slice_4), 9451.6 ps (u_slice_5); decisions 9586.6 ps (u_slice_4), 9574.0 ps (u_slice_5)
    pair 2 hold: requests 101.8 ps (u_slice_4), 111.2 ps (u_slice_5); decisions 108.7 ps (u_slice_4), 122.8 ps (u_slice_5)
    pair 3 setup: requests 9440.1 ps (u_slice_6), 9445.8 ps (u_slice_7); decisions 9601.5 ps (u_slice_6), 9606.2 ps (u_slice_7)
    pair 3 hold: requests 94.0 ps (u_slice_6), 93.5 ps (u_slice_7); decisions 122.8 ps (u_slice_6), 120.3 ps (u_slice_7)
    slice ports: 28 rows, worst setup 153.8 ps at rx_rst_n of u_slice_7, worst hold 69.3 ps at reg_req_addr[5:0] of u_slice_1
    FIGURE flat_setup_slack_ns_shift_slow 0.154
    FIGURE flat_hold_slack_ns_shift_slow 0.035

    worst path of each clock group, slack in ps:
    setup path delay     153.8  rst_n (input port clocked by tx_clk) to u_slice_7/u_rx_align.miss_count[0]$_SDFFE_PN0P_
    setup a_rx_clk_00   9040.6  u_slice_0/u_rx_align.align_word[3]$_SDFF_PN0_ to u_slice_0/u_rx_check.check_crc[7]$_DFFE_PP_
    setup a_rx_clk_01   9040.6  u_slice_1/u_rx_align.align_word[3]$_SDFF_PN0_ to u_slice_1/u_rx_check.check_crc[7]$_DFFE_PP_
    setup b_rx_clk_00   9040.6  u_slice_2/u_rx_align.align_word[3]$_SDFF_PN0_ to u_slice_2/u_rx_check.check_crc[7]$_DFFE_PP_
    setup b_rx_clk_01   9040.6  u_slice_3/u_rx_align.align_word[3]$_SDFF_PN0_ to u_slice_3/u_rx_check.check_crc[7]$_DFFE_PP_
    setup a_rx_clk_10   9040.6  u_slice_4/u_rx_align.align_word[3]$_SDFF_PN0_ to u_slice_4/u_rx_check.check_crc[7]$_DFFE_PP_
    setup a_rx_clk_11   9040.6  u_slice_5/u_rx_align.align_word[3]$_SDFF_PN0_ to u_slice_5/u_rx_check.check_crc[7]$_DFFE_PP_
    setup b_rx_clk_10   9040.6  u_slice_6/u_rx_align.align_word[3]$_SDFF_PN0_ to u_slice_6/u_rx_check.check_crc[7]$_DFFE_PP_
    setup b_rx_clk_11   9040.6  u_slice_7/u_rx_align.align_word[3]$_SDFF_PN0_ to u_slice_7/u_rx_check.check_crc[7]$_DFFE_PP_
    setup tx_clk        9044.0  u_slice_0/u_comp_client.head[0]$_SDFF_PP0_ to u_slice_0/u_tx_realign.delete_wide[0]$_SDFF_PN0_
    hold  tx_clk          35.0  u_slice_5/u_slice_regs.loss_limit[0]$_SDFFE_PN0P_ to u_slice_5/u_slice_regs.u_count_codewords.value[21]$_SDFF_PP0_
    hold  a_rx_clk_00     43.4  u_slice_0/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_0/u_rx_decode.locate_value[6]$_DFF_P_
    hold  a_rx_clk_01     43.4  u_slice_1/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_1/u_rx_decode.locate_value[6]$_DFF_P_
    hold  a_rx_clk_10     43.4  u_slice_4/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_4/u_rx_decode.locate_value[6]$_DFF_P_
    hold  a_rx_clk_11     43.4  u_slice_5/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_5/u_rx_decode.locate_value[6]$_DFF_P_
    hold  b_rx_clk_11     43.4  u_slice_7/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_7/u_rx_decode.locate_value[6]$_DFF_P_
    hold  b_rx_clk_00     43.4  u_slice_2/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_2/u_rx_decode.locate_value[6]$_DFF_P_
    hold  b_rx_clk_01     43.4  u_slice_3/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_3/u_rx_decode.locate_value[6]$_DFF_P_
    hold  b_rx_clk_10     43.4  u_slice_6/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_6/u_rx_decode.locate_value[6]$_DFF_P_

shift, FF corner
----------------

::

    instance   receive_clock setup_receive setup_tx_clk hold_receive  hold_tx_clk
    u_slice_0  a_rx_clk_00         560.8       9370.9          7.2          7.9
    u_slice_1  a_rx_clk_01         540.2       9370.9          7.2          7.9
    u_slice_2  b_rx_clk_00         519.7       9370.9          7.2          7.9
    u_slice_3  b_rx_clk_01         520.1       9370.9          7.2          7.9
    u_slice_4  a_rx_clk_10         499.1       9370.9          7.2          7.9
    u_slice_5  a_rx_clk_11         493.9       9370.9          7.2          7.9
    u_slice_6  b_rx_clk_10         488.2       9370.9          7.2          7.9
    u_slice_7  b_rx_clk_11         482.5       9370.9          7.2          7.9
    interface rx_data setup fast 9500.9 ps, a_rx_data_00[4] to u_slice_0/u_rx_align.line_word[4]$_DFF_P_/D
    interface tx_data setup fast 9463.6 ps, u_slice_7/u_tx_encode.tx_data[39]$_SDFF_PN0_/QN to a_tx_data_11[39]
    interface cfg_in setup fast 9294.0 ps, cfg_in_valid to u_cfg_decoder.cfg_in_ready$_SDFF_PN0_/D
    interface cfg_out setup fast 9366.5 ps, u_cfg_decoder.cfg_out_data[9]$_DFFE_PP_/QN to cfg_out_data[9]
    interface rx_data hold fast 25.3 ps, a_rx_data_00[37] to u_slice_0/u_rx_align.line_word[37]$_DFF_P_/D
    interface tx_data hold fast 53.2 ps, u_slice_3/u_tx_encode.tx_data[1]$_SDFF_PN0_/QN to a_tx_data_01[1]
    interface cfg_in hold fast 31.6 ps, cfg_out_ready to u_cfg_decoder.cfg_out_valid$_SDFF_PN0_/D
    interface cfg_out hold fast 52.8 ps, u_cfg_decoder.cfg_out_data[15]$_DFFE_PP_/QN to cfg_out_data[15]
    pair 0 setup: requests 9739.5 ps (u_slice_0), 9740.9 ps (u_slice_1); decisions 9773.9 ps (u_slice_0), 9773.7 ps (u_slice_1)
    pair 0 hold: requests 40.0 ps (u_slice_0), 42.3 ps (u_slice_1); decisions 44.4 ps (u_slice_0), 57.6 ps (u_slice_1)
    pair 1 setup: requests 9748.5 ps (u_slice_2), 9740.6 ps (u_slice_3); decisions 9770.1 ps (u_slice_2), 9763.2 ps (u_slice_3)
    pair 1 hold: requests 38.5 ps (u_slice_2), 32.1 ps (u_slice_3); decisions 68.7 ps (u_slice_2), 81.0 ps (u_slice_3)
    pair 2 setup: requests 9721.8 ps (u_slice_4), 9721.0 ps (u_slice_5); decisions 9793.5 ps (u_slice_4), 9788.3 ps (u_slice_5)
    pair 2 hold: requests 44.3 ps (u_slice_4), 45.6 ps (u_slice_5); decisions 37.2 ps (u_slice_4), 54.5 ps (u_slice_5)
    pair 3 setup: requests 9716.4 ps (u_slice_6), 9718.2 ps (u_slice_7); decisions 9798.2 ps (u_slice_6), 9799.4 ps (u_slice_7)
    pair 3 hold: requests 35.8 ps (u_slice_6), 34.8 ps (u_slice_7); decisions 48.0 ps (u_slice_6), 45.9 ps (u_slice_7)
    slice ports: 28 rows, worst setup 482.5 ps at rx_rst_n of u_slice_7, worst hold 18.4 ps at reg_req_wdata[31:0] of u_slice_1
    FIGURE flat_setup_slack_ns_shift_fast 0.483
    FIGURE flat_hold_slack_ns_shift_fast 0.007

    worst path of each clock group, slack in ps:
    setup path delay     482.5  rst_n (input port clocked by tx_clk) to u_slice_7/u_rx_align.miss_count[1]$_SDFFE_PN0P_
    setup tx_clk        9294.0  cfg_in_valid (input port clocked by tx_clk) to u_cfg_decoder.cfg_in_ready$_SDFF_PN0_
    setup a_rx_clk_00   9408.0  u_slice_0/u_rx_check.check_valid$_SDFF_PN0_ to u_slice_0/u_rx_decode.locate_symbol[7]$_DFF_P_
    setup a_rx_clk_01   9408.0  u_slice_1/u_rx_check.check_valid$_SDFF_PN0_ to u_slice_1/u_rx_decode.locate_symbol[7]$_DFF_P_
    setup b_rx_clk_00   9408.0  u_slice_2/u_rx_check.check_valid$_SDFF_PN0_ to u_slice_2/u_rx_decode.locate_symbol[7]$_DFF_P_
    setup b_rx_clk_01   9408.0  u_slice_3/u_rx_check.check_valid$_SDFF_PN0_ to u_slice_3/u_rx_decode.locate_symbol[7]$_DFF_P_
    setup a_rx_clk_10   9408.0  u_slice_4/u_rx_check.check_valid$_SDFF_PN0_ to u_slice_4/u_rx_decode.locate_symbol[7]$_DFF_P_
    setup a_rx_clk_11   9408.0  u_slice_5/u_rx_check.check_valid$_SDFF_PN0_ to u_slice_5/u_rx_decode.locate_symbol[7]$_DFF_P_
    setup b_rx_clk_10   9408.0  u_slice_6/u_rx_check.check_valid$_SDFF_PN0_ to u_slice_6/u_rx_decode.locate_symbol[7]$_DFF_P_
    setup b_rx_clk_11   9408.0  u_slice_7/u_rx_check.check_valid$_SDFF_PN0_ to u_slice_7/u_rx_decode.locate_symbol[7]$_DFF_P_
    hold  b_rx_clk_01      7.2  u_slice_3/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_3/u_rx_decode.locate_value[6]$_DFF_P_
    hold  b_rx_clk_00      7.2  u_slice_2/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_2/u_rx_decode.locate_value[6]$_DFF_P_
    hold  a_rx_clk_10      7.2  u_slice_4/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_4/u_rx_decode.locate_value[6]$_DFF_P_
    hold  b_rx_clk_10      7.2  u_slice_6/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_6/u_rx_decode.locate_value[6]$_DFF_P_
    hold  a_rx_clk_00      7.2  u_slice_0/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_0/u_rx_decode.locate_value[6]$_DFF_P_
    hold  b_rx_clk_11      7.2  u_slice_7/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_7/u_rx_decode.locate_value[6]$_DFF_P_
    hold  a_rx_clk_01      7.2  u_slice_1/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_1/u_rx_decode.locate_value[6]$_DFF_P_
    hold  a_rx_clk_11      7.2  u_slice_5/u_rx_decode.locate_value[5]$_DFF_P_ to u_slice_5/u_rx_decode.locate_value[6]$_DFF_P_
    hold  tx_clk           7.9  u_slice_1/u_corr_log.entries[631]$_DFF_P_ to u_slice_1/u_corr_log.entries[941]$_DFF_P_
