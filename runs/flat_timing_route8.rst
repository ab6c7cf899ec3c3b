Flat timing of route-7 and route-8
==================================

``make check-flat`` on the route-8 top with the route-7 slice in all eight
places (flow of commit 6121022), both netlists, the extracted parasitics of
each level, 5% OCV, one corner a session, run at 01:24 UTC on 2026-12-23. The
tables are the script's per-instance reports, slack in ps of the paths that
end in each slice. Then come the worst path of each clock group and the
compensation pairs. The whole reports stay in ``build/checks/flat``.

func, SS corner
---------------

::

    instance   receive_clock setup_receive setup_tx_clk hold_receive  hold_tx_clk
    u_slice_0  a_rx_clk_00          24.2         18.2         36.6         35.6
    u_slice_1  a_rx_clk_01          24.2         18.2         36.6         35.6
    u_slice_2  b_rx_clk_00          24.2         18.2         36.6         35.6
    u_slice_3  b_rx_clk_01          24.2         18.2         36.6         35.6
    u_slice_4  a_rx_clk_10          24.2         18.2         36.6         35.6
    u_slice_5  a_rx_clk_11          24.2         18.2         36.6         35.6
    u_slice_6  b_rx_clk_10          24.2         18.2         36.6         35.6
    u_slice_7  b_rx_clk_11          24.2         18.2         36.6         35.6
    interface rx_data setup slow 405.6 ps, a_rx_data_00[8] to u_slice_0/u_rx_align.line_word[8]$_DFF_P_/D
    interface tx_data setup slow 327.1 ps, u_slice_7/u_tx_encode.tx_data[0]$_SDFF_PN0_/QN to a_tx_data_11[0]
    interface cfg_in setup slow 113.1 ps, cfg_in_valid to u_cfg_decoder.req_wdata[20]$_DFFE_PP_/D
    interface cfg_out setup slow 185.2 ps, u_cfg_decoder.cfg_out_data[30]$_DFFE_PP_/QN to cfg_out_data[30]
    interface rx_data hold slow 59.7 ps, a_rx_data_00[22] to u_slice_0/u_rx_align.line_word[22]$_DFF_P_/D
    interface tx_data hold slow 138.2 ps, u_slice_3/u_tx_encode.tx_data[11]$_SDFF_PN0_/QN to a_tx_data_01[11]
    interface cfg_in hold slow 70.6 ps, cfg_in_valid to u_cfg_decoder.in_taken$_SDFF_PN0_/D
    interface cfg_out hold slow 168.0 ps, u_cfg_decoder.cfg_in_ready$_SDFF_PN0_/QN to cfg_in_ready
    pair 0 setup: requests 546.0 ps (u_slice_0), 541.4 ps (u_slice_1); decisions 546.7 ps (u_slice_0), 557.1 ps (u_slice_1)
    pair 0 hold: requests 93.9 ps (u_slice_0), 79.3 ps (u_slice_1); decisions 169.7 ps (u_slice_0), 186.4 ps (u_slice_1)
    pair 1 setup: requests 532.1 ps (u_slice_2), 511.7 ps (u_slice_3); decisions 571.9 ps (u_slice_2), 571.1 ps (u_slice_3)
    pair 1 hold: requests 80.8 ps (u_slice_2), 81.8 ps (u_slice_3); decisions 153.5 ps (u_slice_2), 160.8 ps (u_slice_3)
    pair 2 setup: requests 489.7 ps (u_slice_4), 491.6 ps (u_slice_5); decisions 576.6 ps (u_slice_4), 560.5 ps (u_slice_5)
    pair 2 hold: requests 86.2 ps (u_slice_4), 92.9 ps (u_slice_5); decisions 140.9 ps (u_slice_4), 138.7 ps (u_slice_5)
    pair 3 setup: requests 516.1 ps (u_slice_6), 507.5 ps (u_slice_7); decisions 584.4 ps (u_slice_6), 594.7 ps (u_slice_7)
    pair 3 hold: requests 65.6 ps (u_slice_6), 66.3 ps (u_slice_7); decisions 138.5 ps (u_slice_6), 139.9 ps (u_slice_7)
    slice ports: 28 rows, worst setup 144.3 ps at tx_rst_n of u_slice_0, worst hold 58.4 ps at rx_data[39:0] of u_slice_2
    FIGURE flat_setup_slack_ns_func_slow 0.018
    FIGURE flat_hold_slack_ns_func_slow 0.036

    worst hold path:
    Startpoint: u_slice_0/u_corr_log.entries[673]$_DFF_P_
    Endpoint: u_slice_0/u_corr_log.entries[549]$_DFF_P_
    35.60   slack (MET)
    worst setup path:
    Startpoint: u_slice_2/u_slice_regs.access_addr[0]$_DFF_P_
    Endpoint: u_slice_2/u_corr_log.g_entry[23].u_gate.u_icg
    18.19   slack (MET)

