`timescale 1ns/1ps

module rtmr_slice_tb;

    localparam [39:0] ALIGN_WORD = 40'hE2_96_0F_5C_A3;
    localparam [7:0] SKP = 8'hB5;
    localparam [7:0] IDLE_FIRST = 8'hFF;

    localparam [5:0] R_ID = 6'h00;
    localparam [5:0] R_CTRL = 6'h01;
    localparam [5:0] R_EB_TARGET = 6'h02;
    localparam [5:0] R_STATUS = 6'h03;
    localparam [5:0] R_EVENTS = 6'h04;
    localparam [5:0] R_CNT_CORRECTED = 6'h05;
    localparam [5:0] R_CNT_UNCORRECTABLE = 6'h06;
    localparam [5:0] R_CNT_SKP_INSERTED = 6'h07;
    localparam [5:0] R_CNT_SKP_DELETED = 6'h08;
    localparam [5:0] R_CNT_RESTARTS = 6'h09;
    localparam [5:0] R_CNT_CODEWORDS = 6'h0A;
    localparam [5:0] R_LOG_STATUS = 6'h10;
    localparam [5:0] R_LOG_DATA = 6'h11;

    localparam [31:0] ID_VALUE = 32'h534C_0001;
    localparam [31:0] CTRL_RESET = 32'h0000_0425;

    localparam KIND_IDLE = 1;
    localparam KIND_SLIP = 2;

    localparam ACTION_CORRECT_OFF = 1;
    localparam ACTION_CORRECT_ON = 2;
    localparam ACTION_LOG_HOLD = 3;
    localparam ACTION_LOG_DRAIN = 4;

    localparam WAITING = 0;
    localparam RUNNING = 1;

    localparam RX_RING = 16384;

    // dut

    reg         rx_clk;
    reg         rx_rst_n;
    reg  [39:0] rx_data;
    reg         tx_clk;
    reg         tx_rst_n;
    wire [39:0] tx_data;
    reg         reg_req_valid;
    reg         reg_req_write;
    reg  [5:0]  reg_req_addr;
    reg  [31:0] reg_req_wdata;
    wire        reg_rsp_valid;
    wire [31:0] reg_rsp_rdata;
    wire        comp_req_valid;
    wire        comp_req_poison;
    wire [7:0]  comp_err;
    wire        comp_active;
    reg         comp_dec_valid;
    reg  [3:0]  comp_dec_adj;
    reg  [1:0]  comp_dec_tag;
    reg         comp_rsp_valid;
    reg         comp_rsp_apply;
    reg  [1:0]  comp_rsp_tag;
    wire        stat_lane_up;
    wire [2:0]  stat_event;
    reg         scan_en;
    reg         test_mode;
    reg  [1:0]  scan_in;
    wire [1:0]  scan_out;

    rtmr_slice dut (
        .rx_clk          (rx_clk),
        .rx_rst_n        (rx_rst_n),
        .rx_data         (rx_data),
        .tx_clk          (tx_clk),
        .tx_rst_n        (tx_rst_n),
        .tx_data         (tx_data),
        .reg_req_valid   (reg_req_valid),
        .reg_req_write   (reg_req_write),
        .reg_req_addr    (reg_req_addr),
        .reg_req_wdata   (reg_req_wdata),
        .reg_rsp_valid   (reg_rsp_valid),
        .reg_rsp_rdata   (reg_rsp_rdata),
        .comp_req_valid  (comp_req_valid),
        .comp_req_poison (comp_req_poison),
        .comp_err        (comp_err),
        .comp_active     (comp_active),
        .comp_dec_valid  (comp_dec_valid),
        .comp_dec_adj    (comp_dec_adj),
        .comp_dec_tag    (comp_dec_tag),
        .comp_rsp_valid  (comp_rsp_valid),
        .comp_rsp_apply  (comp_rsp_apply),
        .comp_rsp_tag    (comp_rsp_tag),
        .stat_lane_up    (stat_lane_up),
        .stat_event      (stat_event),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // run selection

    reg [8*16-1:0] test_name;
    reg [8*64-1:0] file_name;
    real period_ns;
    real tx_period;
    real rx_period;
    real rx_ppm;

    reg [39:0] rx_words [0:8191];
    reg [95:0] cw_info [0:255];
    reg [31:0] cfg [0:15];
    integer rx_count;
    integer rx_loop;
    integer cw_count;
    integer cw_loop;
    integer loop_bits;
    integer lock_cw;

    reg bench_never;

    initial bench_never = 1'b0;

    // the caller never resumes, so nothing after a failure can print a pass
    task finish_fail;
        begin
            $display("run %0s stopped at %0.1f ns", test_name, $realtime);
            $finish(0);
            wait (bench_never);
        end
    endtask

    task require;
        input             condition;
        input [8*72-1:0]  reason;
        begin
            if (!condition) begin
                $display("BENCH FAIL %0s", reason);
                finish_fail;
            end
        end
    endtask

    function integer ones;
        input [144:0] bits;
        integer k;
        begin
            ones = 0;
            for (k = 0; k < 145; k = k + 1) ones = ones + bits[k];
        end
    endfunction

    // clocks

    reg  rx_clk_enable;
    real rx_next_edge;
    real tx_next_edge;

    // clocks start after every variable has its first value, so that no edge at time 0
    // reaches the monitors
    initial begin
        #0.5;
        rx_clk = 1'b0;
        #0.5;
        rx_next_edge = 1.131;
        forever begin
            if (!rx_clk_enable) begin
                rx_clk = 1'b0;
                wait (rx_clk_enable);
                rx_next_edge = $realtime;
            end
            rx_next_edge = rx_next_edge + rx_period / 2.0;
            #(rx_next_edge - $realtime);
            rx_clk = ~rx_clk;
        end
    end

    initial begin
        #0.5;
        tx_clk = 1'b0;
        #0.5;
        tx_next_edge = 1.0;
        forever begin
            tx_next_edge = tx_next_edge + tx_period / 2.0;
            #(tx_next_edge - $realtime);
            tx_clk = ~tx_clk;
        end
    end

    integer tx_cycle;

    initial tx_cycle = 0;

    always @(posedge tx_clk) begin
        tx_cycle = tx_cycle + 1;
    end

    // case data

    function integer rx_file_index;
        input integer k;
        begin
            if (k < rx_count) rx_file_index = k;
            else rx_file_index = rx_loop + (k - rx_loop) % (rx_count - rx_loop);
        end
    endfunction

    function integer cw_file_index;
        input integer a;
        begin
            if (a < cw_count) cw_file_index = a;
            else cw_file_index = cw_loop + (a - cw_loop) % (cw_count - cw_loop);
        end
    endfunction

    function [95:0] info;
        input integer a;
        begin
            info = cw_info[cw_file_index(a)];
        end
    endfunction

    function integer cw_start;
        input integer a;
        begin
            if (a < cw_count) cw_start = cw_info[a][31:0];
            else cw_start = cw_info[cw_file_index(a)][31:0] + ((a - cw_loop) / (cw_count - cw_loop)) * loop_bits;
        end
    endfunction

    function [7:0] line_byte;
        input integer bit_position;
        reg [79:0] pair;
        integer k;
        begin
            k = bit_position / 40;
            pair = {rx_words[rx_file_index(k + 1)], rx_words[rx_file_index(k)]};
            line_byte = pair[bit_position % 40 +: 8];
        end
    endfunction

    function [1:0] cw_status;
        input integer a;
        reg [95:0] c;
        begin
            c = info(a);
            cw_status = c[73:72];
        end
    endfunction

    function [1:0] cw_kind;
        input integer a;
        reg [95:0] c;
        begin
            c = info(a);
            cw_kind = c[75:74];
        end
    endfunction

    // first flagged byte of a codeword with an OS or conditional mark, 0xFF without
    function [7:0] cw_place;
        input integer a;
        reg [95:0] c;
        begin
            c = info(a);
            cw_place = c[71:64];
        end
    endfunction

    function cw_conditional;
        input integer a;
        reg [95:0] c;
        begin
            c = info(a);
            cw_conditional = c[77];
        end
    endfunction

    function [3:0] cw_tag;
        input integer a;
        reg [95:0] c;
        begin
            c = info(a);
            cw_tag = c[87:84];
        end
    endfunction

    // payload byte j of codeword a as written to the elastic buffer
    task input_byte;
        input  integer a;
        input  integer j;
        output [7:0]   value;
        output         os;
        output         poison;
        reg    [95:0]  c;
        integer        first;
        integer        count;
        begin
            c = info(a);
            value = line_byte(cw_start(a) + 40 + 8 * j);
            if (c[73:72] == 2'd1 && 154 - c[39:32] == j) value = value ^ c[47:40];
            poison = c[73:72] == 2'd2;
            first = c[55:48];
            count = c[63:56];
            os = !poison && count != 0 && first < 145 && j >= first && j < first + count;
        end
    endtask

    // gf(2^8) and crc

    function [7:0] gf_mul;
        input [7:0] a;
        input [7:0] b;
        reg   [7:0] x;
        reg   [7:0] y;
        integer k;
        begin
            gf_mul = 8'd0;
            x = a;
            y = b;
            for (k = 0; k < 8; k = k + 1) begin
                if (y[0]) gf_mul = gf_mul ^ x;
                y = y >> 1;
                x = x[7] ? ((x << 1) ^ 8'h1D) : (x << 1);
            end
        end
    endfunction

    function [31:0] crc_byte;
        input [31:0] state;
        input [7:0]  data;
        integer k;
        begin
            crc_byte = state ^ {data, 24'd0};
            for (k = 0; k < 8; k = k + 1) begin
                crc_byte = crc_byte[31] ? ((crc_byte << 1) ^ 32'h04C1_1DB7) : (crc_byte << 1);
            end
        end
    endfunction

    // receive stream

    reg     rx_stream_on;
    integer rx_index;
    integer cw_at_pins;
    integer action_code;
    real    rx_time [0:RX_RING-1];

    initial begin
        rx_stream_on = 1'b0;
        rx_index = 0;
        cw_at_pins = 0;
        action_code = 0;
    end

    always @(negedge rx_clk) begin
        if (rx_stream_on) begin
            rx_data = rx_words[rx_file_index(rx_index)];
            rx_time[rx_index % RX_RING] = $realtime + rx_period / 2.0;
            while (40 * rx_index >= cw_start(cw_at_pins + 1)) begin
                cw_at_pins = cw_at_pins + 1;
                if (info(cw_at_pins) >> 88 != 0) action_code = info(cw_at_pins) >> 88;
            end
            rx_index = rx_index + 1;
        end else begin
            rx_data = 40'd0;
        end
    end

    // register port

    integer req_cycle [0:63];
    reg     req_write [0:63];
    reg [5:0]  req_addr [0:63];
    reg [31:0] req_wdata [0:63];
    integer req_id [0:63];
    integer req_head;
    integer req_fill;
    integer rsp_cycle [0:7];
    integer rsp_id [0:7];
    reg     rsp_write [0:7];
    integer rsp_head;
    integer rsp_fill;
    integer next_id;
    reg        req_silent [0:63];
    reg [31:0] result_data [0:255];
    reg        result_done [0:255];
    reg        queue_silent;
    integer    ids [0:63];
    integer    k_init;

    initial begin
        req_head = 0;
        req_fill = 0;
        rsp_head = 0;
        rsp_fill = 0;
        next_id = 0;
        queue_silent = 1'b0;
        for (k_init = 0; k_init < 256; k_init = k_init + 1) result_done[k_init] = 1'b0;
    end

    // a request with cycle -1 goes out as soon as nothing is outstanding; one
    // for a given cycle goes out in that cycle, and queue_silent marks one
    // that the slice must ignore because it falls inside a transmit reset
    task automatic reg_queue;
        input  integer cycle;
        input         write;
        input  [5:0]  addr;
        input  [31:0] wdata;
        output integer id;
        integer slot;
        begin
            if (req_fill == 64) begin
                $display("BENCH FAIL register request queue overflow");
                finish_fail;
            end
            id = next_id % 256;
            next_id = next_id + 1;
            result_done[id] = 1'b0;
            slot = (req_head + req_fill) % 64;
            req_cycle[slot] = cycle;
            req_write[slot] = write;
            req_addr[slot] = addr;
            req_wdata[slot] = wdata;
            req_id[slot] = id;
            req_silent[slot] = queue_silent;
            req_fill = req_fill + 1;
        end
    endtask

    task automatic reg_wait;
        input  integer id;
        output [31:0] data;
        begin
            while (!result_done[id]) @(negedge tx_clk);
            data = result_data[id];
        end
    endtask

    task automatic reg_read;
        input  [5:0]  addr;
        output [31:0] data;
        integer id;
        begin
            reg_queue(-1, 1'b0, addr, 32'd0, id);
            reg_wait(id, data);
        end
    endtask

    task automatic reg_write;
        input [5:0]  addr;
        input [31:0] wdata;
        integer id;
        reg [31:0] data;
        begin
            reg_queue(-1, 1'b1, addr, wdata, id);
            reg_wait(id, data);
        end
    endtask

    task automatic reg_expect;
        input [5:0]  addr;
        input [31:0] mask;
        input [31:0] value;
        reg [31:0] data;
        begin
            reg_read(addr, data);
            if ((data & mask) !== (value & mask)) begin
                $display("BENCH FAIL register 0x%02h read 0x%08h, expected 0x%08h under mask 0x%08h",
                         addr, data, value, mask);
                finish_fail;
            end
        end
    endtask

    // requests go out at the negedge of their cycle and are taken at the end of it
    always @(negedge tx_clk) begin
        if (!tx_rst_n) begin
            if (tx_cycle > 1 && (reg_rsp_valid !== 1'b0 || reg_rsp_rdata !== 32'd0)) begin
                $display("BENCH FAIL register response while tx_rst_n is low");
                finish_fail;
            end
        end else if (rsp_fill > 0 && rsp_cycle[rsp_head] == tx_cycle) begin
            if (reg_rsp_valid !== 1'b1) begin
                $display("BENCH FAIL no register response 2 cycles after the request");
                finish_fail;
            end
            if (rsp_write[rsp_head] && reg_rsp_rdata !== 32'd0) begin
                $display("BENCH FAIL write response carries data 0x%08h", reg_rsp_rdata);
                finish_fail;
            end
            result_data[rsp_id[rsp_head]] = reg_rsp_rdata;
            result_done[rsp_id[rsp_head]] = 1'b1;
            rsp_head = (rsp_head + 1) % 8;
            rsp_fill = rsp_fill - 1;
        end else if (reg_rsp_valid !== 1'b0) begin
            $display("BENCH FAIL register response without a request");
            finish_fail;
        end else if (reg_rsp_rdata !== 32'd0) begin
            $display("BENCH FAIL reg_rsp_rdata is 0x%08h while reg_rsp_valid is 0", reg_rsp_rdata);
            finish_fail;
        end

        reg_req_valid = 1'b0;
        reg_req_write = 1'b0;
        reg_req_addr = 6'd0;
        reg_req_wdata = 32'd0;
        if (req_fill > 0) begin
            if (req_cycle[req_head] >= 0 && req_cycle[req_head] < tx_cycle) begin
                $display("BENCH FAIL register request for cycle %0d missed", req_cycle[req_head]);
                finish_fail;
            end
            if (req_cycle[req_head] == tx_cycle || (req_cycle[req_head] < 0 && rsp_fill == 0 && tx_rst_n)) begin
                reg_req_valid = 1'b1;
                reg_req_write = req_write[req_head];
                reg_req_addr = req_addr[req_head];
                reg_req_wdata = req_wdata[req_head];
                if (req_silent[req_head]) begin
                    result_data[req_id[req_head]] = 32'd0;
                    result_done[req_id[req_head]] = 1'b1;
                end else begin
                    rsp_cycle[(rsp_head + rsp_fill) % 8] = tx_cycle + 2;
                    rsp_id[(rsp_head + rsp_fill) % 8] = req_id[req_head];
                    rsp_write[(rsp_head + rsp_fill) % 8] = req_write[req_head];
                    rsp_fill = rsp_fill + 1;
                end
                req_head = (req_head + 1) % 64;
                req_fill = req_fill - 1;
            end
        end
    end

    // arbiter, solo, with optional scripted decisions

    reg        arb_enable;
    integer    arb_band;
    reg        arb1_valid;
    reg        arb1_poison;
    reg signed [7:0] arb1_err;
    integer    arb1_epoch;
    reg        arb2_valid;
    reg        arb2_poison;
    reg signed [7:0] arb2_err;
    integer    arb2_epoch;
    reg [1:0]  arb_tag;
    integer    epoch;
    integer    epoch_requests;
    integer    epoch_first_request;
    integer    epoch_rise;
    integer    epoch_occupancy;
    integer    epoch_boundary;
    integer    requests_since_sync;
    integer    script_cursor;
    reg        cursor_poison_apply;
    integer    mark_cw;
    integer    script_epoch;

    integer    q_epoch [0:63];
    integer    q_kind [0:63];
    integer    q_apply [0:63];
    integer    q_adj [0:63];
    integer    q_head;
    integer    q_fill;
    integer    decisions_made;

    initial begin
        arb_enable = 1'b1;
        arb_band = 1;
        arb1_valid = 1'b0;
        arb2_valid = 1'b0;
        arb_tag = 2'd0;
        epoch = 0;
        epoch_requests = 0;
        epoch_first_request = -1;
        epoch_boundary = -1000000;
        requests_since_sync = 0;
        script_cursor = -1;
        cursor_poison_apply = 1'b0;
        script_epoch = -1;
        q_head = 0;
        q_fill = 0;
        decisions_made = 0;
        comp_dec_valid = 1'b0;
        comp_dec_adj = 4'd0;
        comp_dec_tag = 2'd0;
        comp_rsp_valid = 1'b0;
        comp_rsp_apply = 1'b0;
        comp_rsp_tag = 2'd0;
    end

    function integer decide;
        input integer err;
        begin
            if (!arb_enable) decide = 0;
            else if (err > arb_band) decide = (err - arb_band > 4) ? -4 : -(err - arb_band);
            else if (err < -arb_band) decide = (-arb_band - err > 4) ? 4 : -arb_band - err;
            else decide = 0;
        end
    endfunction

    // buffer words ahead of codeword a
    function integer buffer_index;
        input integer first;
        input integer a;
        integer k;
        begin
            buffer_index = 0;
            for (k = first; k < a; k = k + 1) begin
                if (cw_kind(k) != KIND_IDLE) buffer_index = buffer_index + 29;
            end
        end
    endfunction

    // next codeword from the cursor on whose mark is requested; a conditional mark
    // is requested only after a poisoned codeword that got apply = 0
    function integer next_requested;
        input integer from;
        input         poison_apply;
        reg   found;
        begin
            next_requested = from;
            found = 1'b0;
            while (!found) begin
                if (cw_kind(next_requested) != KIND_IDLE && (cw_status(next_requested) == 2'd2 ||
                    (cw_place(next_requested) != 8'hFF && !(cw_conditional(next_requested) && poison_apply)))) begin
                    found = 1'b1;
                end else begin
                    next_requested = next_requested + 1;
                end
            end
        end
    endfunction

    // marks that the scan passed during FILL get no request; the first request of a run
    // shows how far the scan had come when RUN began, and marks are 29 words apart
    task start_cursor;
        integer n;
        integer k;
        begin
            script_cursor = b_first_cw;
            while (buffer_index(b_first_cw, script_cursor) < epoch_boundary) script_cursor = script_cursor + 1;
            cursor_poison_apply = 1'b0;
            for (n = 0; n < q_fill; n = n + 1) begin
                k = (q_head + n) % 64;
                if (q_epoch[k] == epoch) begin
                    mark_cw = next_requested(script_cursor, cursor_poison_apply);
                    if (cw_status(mark_cw) == 2'd2) cursor_poison_apply = q_apply[k];
                    script_cursor = mark_cw + 1;
                end
            end
        end
    endtask

    reg        is_offsets;
    reg        force_enable;
    integer    force_adj;
    reg        withhold_next;
    reg        inject_comp;
    reg        scripted;
    integer    script_adj;
    reg [95:0] script_info;

    initial begin
        inject_comp = 1'b0;
        force_enable = 1'b0;
        force_adj = 0;
        withhold_next = 1'b0;
    end

    always @(negedge tx_clk) begin
        comp_dec_valid = 1'b0;
        comp_dec_adj = 4'd0;
        comp_dec_tag = 2'd0;
        comp_rsp_valid = 1'b0;
        comp_rsp_apply = 1'b0;
        comp_rsp_tag = 2'd0;
        if (!tx_rst_n) begin
            arb1_valid = 1'b0;
            arb2_valid = 1'b0;
            arb_tag = 2'd0;
            if (inject_comp) begin
                comp_dec_valid = 1'b1;
                comp_dec_adj = 4'd3;
                comp_rsp_valid = 1'b1;
                comp_rsp_apply = 1'b1;
            end
        end else begin
            if (arb2_valid) begin
                scripted = 1'b0;
                script_adj = 0;
                mark_cw = -1;
                if (script_epoch == epoch && arb2_epoch == epoch) begin
                    if (script_cursor < 0) start_cursor;
                    mark_cw = next_requested(script_cursor, cursor_poison_apply);
                    script_info = info(mark_cw);
                    if (script_info[76]) begin
                        scripted = 1'b1;
                        script_adj = $signed(script_info[83:80]);
                    end
                end
                if (is_offsets && script_epoch == epoch) begin
                    scripted = 1'b1;
                    if (requests_since_sync < 150) script_adj = 1;
                    else if (requests_since_sync < 184) script_adj = -4;
                    else scripted = 1'b0;
                end
                if (force_enable) begin
                    scripted = 1'b1;
                    script_adj = force_adj;
                end
                if (script_epoch == epoch) requests_since_sync = requests_since_sync + 1;

                comp_rsp_valid = 1'b1;
                if (withhold_next && !arb2_poison) begin
                    withhold_next = 1'b0;
                    comp_rsp_valid = 1'b0;
                    comp_rsp_apply = 1'b0;
                    script_adj = 0;
                end else if (arb2_poison && !scripted) begin
                    comp_rsp_apply = 1'b0;
                    comp_rsp_tag = 2'd0;
                    script_adj = 0;
                end else begin
                    if (!scripted) script_adj = decide(arb2_err);
                    comp_dec_valid = 1'b1;
                    comp_dec_adj = script_adj;
                    comp_dec_tag = arb_tag;
                    comp_rsp_apply = 1'b1;
                    comp_rsp_tag = arb_tag;
                    arb_tag = arb_tag + 2'd1;
                end
                if (q_fill == 64) begin
                    $display("BENCH FAIL decision queue overflow");
                    finish_fail;
                end
                q_epoch[(q_head + q_fill) % 64] = arb2_epoch;
                q_kind[(q_head + q_fill) % 64] = arb2_poison;
                    q_apply[(q_head + q_fill) % 64] = comp_rsp_apply;
                    q_adj[(q_head + q_fill) % 64] = script_adj;
                q_fill = q_fill + 1;
                if (arb2_epoch == epoch) epoch_requests = epoch_requests + 1;
                decisions_made = decisions_made + 1;
                if (mark_cw >= 0) begin
                    if (cw_status(mark_cw) == 2'd2) cursor_poison_apply = comp_rsp_apply;
                    script_cursor = mark_cw + 1;
                end
            end
            arb2_valid = arb1_valid;
            arb2_poison = arb1_poison;
            arb2_err = arb1_err;
            arb2_epoch = arb1_epoch;

            if (comp_req_valid === 1'b1 && comp_active !== 1'b1) begin
                $display("BENCH FAIL compensation request while comp_active is 0");
                finish_fail;
            end
            if (comp_req_valid === 1'b1 && epoch_first_request < 0) begin
                epoch_first_request = tx_cycle;
                epoch_boundary = epoch_occupancy + (tx_cycle - epoch_rise) * 29 / 32 - 14;
            end
            arb1_valid = comp_req_valid === 1'b1;
            arb1_poison = comp_req_poison;
            arb1_err = comp_err;
            arb1_epoch = epoch;
        end
    end

    // lane state seen at the pins

    reg     active_seen;
    reg     active_before;
    reg     restart_pending;
    integer restarts_seen;
    integer runs_started;
    integer run_start_cycle;
    integer event_count [0:2];
    integer occupancy_min;
    integer occupancy_max;
    integer target_words;
    integer lane_up_errors;
    integer occupancy_now;

    initial begin
        active_seen = 1'b0;
        active_before = 1'b0;
        restart_pending = 1'b0;
        restarts_seen = 0;
        runs_started = 0;
        run_start_cycle = 0;
        event_count[0] = 0;
        event_count[1] = 0;
        event_count[2] = 0;
        occupancy_min = 64;
        occupancy_max = 0;
        target_words = 32;
        lane_up_errors = 0;
    end

    always @(negedge tx_clk) begin
        if (!tx_rst_n) begin
            if (active_seen) begin
                epoch = epoch + 1;
                restart_pending = 1'b1;
            end
            active_seen = 1'b0;
        end else begin
            if (active_seen && comp_active !== 1'b1) begin
                epoch = epoch + 1;
                epoch_requests = 0;
                restart_pending = 1'b1;
                restarts_seen = restarts_seen + 1;
            end
            if (!active_seen && comp_active === 1'b1) begin
                runs_started = runs_started + 1;
                run_start_cycle = tx_cycle;
                epoch_requests = 0;
                epoch_first_request = -1;
                epoch_boundary = -1000000;
                epoch_rise = tx_cycle;
                epoch_occupancy = $signed(comp_err) + target_words;
            end
            active_before = active_seen;
            active_seen = comp_active === 1'b1;

            if (active_seen && tx_cycle > run_start_cycle + 64) begin
                occupancy_now = $signed(comp_err) + target_words;
                if (occupancy_now < occupancy_min) occupancy_min = occupancy_now;
                if (occupancy_now > occupancy_max) occupancy_max = occupancy_now;
            end
            if (stat_lane_up === 1'b1 && !active_before) lane_up_errors = lane_up_errors + 1;
            if (stat_event[0] === 1'b1) event_count[0] = event_count[0] + 1;
            if (stat_event[1] === 1'b1) event_count[1] = event_count[1] + 1;
            if (stat_event[2] === 1'b1) event_count[2] = event_count[2] + 1;
        end
    end

    // expected output stream

    integer b_cw;
    integer b_first_cw;
    integer b_epoch;
    integer b_settled;
    reg     b_poison_apply;
    integer b_byte;
    integer b_delete;
    integer b_remove;
    integer b_fix_cw;
    integer b_fix_amount;
    reg     b_garbage;
    integer in_count;
    integer out_count;
    integer total_inserted;
    integer total_deleted;
    reg [144:0] offset_seen;
    reg [24:0]  delete_seen;
    reg [15:0]  tag_seen;

    reg [7:0] f_value [0:63];
    reg       f_os [0:63];
    reg       f_poison [0:63];
    reg       f_known [0:63];
    integer   f_cw [0:63];
    integer   f_byte [0:63];
    integer   f_head;
    integer   f_fill;

    initial begin
        offset_seen = 145'd0;
        delete_seen = 25'd0;
        tag_seen = 16'd0;
        total_inserted = 0;
        total_deleted = 0;
        b_settled = 0;
        f_head = 0;
        f_fill = 0;
    end

    task push_expected;
        input [7:0]   value;
        input         os;
        input         poison;
        input         known;
        input integer a;
        input integer j;
        integer slot;
        integer offset;
        begin
            slot = (f_head + f_fill) % 64;
            f_value[slot] = value;
            f_os[slot] = os;
            f_poison[slot] = poison;
            f_known[slot] = known;
            f_cw[slot] = a;
            f_byte[slot] = j;
            f_fill = f_fill + 1;
            if (a >= 0) begin
                offset = ((out_count - in_count) % 145 + 145) % 145;
                offset_seen[offset] = 1'b1;
            end
            out_count = out_count + 1;
        end
    endtask

    task take_decision;
        input  integer kind;
        output integer apply;
        output integer adj;
        begin
            if (buffer_index(b_first_cw, b_cw) < epoch_occupancy + 3 &&
                (epoch_first_request < 0 && b_epoch == epoch || buffer_index(b_first_cw, b_cw) < epoch_boundary)) begin
                apply = 0;
                adj = 0;
                b_settled = b_settled + 1;
            end else if (restart_pending && (q_fill == 0 || q_epoch[q_head] != b_epoch)) begin
                // the run ended before this mark was scanned, so its byte lies past the cut
                apply = 0;
                adj = 0;
            end else begin
                pop_decision(kind, apply, adj);
            end
        end
    endtask

    task pop_decision;
        input  integer kind;
        output integer apply;
        output integer adj;
        begin
            if (q_fill == 0) begin
                $display("BENCH FAIL no compensation request for the %0s mark of codeword %0d",
                         kind ? "poison" : "OS", b_cw);
                finish_fail;
            end
            if (q_epoch[q_head] != b_epoch) begin
                $display("BENCH FAIL decision of another run for the mark of codeword %0d", b_cw);
                finish_fail;
            end
            if (q_kind[q_head] != kind) begin
                $display("BENCH FAIL request kind %0d does not match the mark of codeword %0d",
                         q_kind[q_head], b_cw);
                finish_fail;
            end
            apply = q_apply[q_head];
            adj = q_adj[q_head];
            q_head = (q_head + 1) % 64;
            q_fill = q_fill - 1;
        end
    endtask

    task advance_input;
        begin
            in_count = in_count + 1;
            b_byte = b_byte + 1;
            if (b_byte == 145) begin
                b_byte = 0;
                b_cw = b_cw + 1;
            end
        end
    endtask

    task step_input;
        reg [7:0] value;
        reg       os;
        reg       poison;
        integer   apply;
        integer   adj;
        integer   n;
        integer   offset;
        begin
            if (b_garbage) begin
                push_expected(8'd0, 1'b0, 1'b1, 1'b0, -1, 0);
            end else if (b_byte == 0 && cw_kind(b_cw) == KIND_IDLE) begin
                b_cw = b_cw + 1;
            end else if (b_byte == 0 && cw_kind(b_cw) == KIND_SLIP && b_cw != b_first_cw) begin
                b_garbage = 1'b1;
            end else begin
                input_byte(b_cw, b_byte, value, os, poison);

                if (b_byte == 0 && poison) begin
                    take_decision(1, apply, adj);
                    b_poison_apply = apply != 0;
                    if (apply != 0 && adj != 0) begin
                        b_fix_cw = b_cw;
                        b_fix_amount = b_fix_amount + adj;
                    end
                    if (apply == 0 && (cw_tag(b_cw) == 1 || cw_tag(b_cw) == 2)) tag_seen[cw_tag(b_cw)] = 1'b1;
                end

                // a delete that ran out of flagged bytes finishes in the poisoned codeword
                if (b_delete > 0 && !(os && value == SKP)) begin
                    if (b_byte == 0 && poison) begin
                        b_fix_cw = b_cw;
                        b_fix_amount = b_fix_amount - b_delete;
                        tag_seen[cw_tag(b_cw - 1)] = 1'b1;
                    end else begin
                        $display("BENCH FAIL bench cannot place %0d deleted symbols at codeword %0d", b_delete, b_cw);
                        finish_fail;
                    end
                    b_delete = 0;
                end

                if (poison && b_byte == 140 && b_fix_cw == b_cw && b_fix_amount != 0) begin
                    if (b_fix_amount < -5) b_fix_amount = -5;
                    if (b_fix_amount > 0) begin
                        for (n = 0; n < b_fix_amount; n = n + 1) push_expected(SKP, 1'b0, 1'b1, 1'b1, -1, 0);
                        total_inserted = total_inserted + b_fix_amount;
                        if (cw_tag(b_cw) == 5) tag_seen[5] = 1'b1;
                    end else begin
                        b_remove = -b_fix_amount;
                        total_deleted = total_deleted + b_remove;
                        if (cw_tag(b_cw) == 6) tag_seen[6] = 1'b1;
                    end
                    b_fix_amount = 0;
                    b_fix_cw = -1;
                end

                if (b_remove > 0) begin
                    b_remove = b_remove - 1;
                    advance_input;
                end else begin
                    adj = 0;
                    if (!poison && cw_place(b_cw) == b_byte && cw_conditional(b_cw) && b_poison_apply) begin
                        if (cw_tag(b_cw) == 9) tag_seen[9] = 1'b1;
                    end else if (!poison && cw_place(b_cw) == b_byte) begin
                        take_decision(0, apply, adj);
                        if (apply == 0) adj = 0;
                        if (adj == -4) begin
                            offset = ((out_count - in_count) % 145 + 145) % 145;
                            delete_seen[(b_byte % 5) * 5 + offset % 5] = 1'b1;
                        end
                        if (adj > 0 && (cw_tag(b_cw) == 3 || cw_tag(b_cw) == 8)) tag_seen[cw_tag(b_cw)] = 1'b1;
                        if (adj < 0) b_delete = -adj;
                    end
                    if (b_delete > 0 && os && value == SKP) begin
                        b_delete = b_delete - 1;
                        total_deleted = total_deleted + 1;
                        advance_input;
                    end else begin
                        push_expected(value, os, poison, 1'b1, b_cw, b_byte);
                        if (adj > 0) begin
                            for (n = 0; n < adj; n = n + 1) push_expected(SKP, 1'b1, poison, 1'b1, -1, 0);
                            total_inserted = total_inserted + adj;
                        end
                        advance_input;
                    end
                end
            end
        end
    endtask

    task pop_expected;
        output [7:0]   value;
        output         os;
        output         poison;
        output         known;
        output integer a;
        output integer j;
        begin
            while (f_fill == 0) step_input;
            value = f_value[f_head];
            os = f_os[f_head];
            poison = f_poison[f_head];
            known = f_known[f_head];
            a = f_cw[f_head];
            j = f_byte[f_head];
            f_head = (f_head + 1) % 64;
            f_fill = f_fill - 1;
        end
    endtask

    task start_stream;
        input integer a;
        begin
            b_cw = a;
            b_first_cw = a;
            b_byte = 0;
            b_delete = 0;
            b_remove = 0;
            b_fix_cw = -1;
            b_fix_amount = 0;
            b_garbage = 1'b0;
            b_poison_apply = 1'b0;
            in_count = 0;
            out_count = 0;
            f_fill = 0;
        end
    endtask

    // output monitor

    reg [39:0] out_words [0:31];
    real       out_time [0:31];
    integer    out_word;
    integer    reset_cycle;
    integer    check_state;
    integer    search_from;
    integer    syncs;
    integer    data_checked;
    integer    idle_checked;
    integer    cut_checked;
    integer    window_codewords;
    integer    window_data;
    real       window_start;
    real       window_end;
    reg        measure_latency;
    real       latency_max;
    integer    latency_bytes;
    reg [7:0]  symbols [0:154];
    reg [7:0]  exp_value [0:144];

    initial begin
        b_cw = 0;
        out_word = -1;
        reset_cycle = 0;
        check_state = WAITING;
        search_from = 0;
        syncs = 0;
        data_checked = 0;
        idle_checked = 0;
        cut_checked = 0;
        window_codewords = 0;
        window_data = 0;
        measure_latency = 1'b0;
        latency_max = 0.0;
        latency_bytes = 0;
    end

    task try_sync;
        integer a;
        integer j;
        integer found;
        reg [7:0] value;
        reg os;
        reg poison;
        reg match;
        begin
            found = -1;
            for (a = search_from; a < search_from + 48 && found < 0; a = a + 1) begin
                if (cw_kind(a) != KIND_IDLE) begin
                    match = 1'b1;
                    for (j = 0; j < 5; j = j + 1) begin
                        input_byte(a, j, value, os, poison);
                        if (os || value != symbols[j]) match = 1'b0;
                    end
                    if (match) found = a;
                end
            end
            if (found < 0) begin
                $display("BENCH FAIL output codeword matches no input codeword from %0d on", search_from);
                finish_fail;
            end
            start_stream(found);
            b_epoch = epoch;
            while (q_fill > 0 && q_epoch[q_head] != epoch) begin
                q_head = (q_head + 1) % 64;
                q_fill = q_fill - 1;
            end
            script_epoch = epoch;
            requests_since_sync = epoch_requests;
            script_cursor = -1;
            if (epoch_requests > 0) start_cursor;
            syncs = syncs + 1;
            check_state = RUNNING;
            restart_pending = 1'b0;
        end
    endtask

    task check_codeword;
        integer j;
        integer w;
        integer a;
        integer src;
        integer first;
        integer count;
        integer exp_first;
        integer exp_count;
        integer mismatch;
        integer cut;
        reg [31:0] crc;
        reg [31:0] sent_crc;
        reg [7:0] s [0:3];
        reg [7:0] value;
        reg os;
        reg poison;
        reg known;
        reg inverted;
        reg exp_poisoned;
        real latency;
        begin
            for (w = 1; w < 32; w = w + 1) begin
                for (j = 0; j < 5; j = j + 1) symbols[5 * (w - 1) + j] = out_words[w][8 * j +: 8];
            end

            s[0] = 8'd0;
            s[1] = 8'd0;
            s[2] = 8'd0;
            s[3] = 8'd0;
            for (j = 0; j < 155; j = j + 1) begin
                s[0] = s[0] ^ symbols[j];
                s[1] = gf_mul(s[1], 8'h02) ^ symbols[j];
                s[2] = gf_mul(s[2], 8'h04) ^ symbols[j];
                s[3] = gf_mul(s[3], 8'h08) ^ symbols[j];
            end
            if (s[0] != 0 || s[1] != 0 || s[2] != 0 || s[3] != 0) begin
                $display("BENCH FAIL output codeword with non-zero syndromes %02h %02h %02h %02h",
                         s[0], s[1], s[2], s[3]);
                finish_fail;
            end
            crc = 32'hFFFF_FFFF;
            for (j = 0; j < 147; j = j + 1) crc = crc_byte(crc, symbols[j]);
            sent_crc = {symbols[147], symbols[148], symbols[149], symbols[150]};
            if (sent_crc == crc) inverted = 1'b0;
            else if (sent_crc == ~crc) inverted = 1'b1;
            else begin
                $display("BENCH FAIL output codeword CRC 0x%08h, computed 0x%08h", sent_crc, crc);
                finish_fail;
            end
            first = symbols[145];
            count = symbols[146];

            // idle
            if (first == IDLE_FIRST) begin
                if (inverted || count != 0) begin
                    $display("BENCH FAIL malformed idle codeword");
                    finish_fail;
                end
                for (j = 0; j < 145; j = j + 1) begin
                    if (symbols[j] != 0) begin
                        $display("BENCH FAIL idle codeword with payload byte %0d = 0x%02h", j, symbols[j]);
                        finish_fail;
                    end
                end
                if (check_state == RUNNING) begin
                    if (!restart_pending) begin
                        $display("BENCH FAIL idle codeword while the lane runs");
                        finish_fail;
                    end
                    check_state = WAITING;
                    search_from = b_cw;
                end
                idle_checked = idle_checked + 1;
                window_codewords = window_codewords + 1;
            end else begin
                if (check_state == WAITING) try_sync;

                mismatch = -1;
                exp_poisoned = 1'b0;
                exp_first = 0;
                exp_count = 0;
                for (j = 0; j < 145; j = j + 1) begin
                    pop_expected(value, os, poison, known, a, src);
                    exp_value[j] = value;
                    if (poison) exp_poisoned = 1'b1;
                    if (os) begin
                        if (exp_count == 0) exp_first = j;
                        exp_count = exp_count + 1;
                    end
                    if (known && value != symbols[j] && mismatch < 0) mismatch = j;
                    if (measure_latency && a >= 0) begin
                        latency = (out_time[1 + j / 5] - rx_time[((cw_start(a) + 47 + 8 * src) / 40) % RX_RING]) / tx_period;
                        if (latency > latency_max) latency_max = latency;
                        latency_bytes = latency_bytes + 1;
                    end
                end

                if (mismatch >= 0 || exp_poisoned != inverted || exp_first != first || exp_count != count) begin
                    cut = 145;
                    while (cut > 0 && symbols[cut - 1] == 0) cut = cut - 1;
                    if (restart_pending && inverted && (mismatch < 0 || mismatch >= cut)) begin
                        cut_checked = cut_checked + 1;
                    end else begin
                        if (mismatch >= 0) begin
                            $display("BENCH FAIL output byte %0d is 0x%02h, expected 0x%02h (input codeword %0d)",
                                     mismatch, symbols[mismatch], exp_value[mismatch], b_cw);
                        end
                        $display("BENCH FAIL output descriptor %0d/%0d poisoned %0d, expected %0d/%0d poisoned %0d (input codeword %0d)",
                                 first, count, inverted, exp_first, exp_count, exp_poisoned, b_cw);
                        finish_fail;
                    end
                end else begin
                    data_checked = data_checked + 1;
                end
                window_codewords = window_codewords + 1;
                window_data = window_data + 1;
            end
        end
    endtask

    always @(negedge tx_clk) begin
        if (!tx_rst_n) begin
            if (tx_cycle > 2 && tx_data !== 40'd0) begin
                $display("BENCH FAIL tx_data is not 0 in reset");
                finish_fail;
            end
            out_word = -1;
            reset_cycle = tx_cycle;
            check_state = WAITING;
            search_from = b_cw;
        end else if (out_word < 0) begin
            if (tx_data === ALIGN_WORD) begin
                if (tx_cycle != reset_cycle + 3) begin
                    $display("BENCH FAIL first alignment word in cycle %0d after reset, expected 3",
                             tx_cycle - reset_cycle);
                    finish_fail;
                end
                out_words[0] = tx_data;
                out_time[0] = $realtime + tx_period / 2.0;
                out_word = 1;
            end else if (tx_cycle > reset_cycle + 3) begin
                $display("BENCH FAIL no alignment word after the transmit reset");
                finish_fail;
            end
        end else begin
            if (out_word == 0 && tx_data !== ALIGN_WORD) begin
                $display("BENCH FAIL output framing lost, word 0 is 0x%010h", tx_data);
                finish_fail;
            end
            out_words[out_word] = tx_data;
            out_time[out_word] = $realtime + tx_period / 2.0;
            out_word = out_word + 1;
            if (out_word == 32) begin
                out_word = 0;
                if (window_codewords == 0) window_start = out_time[0];
                check_codeword;
                window_end = out_time[31];
            end
        end
    end

    // log readout

    reg     log_poll;
    integer log_next_cw;
    integer log_read;
    integer log_skips;

    initial begin
        log_poll = 1'b0;
        log_next_cw = 0;
        log_read = 0;
        log_skips = 0;
    end

    // the search stops after two passes of the file, so a loop without corrected codewords ends
    function integer next_corrected;
        input integer a;
        begin
            next_corrected = a;
            while (cw_status(next_corrected) != 2'd1 && next_corrected < a + 2 * cw_count) begin
                next_corrected = next_corrected + 1;
            end
        end
    endfunction

    function [31:0] log_entry;
        input integer a;
        reg [95:0] c;
        reg [14:0] number;
        begin
            c = info(a);
            number = a - lock_cw;
            log_entry = {1'b1, number, c[39:32], c[47:40]};
        end
    endfunction

    // skip_ok allows entries lost to a full log before this one
    task check_log_entry;
        input [31:0] data;
        input        skip_ok;
        integer a;
        integer limit;
        begin
            a = next_corrected(log_next_cw);
            limit = a + 64;
            if (skip_ok) begin
                while (log_entry(a) != data && a < limit) a = next_corrected(a + 1);
                if (a != next_corrected(log_next_cw)) log_skips = log_skips + 1;
            end
            if (log_entry(a) != data) begin
                $display("BENCH FAIL log entry 0x%08h, expected 0x%08h", data, log_entry(a));
                finish_fail;
            end
            log_next_cw = a + 1;
            log_read = log_read + 1;
        end
    endtask

    initial begin : log_poller
        reg [31:0] data;
        forever begin
            @(negedge tx_clk);
            if (log_poll) begin
                reg_read(R_LOG_DATA, data);
                if (data[31]) check_log_entry(data, 1'b0);
                else if (data != 0) begin
                    $display("BENCH FAIL empty log read 0x%08h", data);
                    finish_fail;
                end
                repeat (17) @(negedge tx_clk);
            end
        end
    end

    // helpers

    task wait_tx;
        input integer n;
        begin
            repeat (n) @(negedge tx_clk);
        end
    endtask

    task wait_data;
        input integer n;
        integer goal;
        begin
            goal = data_checked + n;
            while (data_checked < goal) @(negedge tx_clk);
        end
    endtask

    task wait_line;
        input integer a;
        begin
            while (cw_at_pins < a) @(negedge tx_clk);
        end
    endtask

    task wait_resync;
        input integer previous;
        begin
            while (syncs <= previous) @(negedge tx_clk);
        end
    endtask

    task expect_count;
        input [5:0]   addr;
        input integer value;
        reg [31:0] data;
        begin
            reg_read(addr, data);
            if (data != value) begin
                $display("BENCH FAIL register 0x%02h counts %0d, expected %0d", addr, data, value);
                finish_fail;
            end
        end
    endtask

    // reads of one register in consecutive cycles; returns the first access cycle
    // whose value differs from the first read under mask
    task automatic find_change;
        input  [5:0]  addr;
        input  [31:0] mask;
        input  integer span;
        output integer changed;
        integer ids [0:63];
        integer start;
        integer n;
        reg [31:0] data;
        reg [31:0] first_value;
        begin
            start = tx_cycle + 4;
            for (n = 0; n < span; n = n + 1) reg_queue(start + n, 1'b0, addr, 32'd0, ids[n]);
            changed = -1;
            for (n = 0; n < span; n = n + 1) begin
                reg_wait(ids[n], data);
                if (n == 0) first_value = data & mask;
                else if (changed < 0 && (data & mask) != first_value) changed = start + n + 1;
            end
        end
    endtask

    // first cycle of the 32-cycle phase of cycle at least margin cycles ahead
    function integer next_phase;
        input integer cycle;
        input integer margin;
        begin
            next_phase = cycle;
            while (next_phase < tx_cycle + margin) next_phase = next_phase + 32;
        end
    endfunction

    task automatic write_at;
        input integer cycle;
        input [5:0]   addr;
        input [31:0]  wdata;
        integer id;
        reg [31:0] data;
        begin
            reg_queue(cycle - 1, 1'b1, addr, wdata, id);
            reg_wait(id, data);
        end
    endtask

    task automatic read_at;
        input  integer cycle;
        input  [5:0]   addr;
        output [31:0]  data;
        integer id;
        begin
            reg_queue(cycle - 1, 1'b0, addr, 32'd0, id);
            reg_wait(id, data);
        end
    endtask

    // load and start

    task load_case;
        begin
            $sformat(file_name, "tests/cases/%0s_rx.hex", test_name);
            $readmemh(file_name, rx_words);
            $sformat(file_name, "tests/cases/%0s_cw.hex", test_name);
            $readmemh(file_name, cw_info);
            $sformat(file_name, "tests/cases/%0s_cfg.hex", test_name);
            $readmemh(file_name, cfg);
            if (^cfg[5] === 1'bx || cfg[0] < 64 || cfg[0] > 8192 || cfg[2] < 4 || cfg[2] > 256) begin
                $display("BENCH FAIL case files of run %0s missing or malformed", test_name);
                finish_fail;
            end
            rx_count = cfg[0];
            rx_loop = cfg[1];
            cw_count = cfg[2];
            cw_loop = cfg[3];
            loop_bits = cfg[4];
            lock_cw = cfg[5];
            if (^rx_words[rx_count - 1] === 1'bx || ^cw_info[cw_count - 1] === 1'bx) begin
                $display("BENCH FAIL case files of run %0s are short", test_name);
                finish_fail;
            end
        end
    endtask

    // the reset rises just after a negedge, and a read is taken in the first cycle out of it
    task release_tx;
        input  [5:0]  addr;
        output [31:0] data;
        integer id;
        begin
            @(negedge tx_clk);
            reg_queue(tx_cycle + 1, 1'b0, addr, 32'd0, id);
            @(negedge tx_clk);
            #(0.1 * tx_period);
            tx_rst_n = 1'b1;
            reg_wait(id, data);
        end
    endtask

    task release_rx;
        begin
            repeat (8) @(negedge rx_clk);
            rx_rst_n = 1'b1;
            repeat (8) @(negedge rx_clk);
            rx_stream_on = 1'b1;
        end
    endtask

    task start_lane;
        reg [31:0] data;
        begin
            wait_tx(8);
            release_tx(R_ID, data);
            if (data != ID_VALUE) begin
                $display("BENCH FAIL ID read 0x%08h in the first cycle after the transmit reset", data);
                finish_fail;
            end
            release_rx;
        end
    endtask

    task finish_pass;
        begin
            require(lane_up_errors == 0, "stat_lane_up high when comp_active was 0 the cycle before");
            $display("checked %0d data, %0d idle and %0d cut codewords, %0d syncs, %0d decisions, %0d marks settled in FILL",
                     data_checked, idle_checked, cut_checked, syncs, decisions_made, b_settled);
            $display("BENCH PASS");
            $finish(0);
        end
    endtask

    initial begin
        rx_clk_enable = 1'b1;
        rx_rst_n = 1'b0;
        tx_rst_n = 1'b0;
        rx_data = 40'd0;
        reg_req_valid = 1'b0;
        reg_req_write = 1'b0;
        reg_req_addr = 6'd0;
        reg_req_wdata = 32'd0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 2'b00;
        rx_ppm = 0.0;
        period_ns = 1.0;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            if (period_ns <= 0.0) period_ns = 1.0;
        end
        tx_period = period_ns;
        rx_period = period_ns;
        is_offsets = test_name == "offsets";
    end

    initial begin
        #1;
        #(80000.0 * period_ns);
        $display("BENCH FAIL watchdog after %0.1f ns", $realtime);
        $finish(0);
    end

    // runs

    integer n;
    integer cycle;
    integer step;
    integer prior;
    integer depth;
    reg [31:0] data;
    integer status_sum;
    real occupancy_mean;
    real gap;
    real gap_min;
    real gap_max;
    integer sweep_base;
    reg [31:0] gap_seen;

    initial begin
        #2;
        load_case;

        if (test_name == "workload") begin
            // equal periods and no adjustment, so every output byte is one input byte
            arb_enable = 1'b0;
            start_lane;
            wait_resync(0);
            wait_data(8);
            reg_expect(R_STATUS, 32'h0000_000F, 32'h0000_0006);

            // occupancy read at every phase of the 32-cycle codeword
            cycle = tx_cycle + 4;
            for (n = 0; n < 32; n = n + 1) reg_queue(cycle + 5 * n, 1'b0, R_STATUS, 32'd0, ids[n]);
            status_sum = 0;
            for (n = 0; n < 32; n = n + 1) begin
                reg_wait(ids[n], data);
                status_sum = status_sum + data[14:8];
            end
            occupancy_mean = status_sum / 32.0;

            wait_data(1);
            window_codewords = 0;
            window_data = 0;
            measure_latency = 1'b1;
            wait_data(150);
            measure_latency = 1'b0;
            require(restarts_seen == 0 && syncs == 1, "lane restarted during the workload");
            expect_count(R_CNT_RESTARTS, 0);
            expect_count(R_CNT_SKP_INSERTED, 0);
            expect_count(R_CNT_SKP_DELETED, 0);
            $display("occupancy %0.2f words, latency with fill %0.2f cycles over %0d bytes",
                     occupancy_mean, latency_max, latency_bytes);
            $display("FIGURE throughput_gbps %0.1f",
                     40.0 * 32 * window_data / (window_end - window_start + tx_period));
            $display("FIGURE latency_cycles %0.1f", latency_max - occupancy_mean * 32.0 / 29.0);
            finish_pass;
        end

        else if (test_name == "errors") begin
            start_lane;
            log_next_cw = lock_cw;
            log_poll = 1'b1;
            while (cw_at_pins < cw_count - 2) begin
                @(negedge tx_clk);
                if (action_code != 0) begin
                    step = action_code;
                    action_code = 0;
                    case (step)
                        // receive-side fields change only while the lane is disabled
                        ACTION_CORRECT_OFF: begin
                            reg_write(R_CTRL, CTRL_RESET & ~32'h1);
                            reg_write(R_CTRL, CTRL_RESET & ~32'h5);
                            reg_write(R_CTRL, CTRL_RESET & ~32'h4);
                        end
                        ACTION_CORRECT_ON: begin
                            reg_write(R_CTRL, CTRL_RESET & ~32'h5);
                            reg_write(R_CTRL, CTRL_RESET & ~32'h1);
                            reg_write(R_CTRL, CTRL_RESET);
                        end
                        ACTION_LOG_HOLD: log_poll = 1'b0;
                        ACTION_LOG_DRAIN: begin
                            wait_tx(20);
                            reg_read(R_LOG_STATUS, data);
                            depth = data;
                            require(depth >= 8 && depth <= 32, "log not full after 44 corrected codewords");
                            reg_expect(R_EVENTS, 32'h20, 32'h20);
                            for (n = 0; n < depth; n = n + 1) begin
                                reg_read(R_LOG_DATA, data);
                                check_log_entry(data, 1'b0);
                            end
                            reg_read(R_LOG_DATA, data);
                            if (!data[31]) begin
                                wait_tx(40);
                                reg_read(R_LOG_DATA, data);
                            end
                            check_log_entry(data, 1'b1);
                            require(log_skips == 1, "no log entry was dropped while the log was full");
                            $display("log depth %0d", depth);
                            log_poll = 1'b1;
                        end
                        default: ;
                    endcase
                end
            end
            wait_tx(200);
            log_poll = 1'b0;
            wait_tx(40);
            reg_read(R_LOG_DATA, data);
            if (data != 0) check_log_entry(data, 1'b0);
            if (next_corrected(log_next_cw) < cw_count) begin
                $display("BENCH FAIL log entry for codeword %0d never read", next_corrected(log_next_cw));
                finish_fail;
            end
            expect_count(R_CNT_CORRECTED, 156);
            expect_count(R_CNT_UNCORRECTABLE, 13);
            reg_read(R_CNT_CODEWORDS, data);
            if (data < cw_at_pins - lock_cw - 2 || data > cw_at_pins - lock_cw) begin
                $display("BENCH FAIL %0d codewords counted with codeword %0d at the pins", data, cw_at_pins);
                finish_fail;
            end
            reg_expect(R_EVENTS, 32'h3F, 32'h32);
            if (event_count[1] != 13 || event_count[0] != 0 || event_count[2] != 0) begin
                $display("BENCH FAIL stat_event pulses %0d %0d %0d, expected 0 13 0",
                         event_count[0], event_count[1], event_count[2]);
                finish_fail;
            end
            expect_count(R_CNT_RESTARTS, 2);
            require(restarts_seen == 2 && syncs == 3, "two restarts for the changes of correct_en");
            require(b_cw >= cw_count - 8, "output stopped before the end of the case");
            finish_pass;
        end

        else if (test_name == "ppm_fast" || test_name == "ppm_slow") begin
            rx_ppm = test_name == "ppm_fast" ? 5200.0 : -5200.0;
            rx_period = period_ns / (1.0 + rx_ppm * 1.0e-6);
            start_lane;
            wait_resync(0);
            wait_data(320);
            arb_enable = 1'b0;
            wait_data(8);
            expect_count(R_CNT_SKP_INSERTED, total_inserted);
            expect_count(R_CNT_SKP_DELETED, total_deleted);
            $display("occupancy %0d to %0d words, %0d inserted, %0d deleted",
                     occupancy_min, occupancy_max, total_inserted, total_deleted);
            require(occupancy_min > 8 && occupancy_max < 60, "occupancy left 9 to 59 words");
            require(restarts_seen == 0 && event_count[2] == 0, "lane restarted");
            if (rx_ppm > 0.0) require(total_deleted - total_inserted > 150, "deletions do not follow the fast receive clock");
            else require(total_inserted - total_deleted > 150, "insertions do not follow the slow receive clock");
            finish_pass;
        end

        else if (test_name == "offsets") begin
            wait_tx(8);
            release_tx(R_ID, data);
            reg_write(R_EB_TARGET, 16);
            target_words = 16;
            release_rx;
            wait_resync(0);
            while (requests_since_sync < 190) @(negedge tx_clk);
            wait_data(6);
            $display("occupancy %0d to %0d words, %0d inserted, %0d deleted, %0d offsets, %0d delete phases",
                     occupancy_min, occupancy_max, total_inserted, total_deleted,
                     ones(offset_seen), ones({120'd0, delete_seen}));
            require(offset_seen == {145{1'b1}}, "realignment offset did not take every value");
            require(delete_seen == {25{1'b1}}, "deletes of 4 missed a pair of byte phases");
            require(restarts_seen == 0, "lane restarted");
            finish_pass;
        end

        else if (test_name == "poison") begin
            start_lane;
            wait_line(cw_count - 2);
            arb_enable = 1'b0;
            wait_data(6);
            expect_count(R_CNT_SKP_INSERTED, total_inserted);
            expect_count(R_CNT_SKP_DELETED, total_deleted);
            expect_count(R_CNT_UNCORRECTABLE, 12);
            $display("poison cases 0x%03h, %0d inserted, %0d deleted", tag_seen[9:1], total_inserted, total_deleted);
            require(tag_seen[9:1] == 9'h1FF, "a poison case was not reached");
            require(event_count[1] == 12, "uncorrectable events");
            require(restarts_seen == 0, "lane restarted");
            finish_pass;
        end

        else if (test_name == "limits") begin
            // forced adjustments with the clock difference, so the buffer fills or drains
            start_lane;
            wait_resync(0);
            wait_data(4);
            rx_period = period_ns / (1.0 + 5200.0e-6);
            force_enable = 1'b1;
            force_adj = 4;
            prior = syncs;
            cycle = tx_cycle;
            while (comp_active === 1'b1 && tx_cycle < cycle + 32 * 200) @(negedge tx_clk);
            require(comp_active === 1'b0, "no overflow with the buffer filling");
            $display("overflow restart at occupancy %0d after %0d cycles", occupancy_max, tx_cycle - cycle);
            reg_expect(R_EVENTS, 32'h0C, 32'h04);
            reg_write(R_EVENTS, 32'h3F);
            require(event_count[2] == 1, "one overflow event pulse");
            require(occupancy_max >= 55 && occupancy_max <= 60, "overflow near 60 words");

            rx_period = period_ns / (1.0 - 5200.0e-6);
            force_adj = -4;
            wait_resync(prior);
            occupancy_min = 64;
            prior = syncs;
            cycle = tx_cycle;
            while (comp_active === 1'b1 && tx_cycle < cycle + 32 * 200) @(negedge tx_clk);
            require(comp_active === 1'b0, "no underflow with the buffer draining");
            $display("underflow restart at occupancy %0d after %0d cycles", occupancy_min, tx_cycle - cycle);
            reg_expect(R_EVENTS, 32'h0C, 32'h08);
            reg_write(R_EVENTS, 32'h3F);
            require(event_count[2] == 2, "one underflow event pulse");
            require(occupancy_min >= 8 && occupancy_min <= 10, "underflow at 8 words");

            // a request left without a response restarts the lane when its place arrives
            rx_period = period_ns;
            force_enable = 1'b0;
            wait_resync(prior);
            wait_data(6);
            prior = syncs;
            withhold_next = 1'b1;
            cycle = tx_cycle;
            while (comp_active === 1'b1 && tx_cycle < cycle + 32 * 12) @(negedge tx_clk);
            require(comp_active === 1'b0, "no restart for a request without a response");
            reg_expect(R_EVENTS, 32'h0C, 32'h08);
            require(event_count[2] == 3, "one underflow event pulse");
            wait_resync(prior);
            wait_data(6);
            expect_count(R_CNT_RESTARTS, 3);
            require(restarts_seen == 3, "three restarts");
            finish_pass;
        end

        else if (test_name == "resets") begin
            start_lane;
            wait_resync(0);
            wait_data(12);

            // receive reset alone in mid-traffic
            reg_write(R_EB_TARGET, 30);
            target_words = 30;
            prior = syncs;
            @(negedge tx_clk);
            cycle = tx_cycle;
            for (n = 0; n < 14; n = n + 1) reg_queue(cycle + 1 + n, 1'b0, R_STATUS, 32'd0, ids[n]);
            #(0.3 * tx_period);
            rx_rst_n = 1'b0;
            for (n = 0; n < 14; n = n + 1) begin
                reg_wait(ids[n], data);
                if (n >= 1 && (data[0] !== 1'b1 || data[1] !== 1'b0)) begin
                    $display("BENCH FAIL STATUS 0x%08h in access cycle %0d after the receive reset fell", data, n + 2);
                    finish_fail;
                end
            end
            wait_tx(30);
            reg_write(R_CTRL, CTRL_RESET | 32'h10);
            reg_expect(R_CTRL, 32'hFFFF_FFFF, CTRL_RESET | 32'h10);
            @(negedge tx_clk);
            cycle = tx_cycle;
            reg_queue(cycle + 1, 1'b0, R_EB_TARGET, 32'd0, ids[0]);
            for (n = 1; n < 12; n = n + 1) reg_queue(cycle + 1 + n, 1'b0, R_STATUS, 32'd0, ids[n]);
            #(0.3 * tx_period);
            rx_rst_n = 1'b1;
            reg_wait(ids[0], data);
            if (data != 30) begin
                $display("BENCH FAIL EB_TARGET read 0x%08h in the first cycle after the receive reset", data);
                finish_fail;
            end
            // the release passes the synchronizer's two stages and two more flip-flops, so no
            // access cycle before the 4th edge may see it
            for (n = 1; n < 12; n = n + 1) begin
                reg_wait(ids[n], data);
                if (n + 2 >= 5 && data[0] !== 1'b0 || n + 2 < 4 && data[0] !== 1'b1) begin
                    $display("BENCH FAIL STATUS 0x%08h in access cycle %0d after the receive reset rose", data, n + 2);
                    finish_fail;
                end
            end
            wait_resync(prior);
            wait_data(10);
            require(restarts_seen == 1, "one restart after the receive reset");

            // receive reset with the recovered clock stopped
            prior = syncs;
            rx_clk_enable = 1'b0;
            wait_tx(3);
            rx_rst_n = 1'b0;
            cycle = tx_cycle;
            while (comp_active === 1'b1 && tx_cycle < cycle + 12) @(negedge tx_clk);
            require(comp_active === 1'b0, "lane still runs 12 cycles into a receive reset with rx_clk stopped");
            reg_expect(R_STATUS, 32'h3, 32'h1);
            reg_write(R_CTRL, CTRL_RESET);
            wait_tx(200);
            rx_clk_enable = 1'b1;
            repeat (30) @(negedge rx_clk);
            @(negedge tx_clk);
            reg_queue(tx_cycle + 1, 1'b0, R_ID, 32'd0, ids[0]);
            #(0.3 * tx_period);
            rx_rst_n = 1'b1;
            reg_wait(ids[0], data);
            require(data == ID_VALUE, "ID in the first cycle after the receive reset");
            wait_resync(prior);
            wait_data(10);
            require(restarts_seen == 2, "one restart after the second receive reset");
            expect_count(R_CNT_RESTARTS, 2);
            reg_expect(R_EVENTS, 32'h1, 32'h0);
            require(event_count[0] == 0, "framing lost on a receive reset");

            // transmit reset alone, with requests and decisions offered inside it
            prior = syncs;
            reg_write(R_EB_TARGET, 30);
            target_words = 30;
            @(negedge tx_clk);
            #(0.1 * tx_period);
            tx_rst_n = 1'b0;
            wait_tx(3);
            queue_silent = 1'b1;
            reg_queue(tx_cycle + 1, 1'b1, R_EB_TARGET, 32'd40, ids[0]);
            queue_silent = 1'b0;
            inject_comp = 1'b1;
            wait_tx(2);
            inject_comp = 1'b0;
            wait_tx(10);
            if (comp_active !== 1'b0 || comp_req_valid !== 1'b0 || comp_err !== 8'd0 ||
                stat_lane_up !== 1'b0 || stat_event !== 3'd0) begin
                $display("BENCH FAIL transmit-domain output not 0 in the transmit reset");
                finish_fail;
            end
            target_words = 32;
            release_tx(R_EB_TARGET, data);
            if (data != 32'd32) begin
                $display("BENCH FAIL EB_TARGET 0x%08h in the first cycle after the transmit reset", data);
                finish_fail;
            end
            expect_count(R_CNT_RESTARTS, 0);
            reg_expect(R_CTRL, 32'hFFFF_FFFF, CTRL_RESET);
            wait_resync(prior);
            wait_data(10);
            expect_count(R_CNT_RESTARTS, 0);
            reg_expect(R_EB_TARGET, 32'hFFFF_FFFF, 32);
            reg_expect(R_STATUS, 32'h0000_000F, 32'h0000_0006);
            finish_pass;
        end

        else if (test_name == "framing") begin
            start_lane;
            wait_line(cw_count - 2);
            wait_tx(200);
            $display("%0d framing losses, %0d restarts", event_count[0], restarts_seen);
            require(event_count[0] == 2, "two losses of framing");
            require(restarts_seen == 2 && syncs == 3, "two restarts, data resumed after each");
            expect_count(R_CNT_RESTARTS, 2);
            reg_expect(R_EVENTS, 32'h0D, 32'h01);
            reg_expect(R_STATUS, 32'h0000_000F, 32'h0000_0006);
            require(b_cw >= cw_count - 8, "output stopped before the end of the case");
            finish_pass;
        end

        else if (test_name == "registers") begin
            // first cycle out of reset, then reset values with the receive side in reset
            wait_tx(8);
            release_tx(R_CTRL, data);
            require(data == CTRL_RESET, "CTRL in the first cycle after the transmit reset");
            reg_expect(R_ID, 32'hFFFF_FFFF, ID_VALUE);
            reg_expect(R_EB_TARGET, 32'hFFFF_FFFF, 32'd32);
            reg_expect(R_STATUS, 32'hFFFF_FFF7, 32'h0000_0001);
            reg_expect(R_EVENTS, 32'hFFFF_FFFF, 0);
            for (n = R_CNT_CORRECTED; n <= R_CNT_CODEWORDS; n = n + 1) reg_expect(n, 32'hFFFF_FFFF, 0);
            reg_expect(R_LOG_STATUS, 32'hFFFF_FFFF, 0);
            reg_expect(R_LOG_DATA, 32'hFFFF_FFFF, 0);
            for (n = 6'h0B; n < 64; n = n + 1) begin
                if (n != R_LOG_STATUS && n != R_LOG_DATA) begin
                    reg_write(n, 32'hFFFF_FFFF);
                    reg_expect(n, 32'hFFFF_FFFF, 0);
                end
            end

            // access types
            reg_write(R_ID, 32'h0);
            reg_expect(R_ID, 32'hFFFF_FFFF, ID_VALUE);
            reg_write(R_STATUS, 32'hFFFF_FFFF);
            reg_expect(R_STATUS, 32'hFFFF_FFF7, 32'h0000_0001);
            reg_write(R_LOG_STATUS, 32'hFFFF_FFFF);
            reg_write(R_LOG_DATA, 32'hFFFF_FFFF);
            reg_expect(R_LOG_STATUS, 32'hFFFF_FFFF, 0);
            reg_write(R_CTRL, 32'hFFFF_FFFF);
            reg_expect(R_CTRL, 32'hFFFF_FFFF, 32'h0000_0735);
            reg_write(R_CTRL, 32'h0000_0000);
            reg_expect(R_CTRL, 32'hFFFF_FFFF, 32'h0000_0000);
            reg_write(R_CTRL, CTRL_RESET);
            reg_expect(R_CTRL, 32'hFFFF_FFFF, CTRL_RESET);
            reg_write(R_EB_TARGET, 5);
            reg_expect(R_EB_TARGET, 32'hFFFF_FFFF, 16);
            reg_write(R_EB_TARGET, 60);
            reg_expect(R_EB_TARGET, 32'hFFFF_FFFF, 48);
            reg_write(R_EB_TARGET, 32'hFFFF_FF9E);
            reg_expect(R_EB_TARGET, 32'hFFFF_FFFF, 30);
            reg_write(R_EB_TARGET, 32);
            reg_expect(R_EB_TARGET, 32'hFFFF_FFFF, 32);
            reg_expect(R_STATUS, 32'h0000_0004, 0);

            // traffic with a corrected symbol in every codeword
            release_rx;
            wait_resync(0);
            wait_data(4);
            reg_expect(R_STATUS, 32'h0000_000F, 32'h0000_0006);
            require(stat_lane_up === 1'b1, "stat_lane_up low in RUN");

            // LOG_DATA read in the cycle that a new entry reaches an empty log
            log_next_cw = lock_cw;
            data = 32'h8000_0000;
            while (data[31]) begin
                reg_read(R_LOG_DATA, data);
                if (data[31]) check_log_entry(data, 1'b1);
            end
            find_change(R_LOG_STATUS, 32'h3F, 40, cycle);
            require(cycle >= 0, "no log entry within 40 cycles");
            data = 32'h8000_0000;
            while (data[31]) begin
                reg_read(R_LOG_DATA, data);
                if (data[31]) check_log_entry(data, 1'b1);
            end
            cycle = next_phase(cycle - 1, 6);
            read_at(cycle + 8, R_LOG_DATA, data);
            require(data[31], "no log entry in a codeword time");
            check_log_entry(data, 1'b1);
            read_at(cycle + 32, R_LOG_DATA, data);
            if (data != 0) begin
                $display("BENCH FAIL LOG_DATA read 0x%08h in the cycle its entry arrives, expected 0", data);
                finish_fail;
            end
            read_at(cycle + 36, R_LOG_STATUS, data);
            require(data == 1, "entry lost when it met a read of the empty log");
            reg_read(R_LOG_DATA, data);
            require(data[31], "entry lost when it met a read of the empty log");
            check_log_entry(data, 1'b0);

            // counter clear against increment
            find_change(R_CNT_CORRECTED, 32'hFFFF, 40, cycle);
            require(cycle >= 0, "no corrected codeword counted within 40 cycles");
            write_at(cycle - 1 + 96, R_CNT_CORRECTED, 32'd0);
            read_at(cycle - 1 + 100, R_CNT_CORRECTED, data);
            if (data != 0) begin
                $display("BENCH FAIL CNT_CORRECTED reads %0d after a clear in the cycle of its increment", data);
                finish_fail;
            end
            write_at(cycle - 1 + 127, R_CNT_CORRECTED, 32'd0);
            read_at(cycle - 1 + 132, R_CNT_CORRECTED, data);
            require(data == 1, "CNT_CORRECTED after a clear one cycle ahead of its increment");
            find_change(R_CNT_CODEWORDS, 32'hFFFF_FFFF, 40, cycle);
            require(cycle >= 0, "no codeword counted within 40 cycles");
            write_at(cycle - 1 + 64, R_CNT_CODEWORDS, 32'd0);
            read_at(cycle - 1 + 68, R_CNT_CODEWORDS, data);
            if (data != 0) begin
                $display("BENCH FAIL CNT_CODEWORDS reads %0d after a clear in the cycle of its increment", data);
                finish_fail;
            end

            // full log: a pop in the cycle of a new entry keeps it, otherwise the entry drops
            wait_tx(32 * 34);
            reg_read(R_LOG_STATUS, data);
            depth = data;
            require(depth >= 8 && depth <= 32, "log not full after 34 corrected codewords");
            reg_expect(R_EVENTS, 32'h20, 32'h20);

            // one pop, then the refill shows the phase of the entries
            cycle = -1;
            for (n = 0; n < 4 && cycle < 0; n = n + 1) begin
                reg_read(R_LOG_DATA, data);
                check_log_entry(data, 1'b1);
                find_change(R_LOG_STATUS, 32'h3F, 36, cycle);
            end
            require(cycle >= 0, "log did not refill after a pop");
            cycle = next_phase(cycle - 1, 6);
            write_at(cycle + 2, R_EVENTS, 32'h20);
            read_at(cycle + 32, R_LOG_DATA, data);
            check_log_entry(data, 1'b1);
            read_at(cycle + 36, R_LOG_STATUS, data);
            if (data != depth) begin
                $display("BENCH FAIL log holds %0d after a pop in the cycle of a new entry, expected %0d", data, depth);
                finish_fail;
            end
            read_at(cycle + 40, R_EVENTS, data);
            require(data[5] === 1'b0, "log overflow although a pop met the new entry");
            read_at(cycle + 70, R_EVENTS, data);
            require(data[5] === 1'b1, "no log overflow when a new entry found the log full");
            reg_read(R_LOG_STATUS, data);
            depth = data;
            for (n = 0; n < depth; n = n + 1) begin
                reg_read(R_LOG_DATA, data);
                check_log_entry(data, 1'b1);
            end

            // w1c against set, with the log just emptied so that no overflow sets bit 5 again
            cycle = -1;
            for (n = 0; n < 4 && cycle < 0; n = n + 1) begin
                reg_write(R_EVENTS, 32'h10);
                find_change(R_EVENTS, 32'h10, 36, cycle);
            end
            require(cycle >= 0, "corrected event not set again after a clear");
            write_at(cycle - 1 + 64, R_EVENTS, 32'h3F);
            read_at(cycle - 1 + 70, R_EVENTS, data);
            if (data[4] !== 1'b1 || data[5] !== 1'b0) begin
                $display("BENCH FAIL EVENTS 0x%08h after a clear in the cycle of its set", data);
                finish_fail;
            end
            write_at(cycle + 96, R_EVENTS, 32'h10);
            read_at(cycle + 100, R_EVENTS, data);
            require(data[4] === 1'b0, "EVENTS.corrected not cleared one cycle after its set");

            // a new target moves comp_err, compared as sums over two codewords
            arb_enable = 1'b0;
            wait_tx(40);
            prior = 0;
            for (n = 0; n < 64; n = n + 1) begin
                @(negedge tx_clk);
                prior = prior + $signed(comp_err);
            end
            reg_write(R_EB_TARGET, 40);
            target_words = 40;
            wait_tx(2);
            step = 0;
            for (n = 0; n < 64; n = n + 1) begin
                @(negedge tx_clk);
                step = step + $signed(comp_err);
            end
            if (prior - step < 8 * 64 - 40 || prior - step > 8 * 64 + 40) begin
                $display("BENCH FAIL comp_err moved by %0d/64 words when the target rose by 8", prior - step);
                finish_fail;
            end
            reg_write(R_EB_TARGET, 32);
            target_words = 32;
            arb_enable = 1'b1;

            // restart by register, then a lane held disabled
            prior = syncs;
            expect_count(R_CNT_RESTARTS, 0);
            reg_write(R_CTRL, CTRL_RESET | 32'h2);
            reg_expect(R_CTRL, 32'hFFFF_FFFF, CTRL_RESET);
            wait_resync(prior);
            wait_data(4);
            expect_count(R_CNT_RESTARTS, 1);
            prior = syncs;
            reg_write(R_CTRL, CTRL_RESET & ~32'h1);
            wait_tx(32 * 12);
            reg_expect(R_STATUS, 32'h0000_000C, 32'h0000_0008);
            require(comp_active === 1'b0 && stat_lane_up === 1'b0 && syncs == prior, "disabled lane left FLUSH");
            reg_write(R_CTRL, CTRL_RESET);
            wait_resync(prior);
            wait_data(4);
            expect_count(R_CNT_RESTARTS, 2);
            require(restarts_seen == 2, "two restarts by register");

            // a train of restart writes reaches the lane in FLUSH, CLEAR and FILL
            prior = syncs;
            cycle = tx_cycle + 4;
            for (n = 0; n < 12; n = n + 1) reg_queue(cycle + 17 * n, 1'b1, R_CTRL, CTRL_RESET | 32'h2, ids[n]);
            for (n = 0; n < 12; n = n + 1) reg_wait(ids[n], data);
            wait_resync(prior);
            wait_data(4);
            reg_read(R_CNT_RESTARTS, data);
            require(data >= 3 && data <= 14, "restarts counted for a train of restart writes");
            require(restarts_seen == 3, "one fall of comp_active for a train of restart writes");

            // restart writes at every phase of the received codeword
            gap_min = 1.0e9;
            gap_max = -1.0e9;
            gap_seen = 32'd0;
            sweep_base = tx_cycle;
            for (n = 0; n < 32; n = n + 1) begin
                prior = syncs;
                cycle = next_phase(sweep_base + n, 6);
                write_at(cycle, R_CTRL, CTRL_RESET | 32'h2);
                wait_resync(prior);
                gap = (rx_time[((cw_start(b_first_cw) + 47) / 40) % RX_RING] - (1.0 + (cycle - 0.5) * tx_period)) / tx_period;
                if (gap < gap_min) gap_min = gap;
                if (gap > gap_max) gap_max = gap;
                if (gap < 0.0) gap_seen[$rtoi(-gap) % 32] = 1'b1;
            end
            $display("restart to resumed payload %0.2f to %0.2f cycles", gap_min, gap_max);

            // With equal clocks the handshake and the receive pipeline, which holds a codeword
            // before writing it, resume at the earliest with a codeword whose first payload word
            // was at the pins 33 cycles before the restart write. Anything earlier was written
            // while the acknowledge was still raised.
            require(gap_min >= -33.0, "codeword resumed before the restart handshake completed");
            require(gap_seen == 32'hFFFF_FFFF, "restart writes missed a phase of the codeword");
            finish_pass;
        end

        else begin
            $display("BENCH FAIL unknown run %0s", test_name);
            finish_fail;
        end
    end

endmodule
