module rtmr_slice #(
    parameter LOG_DEPTH = 32
) (
    input         rx_clk,
    input         rx_rst_n,
    input  [39:0] rx_data,

    input         tx_clk,
    input         tx_rst_n,
    output [39:0] tx_data,

    input         reg_req_valid,
    input         reg_req_write,
    input  [5:0]  reg_req_addr,
    input  [31:0] reg_req_wdata,
    output        reg_rsp_valid,
    output [31:0] reg_rsp_rdata,

    output        comp_req_valid,
    output        comp_req_poison,
    output [7:0]  comp_err,
    output        comp_active,
    input         comp_dec_valid,
    input  [3:0]  comp_dec_adj,
    input  [1:0]  comp_dec_tag,
    input         comp_rsp_valid,
    input         comp_rsp_apply,
    input  [1:0]  comp_rsp_tag,

    output        stat_lane_up,
    output [2:0]  stat_event,

    input         scan_en,
    input         test_mode,
    // the chains are stitched by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  [1:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [1:0]  scan_out
);

    // receive reset and controls
    wire       rx_reset_n;
    wire       tx_correct_en;
    wire [1:0] tx_confirm_count;
    wire [2:0] tx_loss_limit;
    wire       ctl_correct_en;
    wire [1:0] ctl_confirm_count;
    wire [2:0] ctl_loss_limit;

    rtmr_reset_sync u_rx_reset_sync (
        .clk         (rx_clk),
        .async_rst_n (rx_rst_n),
        .test_mode   (test_mode),
        .rst_n_out   (rx_reset_n)
    );

    // quasi-static levels, so bits may land a cycle apart
    rtmr_sync #(.WIDTH(6)) u_control_sync (
        .clk      (rx_clk),
        .data_in  ({tx_correct_en, tx_confirm_count, tx_loss_limit}),
        .data_out ({ctl_correct_en, ctl_confirm_count, ctl_loss_limit})
    );

    // receive pipeline
    wire [39:0] align_data;
    wire [4:0]  align_word;
    wire        align_process;
    wire        align_first;
    wire        rx_locked;

    wire        check_valid;
    wire [31:0] check_syndromes;
    wire [31:0] check_crc;
    wire [31:0] check_crc_received;
    wire [15:0] check_descriptor;
    wire        check_first;

    wire        decode_valid;
    wire [1:0]  decode_status;
    wire [7:0]  decode_symbol;
    wire [7:0]  decode_value;
    wire [4:0]  decode_word;
    wire [2:0]  decode_lane;
    wire [7:0]  decode_os_first;
    wire [7:0]  decode_os_count;
    wire        decode_first;

    wire        eb_wr_valid;
    wire [39:0] eb_wr_data;
    wire [4:0]  eb_wr_os;
    wire        eb_wr_poison;
    wire        eb_wr_mark;
    wire        eb_wr_mark_poison;
    wire        eb_wr_first;

    wire        cw_done;
    wire [1:0]  cw_status;
    wire [14:0] cw_number;
    wire [7:0]  cw_symbol;
    wire [7:0]  cw_value;

    rx_align u_rx_align (
        .rx_clk            (rx_clk),
        .rx_reset_n        (rx_reset_n),
        .rx_data           (rx_data),
        .ctl_confirm_count (ctl_confirm_count),
        .ctl_loss_limit    (ctl_loss_limit),
        .align_data        (align_data),
        .align_word        (align_word),
        .align_process     (align_process),
        .align_first       (align_first),
        .rx_locked         (rx_locked)
    );

    rx_check u_rx_check (
        .rx_clk             (rx_clk),
        .rx_reset_n         (rx_reset_n),
        .align_data         (align_data),
        .align_word         (align_word),
        .align_process      (align_process),
        .align_first        (align_first),
        .check_valid        (check_valid),
        .check_syndromes    (check_syndromes),
        .check_crc          (check_crc),
        .check_crc_received (check_crc_received),
        .check_descriptor   (check_descriptor),
        .check_first        (check_first)
    );

    rx_decode u_rx_decode (
        .rx_clk             (rx_clk),
        .rx_reset_n         (rx_reset_n),
        .ctl_correct_en     (ctl_correct_en),
        .check_valid        (check_valid),
        .check_syndromes    (check_syndromes),
        .check_crc          (check_crc),
        .check_crc_received (check_crc_received),
        .check_descriptor   (check_descriptor),
        .check_first        (check_first),
        .decode_valid       (decode_valid),
        .decode_status      (decode_status),
        .decode_symbol      (decode_symbol),
        .decode_value       (decode_value),
        .decode_word        (decode_word),
        .decode_lane        (decode_lane),
        .decode_os_first    (decode_os_first),
        .decode_os_count    (decode_os_count),
        .decode_first       (decode_first)
    );

    rx_correct u_rx_correct (
        .rx_clk            (rx_clk),
        .rx_reset_n        (rx_reset_n),
        .align_data        (align_data),
        .align_word        (align_word),
        .align_process     (align_process),
        .decode_valid      (decode_valid),
        .decode_status     (decode_status),
        .decode_symbol     (decode_symbol),
        .decode_value      (decode_value),
        .decode_word       (decode_word),
        .decode_lane       (decode_lane),
        .decode_os_first   (decode_os_first),
        .decode_os_count   (decode_os_count),
        .decode_first      (decode_first),
        .eb_wr_valid       (eb_wr_valid),
        .eb_wr_data        (eb_wr_data),
        .eb_wr_os          (eb_wr_os),
        .eb_wr_poison      (eb_wr_poison),
        .eb_wr_mark        (eb_wr_mark),
        .eb_wr_mark_poison (eb_wr_mark_poison),
        .eb_wr_first       (eb_wr_first),
        .cw_done           (cw_done),
        .cw_status         (cw_status),
        .cw_number         (cw_number),
        .cw_symbol         (cw_symbol),
        .cw_value          (cw_value)
    );

    // elastic buffer and transmit realign
    wire [4:0]  tx_word;
    wire [39:0] pay_data;
    wire [4:0]  pay_os;
    wire [4:0]  pay_poison;
    wire        pay_fill;
    wire [2:0]  skp_inserted;
    wire [2:0]  skp_deleted;

    wire [6:0]  occupancy;
    wire        running;
    wire        restarting;
    wire        rx_in_reset_tx;
    wire        locked_tx;
    wire        ev_framing_lost;
    wire        ev_overflow;
    wire        ev_underflow;
    wire        ev_restart;

    wire [5:0]  eb_target;
    wire        lane_enable;
    wire        restart_pulse;

    wire [6:0]  read_pointer;
    wire [4:0]  even_address;
    wire [4:0]  odd_address;
    wire [45:0] even_data;
    wire [45:0] odd_data;
    wire        realign_error;
    wire        queue_error;
    wire [5:0]  lookahead_address;
    wire        lookahead_mark;
    wire        lookahead_kind;
    wire [6:0]  write_pointer;
    wire        scanning;

    wire        first_valid;
    wire        first_poison;
    wire        first_ready;
    wire [6:0]  first_word;
    wire [3:0]  first_adjust;
    wire        second_valid;
    wire        second_poison;
    wire        second_ready;
    wire [6:0]  second_word;
    wire [3:0]  second_adjust;
    wire [1:0]  pop_count;

    eb_ctrl u_eb_ctrl (
        .rx_clk            (rx_clk),
        .rx_rst_n          (rx_rst_n),
        .rx_reset_n        (rx_reset_n),
        .eb_wr_valid       (eb_wr_valid),
        .eb_wr_data        (eb_wr_data),
        .eb_wr_os          (eb_wr_os),
        .eb_wr_poison      (eb_wr_poison),
        .eb_wr_mark        (eb_wr_mark),
        .eb_wr_mark_poison (eb_wr_mark_poison),
        .eb_wr_first       (eb_wr_first),
        .rx_locked         (rx_locked),
        .tx_clk            (tx_clk),
        .tx_rst_n          (tx_rst_n),
        .test_mode         (test_mode),
        .tx_word           (tx_word),
        .eb_target         (eb_target),
        .lane_enable       (lane_enable),
        .restart_pulse     (restart_pulse),
        .read_pointer      (read_pointer),
        .even_address      (even_address),
        .odd_address       (odd_address),
        .even_data         (even_data),
        .odd_data          (odd_data),
        .realign_error     (realign_error),
        .queue_error       (queue_error),
        .lookahead_address (lookahead_address),
        .lookahead_mark    (lookahead_mark),
        .lookahead_kind    (lookahead_kind),
        .write_pointer     (write_pointer),
        .running           (running),
        .scanning          (scanning),
        .restarting        (restarting),
        .occupancy         (occupancy),
        .rx_in_reset_tx    (rx_in_reset_tx),
        .locked_tx         (locked_tx),
        .ev_framing_lost   (ev_framing_lost),
        .ev_overflow       (ev_overflow),
        .ev_underflow      (ev_underflow),
        .ev_restart        (ev_restart)
    );

    comp_client u_comp_client (
        .tx_clk            (tx_clk),
        .tx_rst_n          (tx_rst_n),
        .running           (running),
        .scanning          (scanning),
        .write_pointer     (write_pointer),
        .read_pointer      (read_pointer),
        .occupancy         (occupancy),
        .eb_target         (eb_target),
        .lookahead_address (lookahead_address),
        .lookahead_mark    (lookahead_mark),
        .lookahead_kind    (lookahead_kind),
        .comp_req_valid    (comp_req_valid),
        .comp_req_poison   (comp_req_poison),
        .comp_err          (comp_err),
        .comp_active       (comp_active),
        .comp_dec_valid    (comp_dec_valid),
        .comp_dec_adj      (comp_dec_adj),
        .comp_dec_tag      (comp_dec_tag),
        .comp_rsp_valid    (comp_rsp_valid),
        .comp_rsp_apply    (comp_rsp_apply),
        .comp_rsp_tag      (comp_rsp_tag),
        .first_valid       (first_valid),
        .first_poison      (first_poison),
        .first_ready       (first_ready),
        .first_word        (first_word),
        .first_adjust      (first_adjust),
        .second_valid      (second_valid),
        .second_poison     (second_poison),
        .second_ready      (second_ready),
        .second_word       (second_word),
        .second_adjust     (second_adjust),
        .pop_count         (pop_count),
        .queue_error       (queue_error)
    );

    tx_realign u_tx_realign (
        .tx_clk        (tx_clk),
        .tx_rst_n      (tx_rst_n),
        .tx_word       (tx_word),
        .running       (running),
        .even_data     (even_data),
        .odd_data      (odd_data),
        .even_address  (even_address),
        .odd_address   (odd_address),
        .read_pointer  (read_pointer),
        .first_valid   (first_valid),
        .first_poison  (first_poison),
        .first_ready   (first_ready),
        .first_word    (first_word),
        .first_adjust  (first_adjust),
        .second_valid  (second_valid),
        .second_poison (second_poison),
        .second_ready  (second_ready),
        .second_word   (second_word),
        .second_adjust (second_adjust),
        .pop_count     (pop_count),
        .realign_error (realign_error),
        .pay_data      (pay_data),
        .pay_os        (pay_os),
        .pay_poison    (pay_poison),
        .pay_fill      (pay_fill),
        .skp_inserted  (skp_inserted),
        .skp_deleted   (skp_deleted)
    );

    // transmit encoder
    tx_encode u_tx_encode (
        .tx_clk     (tx_clk),
        .tx_rst_n   (tx_rst_n),
        .tx_word    (tx_word),
        .pay_data   (pay_data),
        .pay_os     (pay_os),
        .pay_poison (pay_poison),
        .pay_fill   (pay_fill),
        .tx_data    (tx_data)
    );

    // correction log and registers
    wire [5:0]  log_count;
    wire [31:0] log_head;
    wire        log_pop;
    wire        ev_corrected;
    wire        ev_uncorrectable;
    wire        ev_codeword;
    wire        ev_log_overflow;

    corr_log #(.LOG_DEPTH(LOG_DEPTH)) u_corr_log (
        .rx_clk           (rx_clk),
        .rx_reset_n       (rx_reset_n),
        .cw_done          (cw_done),
        .cw_status        (cw_status),
        .cw_number        (cw_number),
        .cw_symbol        (cw_symbol),
        .cw_value         (cw_value),
        .tx_clk           (tx_clk),
        .tx_rst_n         (tx_rst_n),
        .rx_in_reset_tx   (rx_in_reset_tx),
        .scan_en          (scan_en),
        .log_pop          (log_pop),
        .log_count        (log_count),
        .log_head         (log_head),
        .ev_corrected     (ev_corrected),
        .ev_uncorrectable (ev_uncorrectable),
        .ev_codeword      (ev_codeword),
        .ev_log_overflow  (ev_log_overflow)
    );

    slice_regs u_slice_regs (
        .tx_clk            (tx_clk),
        .tx_rst_n          (tx_rst_n),
        .scan_en           (scan_en),
        .reg_req_valid     (reg_req_valid),
        .reg_req_write     (reg_req_write),
        .reg_req_addr      (reg_req_addr),
        .reg_req_wdata     (reg_req_wdata),
        .reg_rsp_valid     (reg_rsp_valid),
        .reg_rsp_rdata     (reg_rsp_rdata),
        .occupancy         (occupancy),
        .running           (running),
        .restarting        (restarting),
        .rx_in_reset_tx    (rx_in_reset_tx),
        .locked_tx         (locked_tx),
        .ev_framing_lost   (ev_framing_lost),
        .ev_overflow       (ev_overflow),
        .ev_underflow      (ev_underflow),
        .ev_restart        (ev_restart),
        .skp_inserted      (skp_inserted),
        .skp_deleted       (skp_deleted),
        .log_count         (log_count),
        .log_head          (log_head),
        .log_pop           (log_pop),
        .ev_corrected      (ev_corrected),
        .ev_uncorrectable  (ev_uncorrectable),
        .ev_codeword       (ev_codeword),
        .ev_log_overflow   (ev_log_overflow),
        .eb_target         (eb_target),
        .lane_enable       (lane_enable),
        .restart_pulse     (restart_pulse),
        .ctl_correct_en    (tx_correct_en),
        .ctl_confirm_count (tx_confirm_count),
        .ctl_loss_limit    (tx_loss_limit),
        .stat_lane_up      (stat_lane_up),
        .stat_event        (stat_event)
    );

    assign scan_out = 2'b00;

endmodule
