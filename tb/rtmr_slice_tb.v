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

    localparam [31:0] ID_VALUE = 32'h534C_0004;
    localparam [31:0] CTRL_RESET = 32'h0000_0425;

    localparam KIND_IDLE = 1;
    localparam KIND_SLIP = 2;

    localparam TAG_IDLE_START = 10;
    localparam TAG_IDLE_ALONE = 11;
    localparam TAG_IDLE_PAIR = 12;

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
    reg [8*16-1:0] case_name;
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
    integer parts_failed;

    initial begin
        bench_never = 1'b0;
        parts_failed = 0;
    end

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
    integer rx_rises;
    real    tx_rise [0:63];
    real    rx_rise [0:63];

    initial begin
        tx_cycle = 0;
        rx_rises = 0;
    end

    // edge n of tx_clk starts cycle n
    always @(posedge tx_clk) begin
        tx_cycle = tx_cycle + 1;
        tx_rise[tx_cycle % 64] = $realtime;
    end

    always @(posedge rx_clk) begin
        rx_rises = rx_rises + 1;
        rx_rise[rx_rises % 64] = $realtime;
    end

    // the cycle that the 4th tx_clk edge after time t starts, within the last 60 cycles
    function integer fourth_edge_after;
        input real t;
        integer n;
        begin
            n = tx_cycle + 1;
            while (n > tx_cycle - 60 && tx_rise[(n - 1) % 64] > t) n = n - 1;
            fourth_edge_after = n + 3;
        end
    endfunction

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

    // buffer words ahead of codeword a; idle codewords are buffered like any other
    function integer buffer_index;
        input integer first;
        input integer a;
        begin
            buffer_index = 29 * (a - first);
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

    reg        count_late;
    integer    late_requests;

    initial begin
        count_late = 1'b0;
        late_requests = 0;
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
                $display("%0s compensation request in cycle %0d while comp_active is 0",
                         count_late ? "ERROR" : "BENCH FAIL", tx_cycle);
                if (!count_late) finish_fail;
                late_requests = late_requests + 1;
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

    // compensation pins of the last 64 cycles, for checks placed against a request
    reg [7:0] err_ring [0:63];
    reg       request_ring [0:63];
    reg       active_ring [0:63];
    integer   request_last;

    initial request_last = -1;

    always @(negedge tx_clk) begin
        err_ring[tx_cycle % 64] = comp_err;
        request_ring[tx_cycle % 64] = comp_req_valid === 1'b1;
        active_ring[tx_cycle % 64] = comp_active === 1'b1;
        if (comp_req_valid === 1'b1) request_last = tx_cycle;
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
    integer    zero_pending;
    reg [7:0]  symbols [0:154];
    reg [7:0]  exp_value [0:144];
    integer    exp_source [0:144];

    // bytes of each input codeword that reached tx_data, in an intact codeword or ahead of a cut
    integer    seen_cw [0:255];
    integer    seen_bytes [0:255];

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
        zero_pending = 0;
        for (k_init = 0; k_init < 256; k_init = k_init + 1) seen_cw[k_init] = -1;
    end

    task credit_byte;
        input integer a;
        begin
            if (seen_cw[a % 256] != a) begin
                seen_cw[a % 256] = a;
                seen_bytes[a % 256] = 0;
            end
            seen_bytes[a % 256] = seen_bytes[a % 256] + 1;
        end
    endtask

    function integer bytes_seen;
        input integer a;
        begin
            bytes_seen = (seen_cw[a % 256] == a) ? seen_bytes[a % 256] : 0;
        end
    endfunction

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
            for (a = found - zero_pending; a < found; a = a + 1) begin
                if (a < search_from || cw_kind(a) != KIND_IDLE) begin
                    $display("BENCH FAIL %0d output codewords of zero bytes ahead of input codeword %0d, which follows no idle codewords",
                             zero_pending, found);
                    finish_fail;
                end
            end
            start_stream(found - zero_pending);

            // a run that already ended holds the decisions of the epoch before, and its first
            // codeword may be cut
            b_epoch = (active_seen || runs_started == 0) ? epoch : epoch - 1;
            while (q_fill > 0 && q_epoch[q_head] != b_epoch) begin
                q_head = (q_head + 1) % 64;
                q_fill = q_fill - 1;
            end
            script_epoch = epoch;
            requests_since_sync = epoch_requests;
            script_cursor = -1;
            if (epoch_requests > 0) start_cursor;
            syncs = syncs + 1;
            check_state = RUNNING;
            restart_pending = b_epoch != epoch;

            // the zero codewords held the idle input codewords' bytes, unflagged and clean
            for (a = 0; a < 145 * zero_pending; a = a + 1) begin
                pop_expected(value, os, poison, match, found, j);
                if (value != 8'd0 || os || poison) begin
                    $display("BENCH FAIL output codeword of zero bytes where input codeword %0d byte %0d is 0x%02h", found, j, value);
                    finish_fail;
                end
                credit_byte(found);
            end
            data_checked = data_checked + zero_pending;
            zero_pending = 0;
        end
    endtask

    function zero_payload;
        input integer dummy;
        integer j;
        begin
            zero_payload = 1'b1;
            for (j = 0; j < 145; j = j + 1) if (symbols[j] != 8'd0) zero_payload = 1'b0;
        end
    endfunction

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
                zero_pending = 0;
                idle_checked = idle_checked + 1;
                window_codewords = window_codewords + 1;
            end else if (check_state == WAITING && !inverted && first == 0 && count == 0 && zero_payload(0)) begin
                // A run that starts on idle input codewords sends their bytes first. They are
                // matched once the first data codeword shows where the stream stands.
                zero_pending = zero_pending + 1;
                window_codewords = window_codewords + 1;
                window_data = window_data + 1;
            end else begin
                if (check_state == WAITING) try_sync;

                mismatch = -1;
                exp_poisoned = 1'b0;
                exp_first = 0;
                exp_count = 0;
                for (j = 0; j < 145; j = j + 1) begin
                    pop_expected(value, os, poison, known, a, src);
                    exp_value[j] = value;
                    exp_source[j] = a;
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
                        for (j = 0; j < cut; j = j + 1) if (exp_source[j] >= 0) credit_byte(exp_source[j]);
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
                    for (j = 0; j < 145; j = j + 1) if (exp_source[j] >= 0) credit_byte(exp_source[j]);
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

    // the marks of the registers case come every 4 codewords, so with equal clocks the
    // requests keep a 128-cycle grid across restarts
    function integer predict_request;
        input integer margin;
        begin
            predict_request = request_last;
            while (predict_request < tx_cycle + margin) predict_request = predict_request + 128;
        end
    endfunction

    function integer err_at;
        input integer cycle;
        begin
            err_at = $signed(err_ring[cycle % 64]);
        end
    endfunction

    // comp_err shows a target written in access cycle a from cycle a + 2, since it is
    // computed with the new target from cycle a + 1 and registered
    task automatic check_target_step;
        input integer a;
        input integer old_target;
        input integer new_target;
        integer steps [0:2];
        integer k;
        begin
            for (k = 0; k < 3; k = k + 1) steps[k] = err_at(a + k + 1) - err_at(a + k);
            if (steps[0] < -2 || steps[0] > 2 || steps[2] < -2 || steps[2] > 2
                || steps[1] + new_target - old_target < -2 || steps[1] + new_target - old_target > 2) begin
                $display("BENCH FAIL comp_err %0d %0d %0d %0d from access cycle %0d of a target write %0d to %0d",
                         err_at(a), err_at(a + 1), err_at(a + 2), err_at(a + 3), a, old_target, new_target);
                finish_fail;
            end
        end
    endtask

    task expect_request;
        input integer cycle;
        begin
            if (!request_ring[cycle % 64] || cycle < tx_cycle - 60) begin
                $display("BENCH FAIL no compensation request in predicted cycle %0d", cycle);
                finish_fail;
            end
        end
    endtask

    // the receive reset falls inside cycle c, so the transmit side sees it in cycle c + 2
    task drop_rx_at;
        input integer c;
        begin
            while (tx_cycle < c) @(negedge tx_clk);
            #(0.3 * tx_period);
            rx_rst_n = 1'b0;
        end
    endtask

    // run_lost: STATUS read in even and EVENTS in odd access cycles while watch_on is set,
    // with a CTRL write taking the place of one read when watch_ctrl offers it

    reg        watch_on;
    reg        watch_bit;
    reg        watch_running;
    reg        watch_left;
    reg        watch_write;
    reg [31:0] watch_wdata;
    reg [31:0] watch_status;
    integer    watch_id [0:15];
    integer    watch_cycle [0:15];
    integer    watch_kind [0:15];
    integer    watch_head;
    integer    watch_fill;

    initial begin
        watch_on = 1'b0;
        watch_bit = 1'b0;
        watch_running = 1'b0;
        watch_left = 1'b0;
        watch_write = 1'b0;
        watch_wdata = 32'd0;
        watch_status = 32'd0;
        watch_head = 0;
        watch_fill = 0;
    end

    // Bit 6 of an EVENTS read must be 1 exactly when an earlier STATUS read of the watch
    // found the lane out of RUN after one that found it in RUN, and the starting value
    // otherwise. The STATUS read just before each EVENTS read makes this cycle-exact.
    always @(negedge tx_clk) begin : watcher
        integer id;
        integer access;
        integer slot;
        reg [31:0] data;
        while (watch_fill > 0 && result_done[watch_id[watch_head]]) begin
            data = result_data[watch_id[watch_head]];
            if (watch_kind[watch_head] == 0) begin
                watch_status = data;
                if (data[2]) watch_running = 1'b1;
                else if (watch_running) watch_left = 1'b1;
            end else if (watch_kind[watch_head] == 1 && data[6] !== (watch_left | watch_bit)) begin
                $display("BENCH FAIL EVENTS 0x%08h in access cycle %0d, %0s", data, watch_cycle[watch_head],
                         watch_left ? "after a STATUS read found the lane out of RUN" : "before any STATUS read found the lane out of RUN");
                finish_fail;
            end
            watch_head = (watch_head + 1) % 16;
            watch_fill = watch_fill - 1;
        end

        if (watch_on && tx_rst_n) begin
            access = tx_cycle + 3;
            slot = (watch_head + watch_fill) % 16;
            if (watch_write) begin
                reg_queue(access - 1, 1'b1, R_CTRL, watch_wdata, id);
                watch_kind[slot] = 2;
                watch_write = 1'b0;
            end else begin
                reg_queue(access - 1, 1'b0, (access % 2) ? R_EVENTS : R_STATUS, 32'd0, id);
                watch_kind[slot] = access % 2;
            end
            watch_id[slot] = id;
            watch_cycle[slot] = access;
            watch_fill = watch_fill + 1;
        end
    end

    task watch_start;
        input expected;
        begin
            watch_bit = expected;
            watch_running = 1'b0;
            watch_left = 1'b0;
            watch_on = 1'b1;
        end
    endtask

    task watch_stop;
        begin
            watch_on = 1'b0;
            while (watch_fill > 0) @(negedge tx_clk);
        end
    endtask

    task watch_ctrl;
        input [31:0] value;
        begin
            watch_wdata = value;
            watch_write = 1'b1;
            while (watch_write) @(negedge tx_clk);
        end
    endtask

    // restart causes that can be placed to the cycle
    localparam CAUSE_RESTART = 0;
    localparam CAUSE_DISABLE = 1;
    localparam CAUSE_RX_RESET = 2;

    function [31:0] cause_data;
        input integer cause;
        begin
            cause_data = (cause == CAUSE_RESTART) ? (CTRL_RESET | 32'h2) : (CTRL_RESET & ~32'h1);
        end
    endfunction

    // The cause is a CTRL write in access cycle start + 2, or the receive reset falling inside
    // that cycle. STATUS is read in the other access cycles from start to start + 11, and
    // delay returns k - start - 2, where k is the first of them to read running 0.
    task automatic find_leave;
        input  integer cause;
        output integer delay;
        integer ids [0:11];
        integer start;
        integer n;
        reg [31:0] data;
        begin
            start = tx_cycle + 6;
            for (n = 0; n < 12; n = n + 1) begin
                if (n == 2 && cause != CAUSE_RX_RESET) reg_queue(start + n - 1, 1'b1, R_CTRL, cause_data(cause), ids[n]);
                else reg_queue(start + n - 1, 1'b0, R_STATUS, 32'd0, ids[n]);
            end
            if (cause == CAUSE_RX_RESET) drop_rx_at(start + 2);
            delay = -1;
            for (n = 0; n < 12; n = n + 1) begin
                reg_wait(ids[n], data);
                if (n != 2 || cause == CAUSE_RX_RESET) begin
                    if (!data[2] && delay < 0) delay = n - 2;
                    if (!data[2] && n <= 2 || data[2] && delay >= 0) begin
                        $display("BENCH FAIL STATUS 0x%08h in access cycle %0d from restart cause %0d", data, n - 2, cause);
                        finish_fail;
                    end
                end
            end
            if (delay < 0) begin
                $display("BENCH FAIL lane still in RUN 9 cycles after restart cause %0d", cause);
                finish_fail;
            end
        end
    endtask

    // The cause placed as in find_leave, with k its first cycle out of RUN. EVENTS is read in
    // every access cycle from start to start + 11 except for STATUS reads in k - 1 and k + 2
    // and a W1C of EVENTS with clear_data in k + offset. Bit 6 must follow the register
    // rules from its value before: the W1C clears it at the end of its cycle, and the set at
    // the end of k wins over it.
    task automatic leave_events;
        input integer cause;
        input integer delay;
        input integer offset;
        input [31:0]  clear_data;
        input         prior_bit;
        integer ids [0:11];
        integer kind [0:11];
        integer start;
        integer leave;
        integer access;
        integer n;
        reg [31:0] data;
        reg expected;
        begin
            start = tx_cycle + 6;
            leave = start + 2 + delay;
            for (n = 0; n < 12; n = n + 1) begin
                access = start + n;
                if (n == 2 && cause != CAUSE_RX_RESET) begin
                    kind[n] = 2;
                    reg_queue(access - 1, 1'b1, R_CTRL, cause_data(cause), ids[n]);
                end else if (clear_data != 0 && access == leave + offset) begin
                    kind[n] = 3;
                    reg_queue(access - 1, 1'b1, R_EVENTS, clear_data, ids[n]);
                end else if (access == leave - 1 || access == leave + 2) begin
                    kind[n] = 0;
                    reg_queue(access - 1, 1'b0, R_STATUS, 32'd0, ids[n]);
                end else begin
                    kind[n] = 1;
                    reg_queue(access - 1, 1'b0, R_EVENTS, 32'd0, ids[n]);
                end
            end
            if (cause == CAUSE_RX_RESET) drop_rx_at(start + 2);

            expected = prior_bit;
            for (n = 0; n < 12; n = n + 1) begin
                access = start + n;
                reg_wait(ids[n], data);
                if (kind[n] == 0 && data[2] !== (access < leave)) begin
                    $display("BENCH FAIL STATUS 0x%08h in cycle k%0s%0d of restart cause %0d, measured k differs",
                             data, access < leave ? "-" : "+", access < leave ? leave - access : access - leave, cause);
                    finish_fail;
                end
                if (kind[n] == 1 && data[6] !== expected) begin
                    $display("BENCH FAIL EVENTS 0x%08h in cycle k%0s%0d of restart cause %0d, run_lost %0d before, W1C 0x%02h in k%0s%0d",
                             data, access < leave ? "-" : "+", access < leave ? leave - access : access - leave, cause,
                             prior_bit, clear_data, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
                    finish_fail;
                end
                if (kind[n] == 3 && clear_data[6]) expected = 1'b0;
                if (access == leave) expected = 1'b1;
            end
        end
    endtask

    task rejoin;
        input integer cause;
        input integer previous;
        begin
            wait_tx(40);
            if (cause == CAUSE_DISABLE) reg_write(R_CTRL, CTRL_RESET);
            rx_rst_n = 1'b1;
            wait_resync(previous);
            wait_data(3);
        end
    endtask

    // waits for comp_active to fall, then a few cycles more for the watch
    task wait_leave;
        input integer limit;
        integer from;
        begin
            from = tx_cycle;
            while (comp_active === 1'b1 && tx_cycle < from + limit) @(negedge tx_clk);
            wait_tx(12);
        end
    endtask

    // load and start

    task load_case;
        begin
            if (test_name == "restart_request") case_name = "registers";
            else if (test_name == "run_lost") case_name = "framing";
            else case_name = test_name;
            $sformat(file_name, "tests/cases/%0s_rx.hex", case_name);
            $readmemh(file_name, rx_words);
            $sformat(file_name, "tests/cases/%0s_cw.hex", case_name);
            $readmemh(file_name, cw_info);
            $sformat(file_name, "tests/cases/%0s_cfg.hex", case_name);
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

    integer rx_hold;

    initial rx_hold = 0;

    task release_rx;
        begin
            repeat (8) @(negedge rx_clk);
            rx_rst_n = 1'b1;
            repeat (8 + rx_hold) @(negedge rx_clk);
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

    // 0 when STATUS.rx_in_reset reads 1 in every access cycle before the 4th tx_clk edge after the
    // receive side left reset at time left, and 0 from two cycles later; 1 for an early fall, 2 for
    // a late one
    function integer release_read;
        input [31:0]  data;
        input integer access;
        input real    left;
        integer fall;
        begin
            fall = fourth_edge_after(left);
            if (access < fall && data[0] !== 1'b1) release_read = 1;
            else if (access >= fall + 2 && data[0] !== 1'b0) release_read = 2;
            else release_read = 0;
        end
    endfunction

    // The PHY reset comes just after an rx_clk edge and stops rx_clk at once, so the lock flop keeps
    // its 1. It is released lead ahead of tx_clk edge 2 after a negedge, and rx_clk rises again first_edge
    // after the release. faults gets bit 0 for STATUS.rx_in_reset falling early, bit 1 for a late
    // fall, bit 2 for STATUS.locked read 1 and bit 3 for a framing-lost event.
    task automatic stopped_release;
        input  real    lead;
        input  real    first_edge;
        output integer faults;
        integer ids [0:23];
        integer cycle;
        integer rises;
        integer n;
        integer prior;
        integer framing;
        integer result;
        reg [31:0] data;
        begin
            faults = 0;
            prior = syncs;
            framing = event_count[0];
            require(comp_active === 1'b1, "lane not in RUN before a PHY reset with rx_clk stopped");
            @(posedge rx_clk);
            #(0.1 * rx_period);
            rx_rst_n = 1'b0;
            rx_clk_enable = 1'b0;
            wait_tx(40);
            @(negedge tx_clk);
            cycle = tx_cycle;
            for (n = 0; n < 24; n = n + 1) reg_queue(cycle + 1 + n, 1'b0, R_STATUS, 32'd0, ids[n]);
            #(1.5 * tx_period - lead);
            rx_rst_n = 1'b1;
            rises = rx_rises;
            #(first_edge - rx_period / 2.0);
            rx_clk_enable = 1'b1;
            while (rx_rises < rises + 2) @(negedge tx_clk);
            for (n = 0; n < 24; n = n + 1) begin
                reg_wait(ids[n], data);
                result = release_read(data, cycle + 2 + n, rx_rise[(rises + 2) % 64]);
                if (result == 1) faults = faults | 1;
                if (result == 2) faults = faults | 2;
                if (data[1] !== 1'b0) faults = faults | 4;
            end
            wait_resync(prior);
            wait_data(2);
            reg_read(R_EVENTS, data);
            if (data[0] || event_count[0] != framing) faults = faults | 8;
            reg_write(R_EVENTS, 32'h41);
        end
    endtask

    // every register after a transmit reset while the receive side has had no clock since power-up
    task power_up_reads;
        reg [31:0] data;
        reg [5:0]  addr;
        reg [31:0] expected;
        integer    wrong;
        begin
            wrong = 0;
            for (addr = R_ID; addr <= R_LOG_DATA; addr = addr + 1) begin
                if (addr <= R_CNT_CODEWORDS || addr >= R_LOG_STATUS) begin
                    reg_read(addr, data);
                    expected = (addr == R_ID) ? ID_VALUE : (addr == R_CTRL) ? CTRL_RESET : (addr == R_EB_TARGET) ? 32'd32
                             : (addr == R_STATUS) ? 32'h0000_0009 : 32'd0;
                    if (data !== expected) begin
                        $display("BENCH FAIL receive side unclocked since power-up: register 0x%02h reads 0x%08h, expected 0x%08h",
                                 addr, data, expected);
                        wrong = wrong + 1;
                    end
                end
            end
            if (event_count[0] + event_count[1] + event_count[2] != 0 || stat_lane_up !== 1'b0) begin
                $display("BENCH FAIL receive side unclocked since power-up: stat_event pulses %0d %0d %0d, stat_lane_up %b",
                         event_count[0], event_count[1], event_count[2], stat_lane_up);
                wrong = wrong + 1;
            end
            if (wrong != 0) parts_failed = parts_failed + 1;
            else $display("receive side unclocked since power-up: passed, every register at its reset value, STATUS 0x09");
        end
    endtask

    // next codeword with the given tag whose predecessor has not reached the pins yet
    function integer next_tagged;
        input integer tag;
        integer limit;
        begin
            next_tagged = cw_at_pins + 2;
            limit = next_tagged + 2 * cw_count;
            while (cw_tag(next_tagged) != tag && next_tagged < limit) next_tagged = next_tagged + 1;
            if (cw_tag(next_tagged) != tag) next_tagged = -1;
        end
    endfunction

    // waits until the occupancy, averaged over a codeword, lies within margin words of the target
    task wait_settled;
        input integer margin;
        integer from;
        integer n;
        integer sum;
        reg settled;
        begin
            from = tx_cycle;
            settled = 1'b0;
            while (!settled && tx_cycle < from + 32 * 300) begin
                sum = 0;
                for (n = 0; n < 32; n = n + 1) begin
                    @(negedge tx_clk);
                    sum = sum + $signed(comp_err);
                end
                settled = comp_active === 1'b1 && sum <= 32 * margin && sum >= -32 * margin;
            end
            require(settled, "occupancy did not settle near the target");
        end
    endtask

    // Codeword a - 1 holds data, a to a + count - 1 are idle and a + count holds data. All their
    // bytes must reach tx_data in that order in intact codewords, and the lane must stay in RUN.
    task idle_part;
        input [8*36-1:0] part;
        input integer    a;
        input integer    count;
        integer prior;
        integer from;
        integer k;
        integer missing;
        integer level;
        reg [31:0] data;
        begin
            prior = restarts_seen;
            level = -1;
            from = tx_cycle;
            require(a > 0 && cw_kind(a) == KIND_IDLE && cw_kind(a + count - 1) == KIND_IDLE
                    && cw_kind(a - 1) != KIND_IDLE && cw_kind(a + count) != KIND_IDLE, "case lacks its idle codewords");
            while (restarts_seen == prior && bytes_seen(a + count) < 145 && tx_cycle < from + 32 * 200) begin
                @(negedge tx_clk);
                if (level < 0 && cw_at_pins >= a - 1 && comp_active === 1'b1) level = $signed(comp_err) + target_words;
            end
            missing = -1;
            for (k = a - 1; k < a + count; k = k + 1) if (missing < 0 && bytes_seen(k) != 145) missing = k;
            if (restarts_seen != prior) begin
                reg_read(R_EVENTS, data);
                wait_tx(64);
                $display("BENCH FAIL %0s: lane left RUN with EVENTS 0x%02h, and %0d of the 145 bytes of codeword %0d ahead of the idle codeword reached tx_data (occupancy %0d as it arrived)",
                         part, data, bytes_seen(a - 1), a - 1, level);
                parts_failed = parts_failed + 1;
            end else if (bytes_seen(a + count) < 145 || missing >= 0) begin
                $display("BENCH FAIL %0s: %0d bytes of codeword %0d reached tx_data, %0d of codeword %0d after the idle codewords",
                         part, bytes_seen(missing < 0 ? a - 1 : missing), missing < 0 ? a - 1 : missing, bytes_seen(a + count), a + count);
                parts_failed = parts_failed + 1;
            end else begin
                $display("%0s: passed, codeword %0d whole (occupancy %0d as it arrived), %0d idle codewords of 145 IDLE bytes, codeword %0d whole, lane in RUN",
                         part, a - 1, level, count, a + count);
            end
        end
    endtask

    task finish_pass;
        begin
            if (parts_failed != 0) begin
                $display("%0d parts failed", parts_failed);
                finish_fail;
            end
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
        rx_clk_enable = test_name != "resets";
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
    integer counted;
    integer occupancy_seen;
    integer tries;
    reg [31:0] data;
    integer status_sum;
    real occupancy_mean;
    real gap;
    real gap_min;
    real gap_max;
    integer sweep_base;
    integer prior_rises;
    integer fault_count [0:3];
    real released;
    reg [31:0] gap_seen;
    integer leave_delay [0:2];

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
            reg_expect(R_EVENTS, 32'h40, 32'h0);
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
            reg_expect(R_EVENTS, 32'h7F, 32'h72);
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
            reg_expect(R_EVENTS, 32'h40, 32'h0);
            if (rx_ppm > 0.0) require(total_deleted - total_inserted > 150, "deletions do not follow the fast receive clock");
            else require(total_inserted - total_deleted > 150, "insertions do not follow the slow receive clock");
            finish_pass;
        end

        else if (test_name == "offsets") begin
            wait_tx(8);
            release_tx(R_ID, data);
            reg_write(R_EB_TARGET, 25);
            target_words = 25;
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
            arb_enable = 1'b0;
            wait_data(6);
            expect_count(R_CNT_SKP_INSERTED, total_inserted);
            expect_count(R_CNT_SKP_DELETED, total_deleted);
            reg_expect(R_EVENTS, 32'h40, 32'h0);
            finish_pass;
        end

        else if (test_name == "poison") begin
            // A high target keeps up to three requests of consecutive codewords in the queue. The
            // stream starts 12 receive cycles late, which puts the start near 42 words, since the
            // case's few ordered sets would take most of it to bring the lane up from 26.
            wait_tx(8);
            release_tx(R_ID, data);
            reg_write(R_EB_TARGET, 41);
            target_words = 41;
            rx_hold = 12;
            release_rx;
            rx_hold = 0;
            wait_line(cw_count - 2);
            arb_enable = 1'b0;
            wait_data(6);
            expect_count(R_CNT_SKP_INSERTED, total_inserted);
            expect_count(R_CNT_SKP_DELETED, total_deleted);
            expect_count(R_CNT_UNCORRECTABLE, 15);
            $display("poison cases 0x%03h, %0d inserted, %0d deleted", tag_seen[9:1], total_inserted, total_deleted);
            require(tag_seen[9:1] == 9'h1FF, "a poison case was not reached");
            require(event_count[1] == 15, "uncorrectable events");
            require(restarts_seen == 0, "lane restarted");
            reg_expect(R_EVENTS, 32'h40, 32'h0);
            finish_pass;
        end

        else if (test_name == "limits") begin
            // idle codewords from the far end: one just after RUN begins, one alone and two in a
            // row between data codewords at the settled target
            start_lane;
            idle_part("idle codeword as RUN begins", lock_cw + 1, 1);
            wait_settled(2);
            idle_part("idle codeword between data codewords", next_tagged(TAG_IDLE_ALONE), 1);
            wait_settled(2);
            idle_part("two idle codewords in a row", next_tagged(TAG_IDLE_PAIR), 2);
            wait_data(4);

            // forced adjustments with the clock difference, so the buffer fills or drains
            rx_period = period_ns / (1.0 + 5200.0e-6);
            force_enable = 1'b1;
            force_adj = 4;
            prior = syncs;
            cycle = tx_cycle;
            while (comp_active === 1'b1 && tx_cycle < cycle + 32 * 200) @(negedge tx_clk);
            require(comp_active === 1'b0, "no overflow with the buffer filling");
            $display("overflow restart at occupancy %0d after %0d cycles", occupancy_max, tx_cycle - cycle);
            reg_expect(R_EVENTS, 32'h4C, 32'h44);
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
            reg_expect(R_EVENTS, 32'h4C, 32'h48);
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
            reg_expect(R_EVENTS, 32'h4C, 32'h48);
            require(event_count[2] == 3, "one underflow event pulse");
            wait_resync(prior);
            wait_data(6);
            expect_count(R_CNT_RESTARTS, 3);
            require(restarts_seen == 3, "three restarts");
            finish_pass;
        end

        else if (test_name == "resets") begin
            // From power-up rx_rst_n is low and rx_clk still. After the transmit reset every
            // register reads its reset value, and no record of the receive side is counted or logged.
            wait_tx(12);
            release_tx(R_ID, data);
            require(data == ID_VALUE, "ID in the first cycle after the transmit reset");
            wait_tx(100);
            power_up_reads;
            rx_clk_enable = 1'b1;
            release_rx;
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
            for (n = 1; n < 14; n = n + 1) reg_queue(cycle + 1 + n, 1'b0, R_STATUS, 32'd0, ids[n]);
            #(0.3 * tx_period);
            rx_rst_n = 1'b1;
            prior_rises = rx_rises;
            reg_wait(ids[0], data);
            if (data != 30) begin
                $display("BENCH FAIL EB_TARGET read 0x%08h in the first cycle after the receive reset", data);
                finish_fail;
            end
            for (n = 1; n < 14; n = n + 1) begin
                reg_wait(ids[n], data);
                if (release_read(data, cycle + 2 + n, rx_rise[(prior_rises + 2) % 64]) != 0) begin
                    $display("BENCH FAIL STATUS 0x%08h in access cycle %0d after the receive reset rose, with the 4th tx_clk edge after the receive side left reset at edge %0d",
                             data, n + 2, fourth_edge_after(rx_rise[(prior_rises + 2) % 64]) - cycle);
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
            reg_expect(R_EVENTS, 32'h41, 32'h40);
            require(event_count[0] == 0, "framing lost on a receive reset");

            // receive reset with test_mode at 1
            prior = syncs;
            test_mode = 1'b1;
            @(negedge tx_clk);
            #(0.3 * tx_period);
            rx_rst_n = 1'b0;
            wait_tx(30);
            @(negedge tx_clk);
            cycle = tx_cycle;
            for (n = 0; n < 8; n = n + 1) reg_queue(cycle + 1 + n, 1'b0, R_STATUS, 32'd0, ids[n]);
            #(0.3 * tx_period);
            rx_rst_n = 1'b1;
            released = $realtime;

            // test_mode bypasses the receive side's reset synchronizer, so that side leaves reset
            // at the release itself
            for (n = 0; n < 8; n = n + 1) begin
                reg_wait(ids[n], data);
                if (release_read(data, cycle + 2 + n, released) != 0) begin
                    $display("BENCH FAIL STATUS 0x%08h in access cycle %0d after the receive reset rose in test mode",
                             data, n + 2);
                    finish_fail;
                end
            end
            wait_tx(10);
            test_mode = 1'b0;
            wait_resync(prior);
            wait_data(10);
            require(restarts_seen == 3, "one restart after the receive reset in test mode");
            expect_count(R_CNT_RESTARTS, 3);

            // PHY reset with rx_clk stopped, released 5 to 55 ps before a tx_clk edge, with the first
            // rx_clk edge 0.55 to 1.27 ns after the release
            for (n = 0; n < 4; n = n + 1) fault_count[n] = 0;
            for (step = 0; step < 60; step = step + 1) begin
                stopped_release(0.005 + 0.010 * (step % 6), 0.55 + 0.08 * (step / 6), tries);
                for (n = 0; n < 4; n = n + 1) if (tries[n]) fault_count[n] = fault_count[n] + 1;
            end
            if (fault_count[0] + fault_count[1] + fault_count[2] + fault_count[3] != 0) begin
                $display("BENCH FAIL PHY reset with rx_clk stopped, 60 release phases: rx_in_reset fell early in %0d and late in %0d, locked read 1 in %0d, framing lost in %0d",
                         fault_count[0], fault_count[1], fault_count[2], fault_count[3]);
                parts_failed = parts_failed + 1;
            end else begin
                $display("PHY reset with rx_clk stopped, 60 release phases: passed");
            end

            // released while rx_clk stays stopped for 30 cycles: the transmit side keeps seeing the reset
            stopped_release(0.025, 30.5, tries);
            if (tries != 0) begin
                $display("BENCH FAIL PHY reset released with rx_clk still stopped: rx_in_reset fell early %0d, late %0d, locked read 1 %0d, framing lost %0d",
                         tries[0], tries[1], tries[2], tries[3]);
                parts_failed = parts_failed + 1;
            end else begin
                $display("PHY reset released with rx_clk still stopped: passed");
            end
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
            reg_expect(R_EVENTS, 32'h40, 32'h0);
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
            reg_expect(R_EVENTS, 32'h4D, 32'h41);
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
            reg_expect(R_EB_TARGET, 32'hFFFF_FFFF, 25);
            reg_write(R_EB_TARGET, 60);
            reg_expect(R_EB_TARGET, 32'hFFFF_FFFF, 41);
            reg_write(R_EB_TARGET, 32'hFFFF_FF9E);
            reg_expect(R_EB_TARGET, 32'hFFFF_FFFF, 30);
            reg_write(R_EB_TARGET, 16);
            reg_expect(R_EB_TARGET, 32'hFFFF_FFFF, 25);
            reg_write(R_EB_TARGET, 24);
            reg_expect(R_EB_TARGET, 32'hFFFF_FFFF, 25);
            reg_write(R_EB_TARGET, 25);
            reg_expect(R_EB_TARGET, 32'hFFFF_FFFF, 25);
            reg_write(R_EB_TARGET, 41);
            reg_expect(R_EB_TARGET, 32'hFFFF_FFFF, 41);
            reg_write(R_EB_TARGET, 42);
            reg_expect(R_EB_TARGET, 32'hFFFF_FFFF, 41);
            reg_write(R_EB_TARGET, 48);
            reg_expect(R_EB_TARGET, 32'hFFFF_FFFF, 41);
            reg_write(R_EB_TARGET, 32'h0000_0068);
            reg_expect(R_EB_TARGET, 32'hFFFF_FFFF, 40);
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

            // restart by register with STATUS read around its access cycle w: occupancy 0 from w + 1,
            // the first cycle of FLUSH, which lasts at least 5 cycles
            prior = syncs;
            expect_count(R_CNT_RESTARTS, 0);
            @(negedge tx_clk);
            cycle = tx_cycle + 4;
            for (n = 0; n < 8; n = n + 1) begin
                if (n == 2) reg_queue(cycle + n - 1, 1'b1, R_CTRL, CTRL_RESET | 32'h2, ids[n]);
                else reg_queue(cycle + n - 1, 1'b0, R_STATUS, 32'd0, ids[n]);
            end
            step = 0;
            for (n = 0; n < 8; n = n + 1) begin
                reg_wait(ids[n], data);
                if (n < 2 && (data[3:0] !== 4'b0110 || data[14:8] == 0) || n > 2 && (data[3:0] !== 4'b1010 || data[14:8] != 0)) begin
                    $display("BENCH FAIL restart write: STATUS 0x%08h in access cycle w%0s%0d", data, n < 2 ? "-" : "+", n < 2 ? 2 - n : n - 2);
                    step = step + 1;
                end
            end
            if (step != 0) parts_failed = parts_failed + 1;
            else $display("restart write: passed, STATUS occupancy 0 and restarting 1 from access cycle w + 1 to w + 5");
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

            // target writes placed from two cycles before a request to four after it
            wait_data(4);
            while (request_last < tx_cycle - 130) @(negedge tx_clk);
            for (n = 0; n < 7; n = n + 1) begin
                cycle = predict_request(12);
                prior = target_words;
                step = (prior == 32) ? 40 : 32;
                write_at(cycle + n - 2, R_EB_TARGET, step);
                target_words = step;
                wait_tx(4);
                expect_request(cycle);
                check_target_step(cycle + n - 2, prior, step);
            end
            if (target_words != 32) begin
                reg_write(R_EB_TARGET, 32);
                target_words = 32;
            end

            // CTRL rewritten with its own value around a request changes nothing
            prior = restarts_seen;
            for (n = 0; n < 7; n = n + 1) begin
                cycle = predict_request(12);
                write_at(cycle + n - 2, R_CTRL, CTRL_RESET);
                wait_tx(2);
                expect_request(cycle);
            end
            wait_data(4);
            require(restarts_seen == prior, "restart after CTRL writes that set no restart");

            // A restart written from two cycles before a request to four after it. The cycle just
            // before the request is left to the restart_request run.
            reg_read(R_CNT_RESTARTS, data);
            counted = data;
            for (n = 0; n < 7; n = n + 1) if (n != 1) begin
                prior = syncs;
                step = restarts_seen;
                cycle = predict_request(12);
                write_at(cycle + n - 2, R_CTRL, CTRL_RESET | 32'h2);
                wait_tx(2);
                if (n >= 2) expect_request(cycle);
                wait_resync(prior);
                wait_data(3);
                require(restarts_seen == step + 1, "one restart for a restart write against a request");
            end
            expect_count(R_CNT_RESTARTS, counted + 6);

            // a receive reset whose restart cause meets a request, then one that meets a restart write
            for (n = 0; n < 3; n = n + 1) begin
                prior = syncs;
                step = restarts_seen;
                reg_read(R_CNT_RESTARTS, data);
                counted = data;
                cycle = predict_request(12);
                if (n == 2) reg_queue(cycle + 1, 1'b1, R_CTRL, CTRL_RESET | 32'h2, ids[0]);
                drop_rx_at(cycle + n - 2);
                wait_tx(60);
                expect_request(cycle);
                rx_rst_n = 1'b1;
                wait_resync(prior);
                wait_data(3);
                require(restarts_seen == step + 1, "one restart for a receive reset against a request");
                expect_count(R_CNT_RESTARTS, counted + 1);
            end
            reg_expect(R_EVENTS, 32'h41, 32'h40);

            // A second restart write 1 to 20 cycles after the first meets the lane in FLUSH, CLEAR
            // or FILL. FLUSH lasts at least 5 cycles and joins the restart in progress, CLEAR finishes
            // its handshake and flushes again, and only from FILL on is a new restart counted, so the
            // count rises by 2 only from some distance on. The lane leaves RUN once each time.
            tries = -1;
            for (n = 1; n <= 20; n = n + 1) begin
                prior = syncs;
                step = restarts_seen;
                reg_read(R_CNT_RESTARTS, data);
                counted = data;
                cycle = tx_cycle + 6;
                reg_queue(cycle, 1'b1, R_CTRL, CTRL_RESET | 32'h2, ids[0]);
                reg_queue(cycle + n, 1'b1, R_CTRL, CTRL_RESET | 32'h2, ids[1]);
                reg_wait(ids[1], data);
                wait_resync(prior);
                wait_data(2);
                require(restarts_seen == step + 1, "lane left RUN more than once for two restart writes");
                reg_read(R_CNT_RESTARTS, data);
                if (data - counted != 1 && data - counted != 2 || data - counted == 2 && n <= 5
                    || data - counted == 1 && tries > 0) begin
                    $display("BENCH FAIL CNT_RESTARTS rose by %0d for restart writes %0d cycles apart", data - counted, n);
                    finish_fail;
                end
                if (data - counted == 2 && tries < 0) tries = n;
            end
            require(tries > 0, "no second restart write reached FILL");
            $display("a second restart write is counted from %0d cycles after the first", tries);

            // A target written in the cycle before the FILL check at word 31 sets the start level of
            // that check, one written in the cycle of the check does not. Targets 26 and 41 give start
            // levels 12 and 26, and the check must find an occupancy between them. Where it does not,
            // the receive stream is held back while the lane flushes, which moves the occupancy at the checks.
            reg_write(R_EB_TARGET, 26);
            target_words = 26;
            n = 0;
            tries = 0;
            occupancy_seen = 19;
            while (n < 2 && tries < 8) begin
                prior = syncs;
                tries = tries + 1;
                write_at(next_phase(reset_cycle, 6), R_CTRL, CTRL_RESET | 32'h2);
                if (occupancy_seen < 12 || occupancy_seen > 25) begin
                    rx_clk_enable = 1'b0;
                    wait_tx((occupancy_seen + 10) % 29);
                    rx_clk_enable = 1'b1;
                end
                cycle = reset_cycle + 31;
                data = 0;
                while (data[14:8] == 0) begin
                    cycle = next_phase(cycle, 8);
                    read_at(cycle - 4, R_STATUS, data);
                end
                if (n == 0) begin
                    target_words = 41;
                    reg_queue(cycle - 2, 1'b1, R_EB_TARGET, 32'd41, ids[0]);
                    reg_queue(cycle - 1, 1'b0, R_STATUS, 32'd0, ids[1]);
                end else begin
                    reg_queue(cycle - 2, 1'b0, R_STATUS, 32'd0, ids[1]);
                    reg_queue(cycle - 1, 1'b1, R_EB_TARGET, 32'd41, ids[0]);
                end
                reg_wait(ids[0], data);
                reg_wait(ids[1], data);
                while (tx_cycle < cycle + 2) @(negedge tx_clk);
                target_words = 41;
                occupancy_seen = data[14:8];
                if (occupancy_seen >= 12 && occupancy_seen <= 25) begin
                    if (active_ring[(cycle + 1) % 64] != (n == 1)) begin
                        $display("BENCH FAIL lane %0s RUN with occupancy %0d after a target write %0s the check at word 31",
                                 n == 1 ? "did not enter" : "entered", occupancy_seen, n == 1 ? "in the cycle of" : "one cycle before");
                        finish_fail;
                    end
                    n = n + 1;
                end
                wait_resync(prior);
                wait_data(2);
                reg_write(R_EB_TARGET, 26);
                target_words = 26;
            end
            require(n == 2, "the FILL check never found the occupancy between the two start levels");
            reg_write(R_EB_TARGET, 32);
            target_words = 32;
            finish_pass;
        end

        else if (test_name == "restart_request") begin
            // Each restart cause lands in the cycle that queues a request, whose pulse would then
            // reach the pins in the first cycle with comp_active at 0. The restart bit acts in its
            // access cycle, lane_enable and the receive reset one and two cycles later.
            count_late = 1'b1;
            start_lane;
            wait_resync(0);
            wait_data(4);
            while (request_last < tx_cycle - 130) @(negedge tx_clk);
            for (n = 0; n < 3; n = n + 1) begin
                prior = syncs;
                cycle = predict_request(12);
                if (n == 0) write_at(cycle - 1, R_CTRL, CTRL_RESET | 32'h2);
                if (n == 1) write_at(cycle - 2, R_CTRL, CTRL_RESET & ~32'h1);
                if (n == 2) drop_rx_at(cycle - 3);
                wait_tx(60);
                require(comp_active === 1'b0, "lane still in RUN after a restart cause");
                if (n == 1) reg_write(R_CTRL, CTRL_RESET);
                rx_rst_n = 1'b1;
                wait_resync(prior);
                wait_data(3);
            end
            require(restarts_seen == 3, "three restarts");
            reg_expect(R_EVENTS, 32'h40, 32'h40);
            if (late_requests != 0) begin
                $display("BENCH FAIL %0d of 3 restart causes let a request reach the pins after comp_active fell",
                         late_requests);
                finish_fail;
            end
            finish_pass;
        end

        else if (test_name == "run_lost") begin
            // Never in RUN: the first cycle out of the transmit reset, a restart and a disabled
            // lane in FLUSH, a receive reset while locked, and a restart in CLEAR or FILL.
            wait_tx(8);
            release_tx(R_EVENTS, data);
            require(data == 0, "EVENTS not 0 in the first cycle after the transmit reset");
            reg_expect(R_ID, 32'hFFFF_FFFF, ID_VALUE);
            watch_start(1'b0);
            watch_ctrl(CTRL_RESET | 32'h2);
            wait_tx(16);
            watch_ctrl(CTRL_RESET & ~32'h1);
            release_rx;
            while (!watch_status[1]) @(negedge tx_clk);
            wait_tx(40);
            rx_rst_n = 1'b0;
            wait_tx(30);
            rx_rst_n = 1'b1;
            while (!watch_status[1]) @(negedge tx_clk);
            watch_ctrl(CTRL_RESET);
            wait_tx(12);
            watch_ctrl(CTRL_RESET | 32'h2);
            wait_tx(12);
            watch_stop;
            require(!watch_running, "lane reached RUN before the last restart of the bring-up");
            reg_expect(R_EVENTS, 32'h7F, 32'h0);

            // the case's two losses of framing, at its slip and at four missed alignment words
            for (n = 0; n < 2; n = n + 1) begin
                step = restarts_seen;
                watch_start(1'b0);
                cycle = tx_cycle;
                while (restarts_seen == step && tx_cycle < cycle + 32 * 60) @(negedge tx_clk);
                wait_tx(12);
                watch_stop;
                prior = syncs;
                require(watch_running && watch_left, "no STATUS read saw the lane in RUN and then out of it at a loss of framing");
                reg_expect(R_EVENTS, 32'h7D, 32'h41);
                require(event_count[0] == n + 1, "lane left RUN without a loss of framing");
                if (n == 0) begin
                    reg_write(R_EVENTS, 32'h40);
                    reg_expect(R_EVENTS, 32'h7D, 32'h01);
                end else begin
                    reg_write(R_EVENTS, 32'h3F);
                    reg_expect(R_EVENTS, 32'h7F, 32'h40);
                    reg_write(R_EVENTS, 32'h40);
                    reg_expect(R_EVENTS, 32'h7F, 32'h00);
                end
            end
            wait_resync(prior);
            wait_data(4);

            // the first cycle out of RUN for a restart write, lane_enable written 0 and a receive
            // reset, then EVENTS around it
            for (n = 0; n < 3; n = n + 1) begin
                prior = syncs;
                find_leave(n, leave_delay[n]);
                rejoin(n, prior);
                reg_expect(R_EVENTS, 32'h4D, 32'h40);
                reg_write(R_EVENTS, 32'h40);
                prior = syncs;
                leave_events(n, leave_delay[n], 0, 32'd0, 1'b0);
                rejoin(n, prior);
                reg_expect(R_EVENTS, 32'h4D, 32'h40);
            end
            $display("first cycle out of RUN %0d, %0d and %0d cycles after a restart write, a lane_enable write and the receive reset",
                     leave_delay[0], leave_delay[1], leave_delay[2]);

            // W1C one cycle before, in and one cycle after the set, and a W1C of bits 5:0 after it
            prior = syncs;
            leave_events(CAUSE_RX_RESET, leave_delay[2], -1, 32'h40, 1'b1);
            rejoin(CAUSE_RX_RESET, prior);
            reg_write(R_EVENTS, 32'h40);
            prior = syncs;
            leave_events(CAUSE_RX_RESET, leave_delay[2], 0, 32'h40, 1'b0);
            rejoin(CAUSE_RX_RESET, prior);
            reg_write(R_EVENTS, 32'h40);
            prior = syncs;
            leave_events(CAUSE_RX_RESET, leave_delay[2], 1, 32'h40, 1'b0);
            rejoin(CAUSE_RX_RESET, prior);
            reg_expect(R_EVENTS, 32'h40, 32'h0);
            prior = syncs;
            leave_events(CAUSE_RX_RESET, leave_delay[2], 1, 32'h3F, 1'b0);
            rejoin(CAUSE_RX_RESET, prior);
            reg_write(R_EVENTS, 32'h40);
            prior = syncs;
            leave_events(CAUSE_RESTART, leave_delay[0], 0, 32'h40, 1'b0);
            rejoin(CAUSE_RESTART, prior);
            reg_expect(R_EVENTS, 32'h4D, 32'h40);

            // receive reset with the recovered clock stopped
            reg_write(R_EVENTS, 32'h40);
            prior = syncs;
            watch_start(1'b0);
            rx_clk_enable = 1'b0;
            wait_tx(3);
            rx_rst_n = 1'b0;
            wait_leave(12);
            watch_stop;
            require(watch_left, "no STATUS read saw the lane leave RUN in a receive reset with rx_clk stopped");
            reg_expect(R_EVENTS, 32'h4D, 32'h40);
            wait_tx(100);
            rx_clk_enable = 1'b1;
            repeat (30) @(negedge rx_clk);
            rx_rst_n = 1'b1;
            wait_resync(prior);
            wait_data(3);

            // overflow and underflow restarts from forced adjustments against the clock difference
            reg_write(R_EVENTS, 32'h7F);
            prior = syncs;
            watch_start(1'b0);
            rx_period = period_ns / (1.0 + 5200.0e-6);
            force_enable = 1'b1;
            force_adj = 4;
            wait_leave(32 * 200);
            watch_stop;
            require(watch_left, "no overflow restart with the buffer filling");
            rx_period = period_ns / (1.0 - 5200.0e-6);
            force_adj = -4;
            reg_expect(R_EVENTS, 32'h7F, 32'h44);
            reg_write(R_EVENTS, 32'h3F);
            reg_expect(R_EVENTS, 32'h7F, 32'h40);
            reg_write(R_EVENTS, 32'h40);
            reg_expect(R_EVENTS, 32'h7F, 32'h00);
            wait_resync(prior);
            prior = syncs;
            watch_start(1'b0);
            wait_leave(32 * 200);
            watch_stop;
            require(watch_left, "no underflow restart with the buffer draining");
            rx_period = period_ns;
            force_enable = 1'b0;
            reg_expect(R_EVENTS, 32'h7F, 32'h48);
            reg_write(R_EVENTS, 32'h40);
            reg_expect(R_EVENTS, 32'h7F, 32'h08);
            reg_write(R_EVENTS, 32'h08);
            wait_resync(prior);
            wait_data(6);

            // underflow from a request left without a response
            prior = syncs;
            watch_start(1'b0);
            withhold_next = 1'b1;
            wait_leave(32 * 12);
            watch_stop;
            require(watch_left, "no restart for a request without a response");
            reg_expect(R_EVENTS, 32'h7F, 32'h48);
            wait_resync(prior);
            wait_data(4);
            require(event_count[2] == 3, "one overflow and two underflow event pulses");

            // A transmit reset in RUN clears the bit and never sets it. EVENTS is read in the first
            // cycles out of the reset and watched until the lane runs again.
            prior = syncs;
            require(comp_active === 1'b1, "lane not in RUN before the transmit reset");
            @(negedge tx_clk);
            #(0.1 * tx_period);
            tx_rst_n = 1'b0;
            wait_tx(12);
            @(negedge tx_clk);
            cycle = tx_cycle + 1;
            for (n = 0; n < 10; n = n + 1) reg_queue(cycle + n, 1'b0, (n % 3 == 2) ? R_STATUS : R_EVENTS, 32'd0, ids[n]);
            @(negedge tx_clk);
            #(0.1 * tx_period);
            tx_rst_n = 1'b1;
            for (n = 0; n < 10; n = n + 1) begin
                reg_wait(ids[n], data);
                if (n % 3 != 2 && data != 0 || n % 3 == 2 && data[2] !== 1'b0) begin
                    $display("BENCH FAIL %0s 0x%08h in access cycle %0d after the transmit reset",
                             n % 3 == 2 ? "STATUS" : "EVENTS", data, n + 1);
                    finish_fail;
                end
            end
            watch_start(1'b0);
            wait_resync(prior);
            wait_data(4);
            watch_stop;
            require(watch_running && !watch_left, "lane did not return to RUN after the transmit reset");
            reg_expect(R_EVENTS, 32'h7F, 32'h0);
            expect_count(R_CNT_RESTARTS, 0);
            finish_pass;
        end

        else begin
            $display("BENCH FAIL unknown run %0s", test_name);
            finish_fail;
        end
    end

endmodule