func, FF corner
---------------

::

    instance   receive_clock setup_receive setup_tx_clk hold_receive  hold_tx_clk
    u_slice_0  a_rx_clk_00         405.9        362.3          8.1          5.7
    u_slice_1  a_rx_clk_01         405.9        362.3          8.1          5.7
    u_slice_2  b_rx_clk_00         405.9        362.3          7.7          5.7
    u_slice_3  b_rx_clk_01         405.9        362.3          7.8          5.7
    u_slice_4  a_rx_clk_10         405.9        362.3          8.1          5.7
    u_slice_5  a_rx_clk_11         405.9        362.3          8.1          5.7
    u_slice_6  b_rx_clk_10         405.9        362.3          7.7          5.7
    u_slice_7  b_rx_clk_11         405.9        362.3          7.7          5.7
    interface rx_data setup fast 521.0 ps, a_rx_data_00[8] to u_slice_0/u_rx_align.line_word[8]$_DFF_P_/D
    interface tx_data setup fast 454.5 ps, u_slice_7/u_tx_encode.tx_data[0]$_SDFF_PN0_/QN to a_tx_data_11[0]
    interface cfg_in setup fast 306.1 ps, cfg_in_valid to u_cfg_decoder.req_wdata[19]$_DFFE_PP_/D
    interface cfg_out setup fast 311.9 ps, u_cfg_decoder.cfg_out_data[30]$_DFFE_PP_/QN to cfg_out_data[30]
    interface rx_data hold fast 8.5 ps, a_rx_data_00[24] to u_slice_0/u_rx_align.line_word[24]$_DFF_P_/D
    interface tx_data hold fast 61.3 ps, u_slice_3/u_tx_encode.tx_data[11]$_SDFF_PN0_/QN to a_tx_data_01[11]
    interface cfg_in hold fast 0.1 ps, cfg_in_data[19] to u_cfg_decoder.req_wdata[19]$_DFFE_PP_/D
    interface cfg_out hold fast 99.9 ps, u_cfg_decoder.cfg_out_data[17]$_DFFE_PP_/QN to cfg_out_data[17]
    pair 0 setup: requests 775.1 ps (u_slice_0), 772.6 ps (u_slice_1); decisions 751.1 ps (u_slice_0), 753.5 ps (u_slice_1)
    pair 0 hold: requests 10.1 ps (u_slice_0), 7.9 ps (u_slice_1); decisions 88.3 ps (u_slice_0), 96.5 ps (u_slice_1)
    pair 1 setup: requests 764.7 ps (u_slice_2), 755.2 ps (u_slice_3); decisions 771.4 ps (u_slice_2), 772.2 ps (u_slice_3)
    pair 1 hold: requests 20.3 ps (u_slice_2), 19.4 ps (u_slice_3); decisions 73.8 ps (u_slice_2), 79.1 ps (u_slice_3)
    pair 2 setup: requests 735.5 ps (u_slice_4), 735.7 ps (u_slice_5); decisions 787.9 ps (u_slice_4), 779.3 ps (u_slice_5)
    pair 2 hold: requests 32.6 ps (u_slice_4), 37.8 ps (u_slice_5); decisions 58.2 ps (u_slice_4), 56.3 ps (u_slice_5)
    pair 3 setup: requests 754.9 ps (u_slice_6), 752.0 ps (u_slice_7); decisions 777.7 ps (u_slice_6), 783.8 ps (u_slice_7)
    pair 3 hold: requests 12.0 ps (u_slice_6), 12.4 ps (u_slice_7); decisions 65.9 ps (u_slice_6), 67.4 ps (u_slice_7)
    slice ports: 28 rows, worst setup 454.5 ps at tx_data[39:0] of u_slice_7, worst hold 7.7 ps at rx_data[39:0] of u_slice_7
    FIGURE flat_setup_slack_ns_func_fast 0.306
    FIGURE flat_hold_slack_ns_func_fast -0.002

    worst hold path:
    Startpoint: scan_in[11] (input port clocked by tx_clk)
    Endpoint: u_comp_arb_3.window[1]$_SDFF_PN0_
    -2.15   slack (VIOLATED)
    worst setup path:
    Startpoint: cfg_in_valid (input port clocked by tx_clk)
    Endpoint: u_cfg_decoder.req_wdata[19]$_DFFE_PP_
    306.10   slack (MET)

