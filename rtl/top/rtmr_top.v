module rtmr_top (
    input          a_rx_clk_00,
    input          a_rx_rst_n_00,
    input  [39:0]  a_rx_data_00,
    output [39:0]  a_tx_data_00,
    input          a_rx_clk_01,
    input          a_rx_rst_n_01,
    input  [39:0]  a_rx_data_01,
    output [39:0]  a_tx_data_01,
    input          a_rx_clk_10,
    input          a_rx_rst_n_10,
    input  [39:0]  a_rx_data_10,
    output [39:0]  a_tx_data_10,
    input          a_rx_clk_11,
    input          a_rx_rst_n_11,
    input  [39:0]  a_rx_data_11,
    output [39:0]  a_tx_data_11,

    input          b_rx_clk_00,
    input          b_rx_rst_n_00,
    input  [39:0]  b_rx_data_00,
    output [39:0]  b_tx_data_00,
    input          b_rx_clk_01,
    input          b_rx_rst_n_01,
    input  [39:0]  b_rx_data_01,
    output [39:0]  b_tx_data_01,
    input          b_rx_clk_10,
    input          b_rx_rst_n_10,
    input  [39:0]  b_rx_data_10,
    output [39:0]  b_tx_data_10,
    input          b_rx_clk_11,
    input          b_rx_rst_n_11,
    input  [39:0]  b_rx_data_11,
    output [39:0]  b_tx_data_11,

    input          cfg_in_valid,
    output         cfg_in_ready,
    input  [31:0]  cfg_in_data,
    output         cfg_out_valid,
    input          cfg_out_ready,
    output [31:0]  cfg_out_data,

    input          tx_clk,
    input          rst_n,
    output         stat_irq,
    output [7:0]   stat_lane_up,

    input          scan_en,
    input          test_mode,
    input  [11:0]  scan_in,
    output [11:0]  scan_out
);

    wire [7:0]   slice_rx_clk;
    wire [7:0]   slice_rx_rst_n;
    wire [319:0] slice_rx_data;
    wire [319:0] slice_tx_data;
    wire [7:0]   slice_scan_tx_in;
    wire [7:0]   slice_scan_tx_out;

    wire         tx_reset_sync_n;
    reg          tx_reset_stage_n;
    reg  [3:0]   tx_reset_pair_n;
    reg          tx_reset_top_n;

    wire [7:0]   slice_req_valid;
    wire         top_req_valid;
    wire         req_write;
    wire [7:0]   req_addr;
    wire [31:0]  req_wdata;
    wire [7:0]   hop_rsp_valid;
    wire [127:0] hop_rsp_rdata;
    wire         top_rsp_valid;
    wire [31:0]  top_rsp_rdata;

    wire [7:0]   reg_req_valid;
    wire [3:0]   reg_req_write;
    wire [23:0]  reg_req_addr;
    wire [127:0] reg_req_wdata;
    wire [7:0]   reg_rsp_valid;
    wire [255:0] reg_rsp_rdata;

    wire [7:0]   comp_req_valid;
    wire [7:0]   comp_req_poison;
    wire [63:0]  comp_err;
    wire [7:0]   comp_active;
    wire [7:0]   comp_dec_valid;
    wire [31:0]  comp_dec_adj;
    wire [15:0]  comp_dec_tag;
    wire [7:0]   comp_rsp_valid;
    wire [7:0]   comp_rsp_apply;
    wire [15:0]  comp_rsp_tag;
    wire [3:0]   unpaired_event;

    wire [7:0]   lane_up;
    wire [23:0]  lane_event;
    wire [3:0]   comp_window;
    wire [2:0]   comp_band;
    wire         comp_enable;

    // lanes, slice k = 4 link + 2 direction + lane
    assign slice_rx_clk = {b_rx_clk_11, b_rx_clk_10, a_rx_clk_11, a_rx_clk_10, b_rx_clk_01, b_rx_clk_00, a_rx_clk_01, a_rx_clk_00};
    assign slice_rx_data = {b_rx_data_11, b_rx_data_10, a_rx_data_11, a_rx_data_10, b_rx_data_01, b_rx_data_00, a_rx_data_01, a_rx_data_00};

    assign b_tx_data_00 = slice_tx_data[0 +: 40];
    assign b_tx_data_01 = slice_tx_data[40 +: 40];
    assign a_tx_data_00 = slice_tx_data[80 +: 40];
    assign a_tx_data_01 = slice_tx_data[120 +: 40];
    assign b_tx_data_10 = slice_tx_data[160 +: 40];
    assign b_tx_data_11 = slice_tx_data[200 +: 40];
    assign a_tx_data_10 = slice_tx_data[240 +: 40];
    assign a_tx_data_11 = slice_tx_data[280 +: 40];

    // receive resets, each slice synchronizes its own
    assign slice_rx_rst_n[0] = rst_n & a_rx_rst_n_00;
    assign slice_rx_rst_n[1] = rst_n & a_rx_rst_n_01;
    assign slice_rx_rst_n[2] = rst_n & b_rx_rst_n_00;
    assign slice_rx_rst_n[3] = rst_n & b_rx_rst_n_01;
    assign slice_rx_rst_n[4] = rst_n & a_rx_rst_n_10;
    assign slice_rx_rst_n[5] = rst_n & a_rx_rst_n_11;
    assign slice_rx_rst_n[6] = rst_n & b_rx_rst_n_10;
    assign slice_rx_rst_n[7] = rst_n & b_rx_rst_n_11;

    // transmit reset
    rtmr_reset_sync u_tx_reset_sync (
        .clk         (tx_clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .rst_n_out   (tx_reset_sync_n)
    );

    // one stage in the north band, then one per pair channel and one for the top logic,
    // so every slice and the top leave reset in the same cycle
    always @(posedge tx_clk) begin
        tx_reset_stage_n <= tx_reset_sync_n;
        tx_reset_pair_n <= {4{tx_reset_stage_n}};
        tx_reset_top_n <= tx_reset_stage_n;
    end

    // transmit scan chains run through both slices of a pair
    assign slice_scan_tx_in = {slice_scan_tx_out[6], scan_in[11], slice_scan_tx_out[4], scan_in[10], slice_scan_tx_out[2], scan_in[9], slice_scan_tx_out[0], scan_in[8]};
    assign scan_out[11:8] = {slice_scan_tx_out[7], slice_scan_tx_out[5], slice_scan_tx_out[3], slice_scan_tx_out[1]};

    // configuration and status
    rtmr_cfg_decoder u_cfg_decoder (
        .clk             (tx_clk),
        .rst_n           (tx_reset_top_n),
        .cfg_in_valid    (cfg_in_valid),
        .cfg_in_ready    (cfg_in_ready),
        .cfg_in_data     (cfg_in_data),
        .cfg_out_valid   (cfg_out_valid),
        .cfg_out_ready   (cfg_out_ready),
        .cfg_out_data    (cfg_out_data),
        .slice_req_valid (slice_req_valid),
        .top_req_valid   (top_req_valid),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .slice_rsp_valid (hop_rsp_valid),
        .slice_rsp_rdata (hop_rsp_rdata),
        .top_rsp_valid   (top_rsp_valid),
        .top_rsp_rdata   (top_rsp_rdata)
    );

    rtmr_status u_status (
        .clk            (tx_clk),
        .rst_n          (tx_reset_top_n),
        .lane_up        (lane_up),
        .lane_event     (lane_event),
        .unpaired_event (unpaired_event),
        .reg_req_valid  (top_req_valid),
        .reg_req_write  (req_write),
        .reg_req_addr   (req_addr),
        .reg_req_wdata  (req_wdata[11:0]),
        .reg_rsp_valid  (top_rsp_valid),
        .reg_rsp_rdata  (top_rsp_rdata),
        .comp_window    (comp_window),
        .comp_band      (comp_band),
        .comp_enable    (comp_enable),
        .stat_irq       (stat_irq),
        .stat_lane_up   (stat_lane_up)
    );

    // register path hops, one per pair channel
    rtmr_reg_hop u_reg_hop_0 (
        .clk           (tx_clk),
        .rst_n         (tx_reset_pair_n[0]),
        .up_req_valid  (slice_req_valid[1:0]),
        .up_req_write  (req_write),
        .up_req_addr   (req_addr[5:0]),
        .up_req_wdata  (req_wdata),
        .up_rsp_valid  (hop_rsp_valid[1:0]),
        .up_rsp_rdata  (hop_rsp_rdata[0 +: 32]),
        .reg_req_valid (reg_req_valid[1:0]),
        .reg_req_write (reg_req_write[0]),
        .reg_req_addr  (reg_req_addr[0 +: 6]),
        .reg_req_wdata (reg_req_wdata[0 +: 32]),
        .reg_rsp_valid (reg_rsp_valid[1:0]),
        .reg_rsp_rdata (reg_rsp_rdata[0 +: 64])
    );

    rtmr_reg_hop u_reg_hop_1 (
        .clk           (tx_clk),
        .rst_n         (tx_reset_pair_n[1]),
        .up_req_valid  (slice_req_valid[3:2]),
        .up_req_write  (req_write),
        .up_req_addr   (req_addr[5:0]),
        .up_req_wdata  (req_wdata),
        .up_rsp_valid  (hop_rsp_valid[3:2]),
        .up_rsp_rdata  (hop_rsp_rdata[32 +: 32]),
        .reg_req_valid (reg_req_valid[3:2]),
        .reg_req_write (reg_req_write[1]),
        .reg_req_addr  (reg_req_addr[6 +: 6]),
        .reg_req_wdata (reg_req_wdata[32 +: 32]),
        .reg_rsp_valid (reg_rsp_valid[3:2]),
        .reg_rsp_rdata (reg_rsp_rdata[64 +: 64])
    );

    rtmr_reg_hop u_reg_hop_2 (
        .clk           (tx_clk),
        .rst_n         (tx_reset_pair_n[2]),
        .up_req_valid  (slice_req_valid[5:4]),
        .up_req_write  (req_write),
        .up_req_addr   (req_addr[5:0]),
        .up_req_wdata  (req_wdata),
        .up_rsp_valid  (hop_rsp_valid[5:4]),
        .up_rsp_rdata  (hop_rsp_rdata[64 +: 32]),
        .reg_req_valid (reg_req_valid[5:4]),
        .reg_req_write (reg_req_write[2]),
        .reg_req_addr  (reg_req_addr[12 +: 6]),
        .reg_req_wdata (reg_req_wdata[64 +: 32]),
        .reg_rsp_valid (reg_rsp_valid[5:4]),
        .reg_rsp_rdata (reg_rsp_rdata[128 +: 64])
    );

    rtmr_reg_hop u_reg_hop_3 (
        .clk           (tx_clk),
        .rst_n         (tx_reset_pair_n[3]),
        .up_req_valid  (slice_req_valid[7:6]),
        .up_req_write  (req_write),
        .up_req_addr   (req_addr[5:0]),
        .up_req_wdata  (req_wdata),
        .up_rsp_valid  (hop_rsp_valid[7:6]),
        .up_rsp_rdata  (hop_rsp_rdata[96 +: 32]),
        .reg_req_valid (reg_req_valid[7:6]),
        .reg_req_write (reg_req_write[3]),
        .reg_req_addr  (reg_req_addr[18 +: 6]),
        .reg_req_wdata (reg_req_wdata[96 +: 32]),
        .reg_rsp_valid (reg_rsp_valid[7:6]),
        .reg_rsp_rdata (reg_rsp_rdata[192 +: 64])
    );

    // pair arbiters
    rtmr_comp_arb u_comp_arb_0 (
        .clk             (tx_clk),
        .rst_n           (tx_reset_pair_n[0]),
        .cfg_window      (comp_window),
        .cfg_band        (comp_band),
        .cfg_enable      (comp_enable),
        .comp_req_valid  (comp_req_valid[1:0]),
        .comp_req_poison (comp_req_poison[1:0]),
        .comp_err        (comp_err[0 +: 16]),
        .comp_active     (comp_active[1:0]),
        .reg_req_valid   (reg_req_valid[1:0]),
        .reg_req_write   (reg_req_write[0]),
        .reg_req_addr    (reg_req_addr[0 +: 6]),
        .reg_req_wdata   (reg_req_wdata[0 +: 6]),
        .comp_dec_valid  (comp_dec_valid[1:0]),
        .comp_dec_adj    (comp_dec_adj[0 +: 8]),
        .comp_dec_tag    (comp_dec_tag[0 +: 4]),
        .comp_rsp_valid  (comp_rsp_valid[1:0]),
        .comp_rsp_apply  (comp_rsp_apply[1:0]),
        .comp_rsp_tag    (comp_rsp_tag[0 +: 4]),
        .unpaired_event  (unpaired_event[0])
    );

    rtmr_comp_arb u_comp_arb_1 (
        .clk             (tx_clk),
        .rst_n           (tx_reset_pair_n[1]),
        .cfg_window      (comp_window),
        .cfg_band        (comp_band),
        .cfg_enable      (comp_enable),
        .comp_req_valid  (comp_req_valid[3:2]),
        .comp_req_poison (comp_req_poison[3:2]),
        .comp_err        (comp_err[16 +: 16]),
        .comp_active     (comp_active[3:2]),
        .reg_req_valid   (reg_req_valid[3:2]),
        .reg_req_write   (reg_req_write[1]),
        .reg_req_addr    (reg_req_addr[6 +: 6]),
        .reg_req_wdata   (reg_req_wdata[32 +: 6]),
        .comp_dec_valid  (comp_dec_valid[3:2]),
        .comp_dec_adj    (comp_dec_adj[8 +: 8]),
        .comp_dec_tag    (comp_dec_tag[4 +: 4]),
        .comp_rsp_valid  (comp_rsp_valid[3:2]),
        .comp_rsp_apply  (comp_rsp_apply[3:2]),
        .comp_rsp_tag    (comp_rsp_tag[4 +: 4]),
        .unpaired_event  (unpaired_event[1])
    );

    rtmr_comp_arb u_comp_arb_2 (
        .clk             (tx_clk),
        .rst_n           (tx_reset_pair_n[2]),
        .cfg_window      (comp_window),
        .cfg_band        (comp_band),
        .cfg_enable      (comp_enable),
        .comp_req_valid  (comp_req_valid[5:4]),
        .comp_req_poison (comp_req_poison[5:4]),
        .comp_err        (comp_err[32 +: 16]),
        .comp_active     (comp_active[5:4]),
        .reg_req_valid   (reg_req_valid[5:4]),
        .reg_req_write   (reg_req_write[2]),
        .reg_req_addr    (reg_req_addr[12 +: 6]),
        .reg_req_wdata   (reg_req_wdata[64 +: 6]),
        .comp_dec_valid  (comp_dec_valid[5:4]),
        .comp_dec_adj    (comp_dec_adj[16 +: 8]),
        .comp_dec_tag    (comp_dec_tag[8 +: 4]),
        .comp_rsp_valid  (comp_rsp_valid[5:4]),
        .comp_rsp_apply  (comp_rsp_apply[5:4]),
        .comp_rsp_tag    (comp_rsp_tag[8 +: 4]),
        .unpaired_event  (unpaired_event[2])
    );

    rtmr_comp_arb u_comp_arb_3 (
        .clk             (tx_clk),
        .rst_n           (tx_reset_pair_n[3]),
        .cfg_window      (comp_window),
        .cfg_band        (comp_band),
        .cfg_enable      (comp_enable),
        .comp_req_valid  (comp_req_valid[7:6]),
        .comp_req_poison (comp_req_poison[7:6]),
        .comp_err        (comp_err[48 +: 16]),
        .comp_active     (comp_active[7:6]),
        .reg_req_valid   (reg_req_valid[7:6]),
        .reg_req_write   (reg_req_write[3]),
        .reg_req_addr    (reg_req_addr[18 +: 6]),
        .reg_req_wdata   (reg_req_wdata[96 +: 6]),
        .comp_dec_valid  (comp_dec_valid[7:6]),
        .comp_dec_adj    (comp_dec_adj[24 +: 8]),
        .comp_dec_tag    (comp_dec_tag[12 +: 4]),
        .comp_rsp_valid  (comp_rsp_valid[7:6]),
        .comp_rsp_apply  (comp_rsp_apply[7:6]),
        .comp_rsp_tag    (comp_rsp_tag[12 +: 4]),
        .unpaired_event  (unpaired_event[3])
    );

    // lane slices
    rtmr_slice u_slice_0 (
        .rx_clk          (slice_rx_clk[0]),
        .rx_rst_n        (slice_rx_rst_n[0]),
        .rx_data         (slice_rx_data[0 +: 40]),
        .tx_clk          (tx_clk),
        .tx_rst_n        (tx_reset_pair_n[0]),
        .tx_data         (slice_tx_data[0 +: 40]),
        .reg_req_valid   (reg_req_valid[0]),
        .reg_req_write   (reg_req_write[0]),
        .reg_req_addr    (reg_req_addr[0 +: 6]),
        .reg_req_wdata   (reg_req_wdata[0 +: 32]),
        .reg_rsp_valid   (reg_rsp_valid[0]),
        .reg_rsp_rdata   (reg_rsp_rdata[0 +: 32]),
        .comp_req_valid  (comp_req_valid[0]),
        .comp_req_poison (comp_req_poison[0]),
        .comp_err        (comp_err[0 +: 8]),
        .comp_active     (comp_active[0]),
        .comp_dec_valid  (comp_dec_valid[0]),
        .comp_dec_adj    (comp_dec_adj[0 +: 4]),
        .comp_dec_tag    (comp_dec_tag[0 +: 2]),
        .comp_rsp_valid  (comp_rsp_valid[0]),
        .comp_rsp_apply  (comp_rsp_apply[0]),
        .comp_rsp_tag    (comp_rsp_tag[0 +: 2]),
        .stat_lane_up    (lane_up[0]),
        .stat_event      (lane_event[0 +: 3]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         ({slice_scan_tx_in[0], scan_in[0]}),
        .scan_out        ({slice_scan_tx_out[0], scan_out[0]})
    );

    rtmr_slice u_slice_1 (
        .rx_clk          (slice_rx_clk[1]),
        .rx_rst_n        (slice_rx_rst_n[1]),
        .rx_data         (slice_rx_data[40 +: 40]),
        .tx_clk          (tx_clk),
        .tx_rst_n        (tx_reset_pair_n[0]),
        .tx_data         (slice_tx_data[40 +: 40]),
        .reg_req_valid   (reg_req_valid[1]),
        .reg_req_write   (reg_req_write[0]),
        .reg_req_addr    (reg_req_addr[0 +: 6]),
        .reg_req_wdata   (reg_req_wdata[0 +: 32]),
        .reg_rsp_valid   (reg_rsp_valid[1]),
        .reg_rsp_rdata   (reg_rsp_rdata[32 +: 32]),
        .comp_req_valid  (comp_req_valid[1]),
        .comp_req_poison (comp_req_poison[1]),
        .comp_err        (comp_err[8 +: 8]),
        .comp_active     (comp_active[1]),
        .comp_dec_valid  (comp_dec_valid[1]),
        .comp_dec_adj    (comp_dec_adj[4 +: 4]),
        .comp_dec_tag    (comp_dec_tag[2 +: 2]),
        .comp_rsp_valid  (comp_rsp_valid[1]),
        .comp_rsp_apply  (comp_rsp_apply[1]),
        .comp_rsp_tag    (comp_rsp_tag[2 +: 2]),
        .stat_lane_up    (lane_up[1]),
        .stat_event      (lane_event[3 +: 3]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         ({slice_scan_tx_in[1], scan_in[1]}),
        .scan_out        ({slice_scan_tx_out[1], scan_out[1]})
    );

    rtmr_slice u_slice_2 (
        .rx_clk          (slice_rx_clk[2]),
        .rx_rst_n        (slice_rx_rst_n[2]),
        .rx_data         (slice_rx_data[80 +: 40]),
        .tx_clk          (tx_clk),
        .tx_rst_n        (tx_reset_pair_n[1]),
        .tx_data         (slice_tx_data[80 +: 40]),
        .reg_req_valid   (reg_req_valid[2]),
        .reg_req_write   (reg_req_write[1]),
        .reg_req_addr    (reg_req_addr[6 +: 6]),
        .reg_req_wdata   (reg_req_wdata[32 +: 32]),
        .reg_rsp_valid   (reg_rsp_valid[2]),
        .reg_rsp_rdata   (reg_rsp_rdata[64 +: 32]),
        .comp_req_valid  (comp_req_valid[2]),
        .comp_req_poison (comp_req_poison[2]),
        .comp_err        (comp_err[16 +: 8]),
        .comp_active     (comp_active[2]),
        .comp_dec_valid  (comp_dec_valid[2]),
        .comp_dec_adj    (comp_dec_adj[8 +: 4]),
        .comp_dec_tag    (comp_dec_tag[4 +: 2]),
        .comp_rsp_valid  (comp_rsp_valid[2]),
        .comp_rsp_apply  (comp_rsp_apply[2]),
        .comp_rsp_tag    (comp_rsp_tag[4 +: 2]),
        .stat_lane_up    (lane_up[2]),
        .stat_event      (lane_event[6 +: 3]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         ({slice_scan_tx_in[2], scan_in[2]}),
        .scan_out        ({slice_scan_tx_out[2], scan_out[2]})
    );

    rtmr_slice u_slice_3 (
        .rx_clk          (slice_rx_clk[3]),
        .rx_rst_n        (slice_rx_rst_n[3]),
        .rx_data         (slice_rx_data[120 +: 40]),
        .tx_clk          (tx_clk),
        .tx_rst_n        (tx_reset_pair_n[1]),
        .tx_data         (slice_tx_data[120 +: 40]),
        .reg_req_valid   (reg_req_valid[3]),
        .reg_req_write   (reg_req_write[1]),
        .reg_req_addr    (reg_req_addr[6 +: 6]),
        .reg_req_wdata   (reg_req_wdata[32 +: 32]),
        .reg_rsp_valid   (reg_rsp_valid[3]),
        .reg_rsp_rdata   (reg_rsp_rdata[96 +: 32]),
        .comp_req_valid  (comp_req_valid[3]),
        .comp_req_poison (comp_req_poison[3]),
        .comp_err        (comp_err[24 +: 8]),
        .comp_active     (comp_active[3]),
        .comp_dec_valid  (comp_dec_valid[3]),
        .comp_dec_adj    (comp_dec_adj[12 +: 4]),
        .comp_dec_tag    (comp_dec_tag[6 +: 2]),
        .comp_rsp_valid  (comp_rsp_valid[3]),
        .comp_rsp_apply  (comp_rsp_apply[3]),
        .comp_rsp_tag    (comp_rsp_tag[6 +: 2]),
        .stat_lane_up    (lane_up[3]),
        .stat_event      (lane_event[9 +: 3]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         ({slice_scan_tx_in[3], scan_in[3]}),
        .scan_out        ({slice_scan_tx_out[3], scan_out[3]})
    );

    rtmr_slice u_slice_4 (
        .rx_clk          (slice_rx_clk[4]),
        .rx_rst_n        (slice_rx_rst_n[4]),
        .rx_data         (slice_rx_data[160 +: 40]),
        .tx_clk          (tx_clk),
        .tx_rst_n        (tx_reset_pair_n[2]),
        .tx_data         (slice_tx_data[160 +: 40]),
        .reg_req_valid   (reg_req_valid[4]),
        .reg_req_write   (reg_req_write[2]),
        .reg_req_addr    (reg_req_addr[12 +: 6]),
        .reg_req_wdata   (reg_req_wdata[64 +: 32]),
        .reg_rsp_valid   (reg_rsp_valid[4]),
        .reg_rsp_rdata   (reg_rsp_rdata[128 +: 32]),
        .comp_req_valid  (comp_req_valid[4]),
        .comp_req_poison (comp_req_poison[4]),
        .comp_err        (comp_err[32 +: 8]),
        .comp_active     (comp_active[4]),
        .comp_dec_valid  (comp_dec_valid[4]),
        .comp_dec_adj    (comp_dec_adj[16 +: 4]),
        .comp_dec_tag    (comp_dec_tag[8 +: 2]),
        .comp_rsp_valid  (comp_rsp_valid[4]),
        .comp_rsp_apply  (comp_rsp_apply[4]),
        .comp_rsp_tag    (comp_rsp_tag[8 +: 2]),
        .stat_lane_up    (lane_up[4]),
        .stat_event      (lane_event[12 +: 3]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         ({slice_scan_tx_in[4], scan_in[4]}),
        .scan_out        ({slice_scan_tx_out[4], scan_out[4]})
    );

    rtmr_slice u_slice_5 (
        .rx_clk          (slice_rx_clk[5]),
        .rx_rst_n        (slice_rx_rst_n[5]),
        .rx_data         (slice_rx_data[200 +: 40]),
        .tx_clk          (tx_clk),
        .tx_rst_n        (tx_reset_pair_n[2]),
        .tx_data         (slice_tx_data[200 +: 40]),
        .reg_req_valid   (reg_req_valid[5]),
        .reg_req_write   (reg_req_write[2]),
        .reg_req_addr    (reg_req_addr[12 +: 6]),
        .reg_req_wdata   (reg_req_wdata[64 +: 32]),
        .reg_rsp_valid   (reg_rsp_valid[5]),
        .reg_rsp_rdata   (reg_rsp_rdata[160 +: 32]),
        .comp_req_valid  (comp_req_valid[5]),
        .comp_req_poison (comp_req_poison[5]),
        .comp_err        (comp_err[40 +: 8]),
        .comp_active     (comp_active[5]),
        .comp_dec_valid  (comp_dec_valid[5]),
        .comp_dec_adj    (comp_dec_adj[20 +: 4]),
        .comp_dec_tag    (comp_dec_tag[10 +: 2]),
        .comp_rsp_valid  (comp_rsp_valid[5]),
        .comp_rsp_apply  (comp_rsp_apply[5]),
        .comp_rsp_tag    (comp_rsp_tag[10 +: 2]),
        .stat_lane_up    (lane_up[5]),
        .stat_event      (lane_event[15 +: 3]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         ({slice_scan_tx_in[5], scan_in[5]}),
        .scan_out        ({slice_scan_tx_out[5], scan_out[5]})
    );

    rtmr_slice u_slice_6 (
        .rx_clk          (slice_rx_clk[6]),
        .rx_rst_n        (slice_rx_rst_n[6]),
        .rx_data         (slice_rx_data[240 +: 40]),
        .tx_clk          (tx_clk),
        .tx_rst_n        (tx_reset_pair_n[3]),
        .tx_data         (slice_tx_data[240 +: 40]),
        .reg_req_valid   (reg_req_valid[6]),
        .reg_req_write   (reg_req_write[3]),
        .reg_req_addr    (reg_req_addr[18 +: 6]),
        .reg_req_wdata   (reg_req_wdata[96 +: 32]),
        .reg_rsp_valid   (reg_rsp_valid[6]),
        .reg_rsp_rdata   (reg_rsp_rdata[192 +: 32]),
        .comp_req_valid  (comp_req_valid[6]),
        .comp_req_poison (comp_req_poison[6]),
        .comp_err        (comp_err[48 +: 8]),
        .comp_active     (comp_active[6]),
        .comp_dec_valid  (comp_dec_valid[6]),
        .comp_dec_adj    (comp_dec_adj[24 +: 4]),
        .comp_dec_tag    (comp_dec_tag[12 +: 2]),
        .comp_rsp_valid  (comp_rsp_valid[6]),
        .comp_rsp_apply  (comp_rsp_apply[6]),
        .comp_rsp_tag    (comp_rsp_tag[12 +: 2]),
        .stat_lane_up    (lane_up[6]),
        .stat_event      (lane_event[18 +: 3]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         ({slice_scan_tx_in[6], scan_in[6]}),
        .scan_out        ({slice_scan_tx_out[6], scan_out[6]})
    );

    rtmr_slice u_slice_7 (
        .rx_clk          (slice_rx_clk[7]),
        .rx_rst_n        (slice_rx_rst_n[7]),
        .rx_data         (slice_rx_data[280 +: 40]),
        .tx_clk          (tx_clk),
        .tx_rst_n        (tx_reset_pair_n[3]),
        .tx_data         (slice_tx_data[280 +: 40]),
        .reg_req_valid   (reg_req_valid[7]),
        .reg_req_write   (reg_req_write[3]),
        .reg_req_addr    (reg_req_addr[18 +: 6]),
        .reg_req_wdata   (reg_req_wdata[96 +: 32]),
        .reg_rsp_valid   (reg_rsp_valid[7]),
        .reg_rsp_rdata   (reg_rsp_rdata[224 +: 32]),
        .comp_req_valid  (comp_req_valid[7]),
        .comp_req_poison (comp_req_poison[7]),
        .comp_err        (comp_err[56 +: 8]),
        .comp_active     (comp_active[7]),
        .comp_dec_valid  (comp_dec_valid[7]),
        .comp_dec_adj    (comp_dec_adj[28 +: 4]),
        .comp_dec_tag    (comp_dec_tag[14 +: 2]),
        .comp_rsp_valid  (comp_rsp_valid[7]),
        .comp_rsp_apply  (comp_rsp_apply[7]),
        .comp_rsp_tag    (comp_rsp_tag[14 +: 2]),
        .stat_lane_up    (lane_up[7]),
        .stat_event      (lane_event[21 +: 3]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         ({slice_scan_tx_in[7], scan_in[7]}),
        .scan_out        ({slice_scan_tx_out[7], scan_out[7]})
    );

endmodule