shift, SS corner
----------------

::

    instance   receive_clock setup_receive setup_tx_clk hold_receive  hold_tx_clk
    u_slice_0  a_rx_clk_00         162.4       9018.2         36.6         35.6
    u_slice_1  a_rx_clk_01         147.6       9018.2         36.6         35.6
    u_slice_2  b_rx_clk_00         158.7       9018.2         36.6         35.6
    u_slice_3  b_rx_clk_01         173.0       9018.2         36.6         35.6
    u_slice_4  a_rx_clk_10         116.2       9018.2         36.6         35.6
    u_slice_5  a_rx_clk_11         111.1       9018.2         36.6         35.6
    u_slice_6  b_rx_clk_10         107.4       9018.2         36.6         35.6
    u_slice_7  b_rx_clk_11         102.9       9018.2         36.6         35.6
    interface rx_data setup slow 9405.4 ps, a_rx_data_00[8] to u_slice_0/u_rx_align.line_word[8]$_DFF_P_/D
    interface tx_data setup slow 9326.2 ps, u_slice_7/u_tx_encode.tx_data[0]$_SDFF_PN0_/QN to a_tx_data_11[0]
    interface cfg_in setup slow 9114.0 ps, cfg_in_valid to u_cfg_decoder.req_wdata[20]$_DFFE_PP_/D
    interface cfg_out setup slow 9184.3 ps, u_cfg_decoder.cfg_out_data[30]$_DFFE_PP_/QN to cfg_out_data[30]
    interface rx_data hold slow 59.9 ps, a_rx_data_00[22] to u_slice_0/u_rx_align.line_word[22]$_DFF_P_/D
    interface tx_data hold slow 138.6 ps, u_slice_3/u_tx_encode.tx_data[11]$_SDFF_PN0_/QN to a_tx_data_01[11]
    interface cfg_in hold slow 70.2 ps, cfg_in_valid to u_cfg_decoder.in_taken$_SDFF_PN0_/D
    interface cfg_out hold slow 168.4 ps, u_cfg_decoder.cfg_in_ready$_SDFF_PN0_/QN to cfg_in_ready
    pair 0 setup: requests 9546.0 ps (u_slice_0), 9541.4 ps (u_slice_1); decisions 9546.7 ps (u_slice_0), 9557.1 ps (u_slice_1)
    pair 0 hold: requests 93.9 ps (u_slice_0), 79.3 ps (u_slice_1); decisions 169.7 ps (u_slice_0), 186.4 ps (u_slice_1)
    pair 1 setup: requests 9532.1 ps (u_slice_2), 9511.7 ps (u_slice_3); decisions 9571.9 ps (u_slice_2), 9571.1 ps (u_slice_3)
    pair 1 hold: requests 80.8 ps (u_slice_2), 81.8 ps (u_slice_3); decisions 153.5 ps (u_slice_2), 160.8 ps (u_slice_3)
    pair 2 setup: requests 9489.7 ps (u_slice_4), 9491.6 ps (u_slice_5); decisions 9576.6 ps (u_slice_4), 9560.5 ps (u_slice_5)
    pair 2 hold: requests 86.2 ps (u_slice_4), 92.9 ps (u_slice_5); decisions 140.9 ps (u_slice_4), 138.7 ps (u_slice_5)
    pair 3 setup: requests 9516.1 ps (u_slice_6), 9507.5 ps (u_slice_7); decisions 9584.4 ps (u_slice_6), 9594.7 ps (u_slice_7)
    pair 3 hold: requests 65.6 ps (u_slice_6), 66.3 ps (u_slice_7); decisions 138.5 ps (u_slice_6), 139.9 ps (u_slice_7)
    slice ports: 28 rows, worst setup 102.9 ps at rx_rst_n of u_slice_7, worst hold 58.6 ps at rx_data[39:0] of u_slice_2
    FIGURE flat_setup_slack_ns_shift_slow 0.103
    FIGURE flat_hold_slack_ns_shift_slow 0.036

    worst hold path:
    Startpoint: u_slice_0/u_corr_log.entries[673]$_DFF_P_
    Endpoint: u_slice_0/u_corr_log.entries[549]$_DFF_P_
    35.60   slack (MET)
    worst setup path:
    Startpoint: rst_n (input port clocked by tx_clk)
    Endpoint: u_slice_7/u_rx_align.miss_count[1]$_SDFFE_PN0P_
    102.85   slack (MET)

shift, FF corner
----------------

::

    instance   receive_clock setup_receive setup_tx_clk hold_receive  hold_tx_clk
    u_slice_0  a_rx_clk_00         508.3       9362.3          8.1          5.7
    u_slice_1  a_rx_clk_01         511.1       9362.3          8.1          5.7
    u_slice_2  b_rx_clk_00         516.3       9362.3          8.1          5.7
    u_slice_3  b_rx_clk_01         530.4       9362.3          8.1          5.7
    u_slice_4  a_rx_clk_10         498.1       9362.3          8.1          5.7
    u_slice_5  a_rx_clk_11         492.6       9362.3          8.1          5.7
    u_slice_6  b_rx_clk_10         478.8       9362.3          8.1          5.7
    u_slice_7  b_rx_clk_11         474.1       9362.3          8.1          5.7
    interface rx_data setup fast 9516.5 ps, a_rx_data_00[8] to u_slice_0/u_rx_align.line_word[8]$_DFF_P_/D
    interface tx_data setup fast 9457.5 ps, u_slice_7/u_tx_encode.tx_data[0]$_SDFF_PN0_/QN to a_tx_data_11[0]
    interface cfg_in setup fast 9303.1 ps, cfg_in_valid to u_cfg_decoder.req_wdata[19]$_DFFE_PP_/D
    interface cfg_out setup fast 9314.9 ps, u_cfg_decoder.cfg_out_data[30]$_DFFE_PP_/QN to cfg_out_data[30]
    interface rx_data hold fast 11.8 ps, a_rx_data_00[24] to u_slice_0/u_rx_align.line_word[24]$_DFF_P_/D
    interface tx_data hold fast 56.5 ps, u_slice_3/u_tx_encode.tx_data[11]$_SDFF_PN0_/QN to a_tx_data_01[11]
    interface cfg_in hold fast 4.9 ps, cfg_in_data[19] to u_cfg_decoder.req_wdata[19]$_DFFE_PP_/D
    interface cfg_out hold fast 95.1 ps, u_cfg_decoder.cfg_out_data[17]$_DFFE_PP_/QN to cfg_out_data[17]
    pair 0 setup: requests 9775.1 ps (u_slice_0), 9772.6 ps (u_slice_1); decisions 9751.1 ps (u_slice_0), 9753.5 ps (u_slice_1)
    pair 0 hold: requests 10.1 ps (u_slice_0), 7.9 ps (u_slice_1); decisions 88.3 ps (u_slice_0), 96.5 ps (u_slice_1)
    pair 1 setup: requests 9764.7 ps (u_slice_2), 9755.2 ps (u_slice_3); decisions 9771.4 ps (u_slice_2), 9772.2 ps (u_slice_3)
    pair 1 hold: requests 20.3 ps (u_slice_2), 19.4 ps (u_slice_3); decisions 73.8 ps (u_slice_2), 79.1 ps (u_slice_3)
    pair 2 setup: requests 9735.5 ps (u_slice_4), 9735.7 ps (u_slice_5); decisions 9787.9 ps (u_slice_4), 9779.3 ps (u_slice_5)
    pair 2 hold: requests 32.6 ps (u_slice_4), 37.8 ps (u_slice_5); decisions 58.2 ps (u_slice_4), 56.3 ps (u_slice_5)
    pair 3 setup: requests 9754.9 ps (u_slice_6), 9752.0 ps (u_slice_7); decisions 9777.7 ps (u_slice_6), 9783.8 ps (u_slice_7)
    pair 3 hold: requests 12.0 ps (u_slice_6), 12.4 ps (u_slice_7); decisions 65.9 ps (u_slice_6), 67.4 ps (u_slice_7)
    slice ports: 28 rows, worst setup 474.1 ps at rx_rst_n of u_slice_7, worst hold 7.9 ps at comp_err[7:0] of u_slice_1
    FIGURE flat_setup_slack_ns_shift_fast 0.474
    FIGURE flat_hold_slack_ns_shift_fast 0.003

    worst hold path:
    Startpoint: scan_in[11] (input port clocked by tx_clk)
    Endpoint: u_comp_arb_3.window[1]$_SDFF_PN0_
    2.57   slack (MET)
    worst setup path:
    Startpoint: rst_n (input port clocked by tx_clk)
    Endpoint: u_slice_7/u_rx_align.miss_count[1]$_SDFFE_PN0P_
    474.11   slack (MET)

The one miss is the functional hold at FF from ``scan_in[11]`` into
``u_comp_arb_3.window[1]``, listed as ``flat_timing`` in the pending list.
