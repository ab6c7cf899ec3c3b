module rtmr_top_tb;

    localparam [39:0] ALIGN = 40'hE2960F5CA3;
    localparam [7:0] SKP = 8'hB5;
    localparam [7:0] SKP_END = 8'hE1;

    localparam integer NL = 8;
    localparam integer NP = 4;
    localparam integer CR = 64;
    localparam integer OR = 8;
    localparam integer LQ = 128;
    localparam integer NONE = 255;
    localparam integer FAR = 1 << 30;
    localparam integer KNOWN_MAX = 40;

    localparam integer K_DATA = 0;
    localparam integer K_IDLE = 1;
    localparam integer K_POISONED = 2;
    localparam integer K_BAD = 3;

    // a received codeword that the lane never saw, because its recovered clock stopped
    localparam integer K_LOST = 3;

    localparam integer CLEAN = 0;
    localparam integer CORRECTED = 1;
    localparam integer UNCORRECTABLE = 2;

    localparam integer E_NONE = 0;
    localparam integer E_SINGLE = 1;
    localparam integer E_DOUBLE = 2;
    localparam integer E_CRC = 3;
    localparam integer E_FAREND = 4;

    localparam integer SEEK_IDLE = 0;
    localparam integer SEEK_DATA = 1;
    localparam integer RUN = 2;

    localparam integer A_OS = 0;
    localparam integer A_FIXED = 1;
    localparam integer A_REMAINDER = 2;

    localparam integer R_SCHED = 8;
    localparam integer R_ERR = 12;
    localparam integer R_CFG = 13;
    localparam integer R_LINE = 14;
    localparam integer R_MISC = 15;

    localparam [3:0] OP_WRITE = 4'h1;
    localparam [3:0] OP_READ = 4'h2;
    localparam [3:0] OP_WRITE_FIXED = 4'h5;
    localparam [3:0] OP_READ_FIXED = 4'h6;
    localparam [3:0] T_ALL = 4'h8;
    localparam [3:0] T_TOP = 4'hF;

    localparam [7:0] ID = 8'h00;
    localparam [7:0] CTRL = 8'h01;
    localparam [7:0] EB_TARGET = 8'h02;
    localparam [7:0] STATUS = 8'h03;
    localparam [7:0] EVENTS = 8'h04;
    localparam [7:0] CNT_CORRECTED = 8'h05;
    localparam [7:0] CNT_UNCORRECTABLE = 8'h06;
    localparam [7:0] CNT_SKP_INSERTED = 8'h07;
    localparam [7:0] CNT_SKP_DELETED = 8'h08;
    localparam [7:0] CNT_RESTARTS = 8'h09;
    localparam [7:0] CNT_CODEWORDS = 8'h0A;
    localparam [7:0] LOG_STATUS = 8'h10;
    localparam [7:0] LOG_DATA = 8'h11;

    localparam [7:0] COMP_CTRL = 8'h01;
    localparam [7:0] EVENT_SUMMARY = 8'h02;
    localparam [7:0] IRQ_MASK = 8'h03;
    localparam [7:0] LANE_UP = 8'h04;
    localparam [7:0] EVENT_BASE = 8'h08;
    localparam [7:0] UNPAIRED_BASE = 8'h10;

    // run control
    reg [8*24-1:0] test_name;
    integer seed;
    real period_ns;
    reg setup_done;
    reg finished;
    reg verbose;
    integer errors;
    integer watchdog_ns;
    integer tx_edges;

    // dut ports
    reg tx_clk;
    reg rst_n;
    reg [7:0] phy_rst_n;
    reg cfg_in_valid;
    reg [31:0] cfg_in_data;
    reg cfg_out_ready;
    wire cfg_in_ready;
    wire cfg_out_valid;
    wire [31:0] cfg_out_data;
    wire stat_irq;
    wire [7:0] stat_lane_up;
    wire [11:0] scan_out;
    wire [319:0] tx_bus;

    // random streams
    reg [31:0] rng [0:15];

    // codec tables and scratch
    reg [7:0] gf_exp [0:511];
    reg [7:0] gf_log [0:255];
    reg [31:0] crc_table [0:255];
    reg [7:0] sym [0:154];
    reg [39:0] known [0:KNOWN_MAX*33-1];

    // receive clocks, per lane
    real rx_ppm [0:NL-1];
    real ssc_depth [0:NL-1];
    real ssc_period [0:NL-1];
    real ssc_phase [0:NL-1];
    real rx_phase [0:NL-1];
    real rx_resume [0:NL-1];
    real tx_ppm;
    real tx_ssc_depth;
    real tx_ssc_period;
    real tx_ssc_phase;
    integer alike_next [0:NP-1];
    integer alike [0:NP-1];
    integer alike_moved [0:NP-1];
    reg pairs_unchecked;
    integer steady_next [0:NP-1];
    integer steady_sets [0:NP-1];
    integer steady_apart [0:NP-1];
    integer steady_joined [0:NP-1];
    integer steady_moved [0:NP-1];
    reg [7:0] rx_stop;
    integer stop_pops [0:NL-1];
    integer stop_after [0:NL-1];
    integer lose_cw [0:NL-1];
    integer lose_left [0:NL-1];

    // line generation, per lane
    integer gen_cw [0:NL-1];
    integer cw_pos [0:NL-1];
    reg [39:0] cw_words [0:NL*32-1];
    reg [127:0] line_buf [0:NL-1];
    integer line_bits [0:NL-1];
    integer line_words [0:NL-1];
    integer pre_words [0:NL-1];
    integer slip_bits [0:NL-1];
    integer t1_at [0:NL-1];
    integer t1_slot [0:NL-1];
    reg t1_pending [0:NL-1];
    integer err_permille [0:NL-1];
    reg [2:0] err_kind [0:NL-1];
    reg gen_correct_en [0:NL-1];

    // far-end schedule of ordered sets, per pair
    reg [7:0] sc_head [0:NP*CR-1];
    reg [7:0] sc_len [0:NP*CR-1];
    reg [7:0] sc_tail [0:NP*CR-1];
    reg sc_idle [0:NP*CR-1];
    integer sc_next [0:NP-1];
    integer sc_last [0:NP-1];
    integer sc_gap [0:NP-1];
    integer sc_tail_pend [0:NP-1];
    reg sc_on [0:NP-1];
    integer sc_gap_min [0:NP-1];
    integer sc_gap_max [0:NP-1];
    integer sc_len_min [0:NP-1];
    integer sc_len_max [0:NP-1];
    integer sc_head_max [0:NP-1];
    integer sc_cross [0:NP-1];
    integer sc_idle_until [0:NP-1];

    // scenario overrides, consumed when the codeword is built
    reg [1:0] ov_os [0:NP*CR-1];
    reg [7:0] ov_head [0:NP*CR-1];
    reg [7:0] ov_len [0:NP*CR-1];
    reg [2:0] ov_err [0:NL*CR-1];
    reg ov_align [0:NL*CR-1];

    // expected buffer contents, per lane and codeword
    reg [7:0] ex_data [0:NL*CR*145-1];
    reg [1:0] ex_kind [0:NL*CR-1];
    reg [7:0] ex_first [0:NL*CR-1];
    reg [7:0] ex_count [0:NL*CR-1];
    integer ex_cwn [0:NL*CR-1];
    real ex_t1 [0:NL*CR-1];
    integer ex_t1_edge [0:NL*CR-1];

    // counts of what was sent while tracking
    reg track_on [0:NL-1];
    integer sent_corrected [0:NL-1];
    integer sent_uncorrectable [0:NL-1];
    integer log_cw [0:NL*LQ-1];
    reg [7:0] log_symbol [0:NL*LQ-1];
    reg [7:0] log_value [0:NL*LQ-1];
    integer log_put [0:NL-1];
    integer log_get [0:NL-1];
    integer log_offset [0:NL-1];

    // output monitors
    reg mon_on;
    reg mon_sync [0:NL-1];
    integer mon_wi [0:NL-1];
    integer mon_first [0:NL-1];
    real mon_t0 [0:NL-1];
    reg [39:0] mon_buf [0:NL*32-1];
    integer low_edges;
    integer rise_edge;
    reg [7:0] rok;
    reg irq_at [0:511];
    reg ready_at [0:511];
    reg [7:0] lane_up_at [0:511];
    reg idle_seen [0:NL-1];
    real idle_time [0:NL-1];

    // output codewords awaiting comparison
    reg [7:0] ob_data [0:NL*OR*145-1];
    reg [1:0] ob_kind [0:NL*OR-1];
    reg [7:0] ob_first [0:NL*OR-1];
    reg [7:0] ob_count [0:NL*OR-1];
    real ob_t0 [0:NL*OR-1];
    reg ob_rok [0:NL*OR-1];
    integer ob_w [0:NL-1];

    // comparator
    integer cm_state [0:NL-1];
    integer cm_c [0:NL-1];
    integer cm_i [0:NL-1];
    integer cm_oc [0:NL-1];
    integer cm_oi [0:NL-1];
    reg cm_first [0:NL-1];
    reg cm_prevpz [0:NL-1];
    integer cm_fp_done [0:NL-1];
    reg cm_rem [0:NL-1];
    integer cm_rem_head [0:NL-1];
    integer cm_rem_sofar [0:NL-1];
    integer cm_rem_cw [0:NL-1];
    integer cm_ffirst [0:NL-1];
    integer cm_fcount [0:NL-1];
    reg cm_gap [0:NL-1];
    reg cm_opz [0:NL-1];
    integer cm_run_from [0:NL-1];
    integer cm_since [0:NL-1];
    integer cm_good [0:NL-1];
    integer cm_ins [0:NL-1];
    integer cm_del [0:NL-1];
    integer cm_restarts [0:NL-1];
    integer cm_cuts [0:NL-1];
    integer cm_resyncs [0:NL-1];
    integer cm_remainders [0:NL-1];
    integer cm_fixed [0:NL-1];
    reg no_adjust;
    reg [144:0] offsets_seen [0:NL-1];

    // adjustments by far-end codeword, for the pair check
    integer ad_cw [0:NL*CR-1];
    integer ad_val [0:NL*CR-1];
    integer ad_kind [0:NL*CR-1];
    integer pair_base [0:NP-1];
    integer pair_from [0:NP-1];
    integer pair_checked [0:NP-1];

    // throughput and latency
    real tp_from;
    real tp_to;
    integer tp_total [0:NL-1];
    integer tp_good [0:NL-1];
    reg lat_on;
    real lat_from;
    real lat_fill [0:NL-1];
    real lat_max;
    integer lat_lane;
    integer lat_count;

    // configuration port
    integer cfg_gap_pct;
    integer cfg_ready_pct;
    reg [31:0] resp_fifo [0:255];
    integer resp_w;
    integer resp_r;
    reg [7:0] seq;
    reg [7:0] last_seq;
    reg [31:0] wr_data [0:31];
    reg [31:0] rd_data [0:31];
    reg prev_out_valid;
    reg prev_out_ready;
    reg [31:0] prev_out_data;
    reg cfg_hold_check;

    integer mon_lane;
    integer lane_count;
    integer k;
    integer p;
    integer c;
    integer n;
    reg [31:0] value;

    // receive lines

    wire [NL-1:0] lane_clk;

    genvar gl;
    generate
        for (gl = 0; gl < NL; gl = gl + 1) begin : lane
            reg clk;

            assign lane_clk[gl] = clk;
            reg [39:0] data;
            reg [39:0] next_word;
            reg skipped;
            real edge_time;

            initial begin
                clk = 1'b0;
                data = 40'd0;
                next_word = 40'd0;
                skipped = 1'b0;
                wait (setup_done);
                skipped = rx_stop[gl];
                edge_time = $realtime + rx_phase[gl];
                forever begin
                    edge_time = edge_time + rx_half(gl, edge_time);
                    #(edge_time - $realtime);
                    if (t1_pending[gl] && line_words[gl] == t1_at[gl]) begin
                        ex_t1[t1_slot[gl]] = $realtime;
                        ex_t1_edge[t1_slot[gl]] = tx_edges;
                        t1_pending[gl] = 1'b0;
                    end
                    if (!skipped) begin
                        clk = 1'b1;
                    end
                    edge_time = edge_time + rx_half(gl, edge_time);
                    #(edge_time - $realtime);
                    clk = 1'b0;

                    // data changes on the falling edge; a stopped clock still consumes the line,
                    // so the lane keeps its place against its partner
                    line_next(gl, next_word);
                    skipped = 1'b1;
                    if (stop_pops[gl] > 0) begin
                        stop_pops[gl] = stop_pops[gl] - 1;
                    end else if (!rx_stop[gl]) begin
                        data = next_word;
                        skipped = 1'b0;
                        stop_pops[gl] = stop_after[gl];
                        stop_after[gl] = 0;
                    end

                    // a new phase holds the clock low until then
                    if (rx_resume[gl] > edge_time) begin
                        edge_time = rx_resume[gl];
                    end
                end
            end
        end
    endgenerate

    // device under test

    rtmr_top dut (
        .a_rx_clk_00   (lane[0].clk),
        .a_rx_rst_n_00 (phy_rst_n[0]),
        .a_rx_data_00  (lane[0].data),
        .b_tx_data_00  (tx_bus[0*40 +: 40]),
        .a_rx_clk_01   (lane[1].clk),
        .a_rx_rst_n_01 (phy_rst_n[1]),
        .a_rx_data_01  (lane[1].data),
        .b_tx_data_01  (tx_bus[1*40 +: 40]),
        .b_rx_clk_00   (lane[2].clk),
        .b_rx_rst_n_00 (phy_rst_n[2]),
        .b_rx_data_00  (lane[2].data),
        .a_tx_data_00  (tx_bus[2*40 +: 40]),
        .b_rx_clk_01   (lane[3].clk),
        .b_rx_rst_n_01 (phy_rst_n[3]),
        .b_rx_data_01  (lane[3].data),
        .a_tx_data_01  (tx_bus[3*40 +: 40]),
        .a_rx_clk_10   (lane[4].clk),
        .a_rx_rst_n_10 (phy_rst_n[4]),
        .a_rx_data_10  (lane[4].data),
        .b_tx_data_10  (tx_bus[4*40 +: 40]),
        .a_rx_clk_11   (lane[5].clk),
        .a_rx_rst_n_11 (phy_rst_n[5]),
        .a_rx_data_11  (lane[5].data),
        .b_tx_data_11  (tx_bus[5*40 +: 40]),
        .b_rx_clk_10   (lane[6].clk),
        .b_rx_rst_n_10 (phy_rst_n[6]),
        .b_rx_data_10  (lane[6].data),
        .a_tx_data_10  (tx_bus[6*40 +: 40]),
        .b_rx_clk_11   (lane[7].clk),
        .b_rx_rst_n_11 (phy_rst_n[7]),
        .b_rx_data_11  (lane[7].data),
        .a_tx_data_11  (tx_bus[7*40 +: 40]),
        .cfg_in_valid  (cfg_in_valid),
        .cfg_in_ready  (cfg_in_ready),
        .cfg_in_data   (cfg_in_data),
        .cfg_out_valid (cfg_out_valid),
        .cfg_out_ready (cfg_out_ready),
        .cfg_out_data  (cfg_out_data),
        .tx_clk        (tx_clk),
        .rst_n         (rst_n),
        .stat_irq      (stat_irq),
        .stat_lane_up  (stat_lane_up),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (12'd0),
        .scan_out      (scan_out)
    );

    // error reporting

    task note_error;
        begin
            errors = errors + 1;
            if (errors >= 25 && !finished) begin
                $display("too many errors, stopping");
                finish_run;
            end
        end
    endtask

    task finish_run;
        begin
            if (!finished) begin
                finished = 1'b1;
                $display("FIGURE cycles %0d", tx_edges);
                if (errors == 0) begin
                    $display("BENCH PASS");
                end else begin
                    $display("BENCH FAIL %0d errors", errors);
                end
                $finish;
            end
        end
    endtask

    // random numbers

    function [31:0] rnd;
        input integer stream;
        reg [31:0] x;
        begin
            x = rng[stream];
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            rng[stream] = x;
            rnd = x;
        end
    endfunction

    function integer urange;
        input integer stream;
        input integer low;
        input integer high;
        begin
            urange = low + rnd(stream) % (high - low + 1);
        end
    endfunction

    // gf(2^8) and crc

    task init_tables;
        integer i;
        integer v;
        integer b;
        reg [31:0] c;
        begin
            v = 1;
            for (i = 0; i < 255; i = i + 1) begin
                gf_exp[i] = v;
                gf_log[v] = i;
                v = v << 1;
                if (v >= 256) begin
                    v = v ^ 9'h11D;
                end
            end
            for (i = 255; i < 512; i = i + 1) begin
                gf_exp[i] = gf_exp[i - 255];
            end
            gf_log[0] = 0;
            for (i = 0; i < 256; i = i + 1) begin
                c = i << 24;
                for (b = 0; b < 8; b = b + 1) begin
                    if (c[31]) begin
                        c = (c << 1) ^ 32'h04C11DB7;
                    end else begin
                        c = c << 1;
                    end
                end
                crc_table[i] = c;
            end
        end
    endtask

    function integer gmul;
        input integer a;
        input integer b;
        integer power;
        begin
            power = gf_log[a];
            power = power + gf_log[b];
            if (a == 0 || b == 0) begin
                gmul = 0;
            end else begin
                gmul = gf_exp[power];
            end
        end
    endfunction

    function [31:0] crc_sym;
        input integer dummy;
        integer i;
        reg [31:0] c;
        begin
            c = 32'hFFFFFFFF;
            for (i = 0; i < 147; i = i + 1) begin
                c = (c << 8) ^ crc_table[c[31:24] ^ sym[i]];
            end
            crc_sym = c;
        end
    endfunction

    task parity_sym;
        integer i;
        integer feedback;
        integer r0;
        integer r1;
        integer r2;
        integer r3;
        begin
            r0 = 0;
            r1 = 0;
            r2 = 0;
            r3 = 0;
            for (i = 0; i < 151; i = i + 1) begin
                feedback = sym[i] ^ r0;
                r0 = r1 ^ gmul(feedback, 8'h0F);
                r1 = r2 ^ gmul(feedback, 8'h36);
                r2 = r3 ^ gmul(feedback, 8'h78);
                r3 = gmul(feedback, 8'h40);
            end
            sym[151] = r0;
            sym[152] = r1;
            sym[153] = r2;
            sym[154] = r3;
        end
    endtask

    task encode_sym;
        input poison;
        reg [31:0] c;
        begin
            c = crc_sym(0);
            if (poison) begin
                c = ~c;
            end
            sym[147] = c[31:24];
            sym[148] = c[23:16];
            sym[149] = c[15:8];
            sym[150] = c[7:0];
            parity_sym;
        end
    endtask

    function [31:0] syndromes_sym;
        input integer dummy;
        integer i;
        integer j;
        integer v;
        reg [31:0] s;
        begin
            for (j = 0; j < 4; j = j + 1) begin
                v = 0;
                for (i = 0; i < 155; i = i + 1) begin
                    v = gmul(v, gf_exp[j]) ^ sym[i];
                end
                s[8*j +: 8] = v;
            end
            syndromes_sym = s;
        end
    endfunction

    // receive decode of sym in place: corrected on success, left raw when uncorrectable
    task decode_sym;
        input correct_en;
        output integer status;
        output integer index;
        output integer error_value;
        reg [31:0] s;
        integer s0;
        integer s1;
        integer s2;
        integer s3;
        integer position;
        integer location;
        integer log_s0;
        reg [31:0] sent;
        begin
            s = syndromes_sym(0);
            s0 = s[7:0];
            s1 = s[15:8];
            s2 = s[23:16];
            s3 = s[31:24];
            index = 0;
            error_value = 0;
            position = -1;
            location = gf_log[s1];
            log_s0 = gf_log[s0];
            location = (location - log_s0 + 255) % 255;
            if (s == 0) begin
                status = CLEAN;
            end else if (correct_en && s0 != 0 && s1 != 0 && s2 != 0 && s3 != 0
                         && gmul(s1, s1) == gmul(s0, s2) && gmul(s2, s2) == gmul(s1, s3)
                         && location <= 154) begin
                status = CORRECTED;
                index = location;
                error_value = s0;
                position = 154 - index;
                sym[position] = sym[position] ^ s0;
            end else begin
                status = UNCORRECTABLE;
            end
            if (status != UNCORRECTABLE) begin
                sent = {sym[147], sym[148], sym[149], sym[150]};
                if (crc_sym(0) != sent) begin
                    if (position >= 0) begin
                        sym[position] = sym[position] ^ s0;
                    end
                    status = UNCORRECTABLE;
                    index = 0;
                    error_value = 0;
                end
            end
        end
    endtask

    // kind of a sent codeword held in sym
    function integer classify_sym;
        input integer dummy;
        reg [31:0] s;
        reg [31:0] c;
        reg [31:0] sent;
        integer i;
        integer kind;
        begin
            s = syndromes_sym(0);
            c = crc_sym(0);
            sent = {sym[147], sym[148], sym[149], sym[150]};
            if (s != 0) begin
                kind = K_BAD;
            end else if (sent == c) begin
                kind = (sym[145] == 8'hFF) ? K_IDLE : K_DATA;
            end else if (sent == ~c) begin
                kind = K_POISONED;
            end else begin
                kind = K_BAD;
            end
            if (kind == K_IDLE) begin
                if (sym[146] != 0) begin
                    kind = K_BAD;
                end
                for (i = 0; i < 145; i = i + 1) begin
                    if (sym[i] != 0) begin
                        kind = K_BAD;
                    end
                end
            end
            classify_sym = kind;
        end
    endfunction

    task words_to_sym;
        input integer base;
        input integer source;
        integer w;
        integer b;
        reg [39:0] word;
        begin
            for (w = 1; w < 32; w = w + 1) begin
                word = (source == 0) ? known[base + w] : mon_buf[base + w];
                for (b = 0; b < 5; b = b + 1) begin
                    sym[5 * (w - 1) + b] = word[8*b +: 8];
                end
            end
        end
    endtask

    // the bench's codec against reference codewords from the model
    task check_known;
        integer r;
        integer base;
        integer kind;
        integer status;
        integer index;
        integer error_value;
        reg [39:0] control;
        reg [39:0] word30;
        reg [39:0] word31;
        integer i;
        integer records;
        begin
            for (i = 0; i < KNOWN_MAX * 33; i = i + 1) begin
                known[i] = 40'd0;
            end
            $readmemh("tests/cases/top_known.hex", known);
            records = 0;
            for (r = 0; r < KNOWN_MAX; r = r + 1) begin
                base = r * 33;
                control = known[base];
                if (control != 0) begin
                    records = records + 1;
                    words_to_sym(base + 1, 0);
                    kind = classify_sym(0);
                    if (kind != control[1:0] || (known[base + 1] != ALIGN && kind != K_BAD)) begin
                        $display("ERROR reference codeword %0d: bench classifies it as %0d, the model as %0d", r, kind, control[1:0]);
                        note_error;
                    end
                    if (kind != K_BAD) begin
                        word30 = known[base + 31];
                        word31 = known[base + 32];
                        encode_sym(kind == K_POISONED);
                        if ({sym[149], sym[148], sym[147], sym[146], sym[145]} != word30
                            || {sym[154], sym[153], sym[152], sym[151], sym[150]} != word31) begin
                            $display("ERROR reference codeword %0d: bench encoder differs from the model", r);
                            note_error;
                        end
                    end
                    words_to_sym(base + 1, 0);
                    decode_sym(control[4], status, index, error_value);
                    if (status != control[3:2] || index != control[15:8] || error_value != control[23:16]) begin
                        $display("ERROR reference codeword %0d: bench decodes %0d/%0d/%0h, the model %0d/%0d/%0h", r,
                                 status, index, error_value, control[3:2], control[15:8], control[23:16]);
                        note_error;
                    end
                end
            end
            if (records < 20) begin
                $display("ERROR only %0d reference codewords in tests/cases/top_known.hex", records);
                note_error;
            end
        end
    endtask

    // receive clocks

    function real rx_half;
        input integer k;
        input real t;
        real x;
        real shape;
        real ppm;
        begin
            ppm = rx_ppm[k];
            if (ssc_depth[k] > 0.0) begin
                x = t / ssc_period[k] + ssc_phase[k];
                x = x - $floor(x);
                shape = (x < 0.5) ? 2.0 * x : 2.0 - 2.0 * x;
                ppm = ppm - ssc_depth[k] * shape;
            end
            rx_half = period_ns / (1.0 + ppm * 1.0e-6) / 2.0;
        end
    endfunction

    function real tx_half;
        input real t;
        real x;
        real shape;
        begin
            shape = 0.0;
            if (tx_ssc_depth > 0.0) begin
                x = t / tx_ssc_period + tx_ssc_phase;
                x = x - $floor(x);
                shape = (x < 0.5) ? 2.0 * x : 2.0 - 2.0 * x;
            end
            tx_half = period_ns / (1.0 + tx_ppm * 1.0e-6 - tx_ssc_depth * shape * 1.0e-6) / 2.0;
        end
    endfunction

    initial begin
        tx_clk = 1'b0;
        wait (setup_done);
        forever begin
            #(tx_half($realtime));
            tx_clk = ~tx_clk;
        end
    end

    // far-end schedule

    task sched_fill;
        input integer p;
        input integer c;
        integer x;
        integer s;
        integer low;
        integer high;
        integer length;
        begin
            while (sc_next[p] <= c) begin
                x = sc_next[p];
                s = p * CR + x % CR;
                sc_head[s] = NONE;
                sc_len[s] = 0;
                sc_tail[s] = 0;
                sc_idle[s] = 1'b0;
                if (x < sc_idle_until[p]) begin
                    sc_idle[s] = 1'b1;
                end else if (sc_tail_pend[p] != 0) begin
                    sc_tail[s] = sc_tail_pend[p];
                    sc_tail_pend[p] = 0;
                end else if (ov_os[s] == 1) begin
                    sc_head[s] = ov_head[s];
                    sc_len[s] = ov_len[s];
                end else if (ov_os[s] == 0 && sc_on[p] && sc_gap[p] <= 0
                             && ov_os[p * CR + (x + 1) % CR] != 1 && ov_os[p * CR + (x + 2) % CR] != 1) begin
                    length = urange(R_SCHED + p, sc_len_min[p], sc_len_max[p]);
                    low = sc_last[p] + 290 - x * 145;
                    if (low < 40) begin
                        low = 40;
                    end
                    high = sc_head_max[p];
                    if (low <= high) begin
                        if (urange(R_SCHED + p, 0, 99) < sc_cross[p] && 145 - length > low) begin
                            low = 145 - length;
                        end
                        sc_head[s] = urange(R_SCHED + p, low, high);
                        sc_len[s] = length;
                        sc_gap[p] = urange(R_SCHED + p, sc_gap_min[p], sc_gap_max[p]);
                    end
                end
                if (sc_head[s] != NONE) begin
                    sc_last[p] = x * 145 + sc_head[s];
                    if (sc_head[s] + sc_len[s] + 1 > 145) begin
                        sc_tail_pend[p] = sc_head[s] + sc_len[s] + 1 - 145;
                    end
                end
                if (!sc_idle[s]) begin
                    sc_gap[p] = sc_gap[p] - 1;
                end
                ov_os[s] = 2'd0;
                sc_next[p] = x + 1;
            end
        end
    endtask

    // one codeword of one lane, with its expected buffer contents

    task gen_codeword;
        input integer k;
        integer c;
        integer p;
        integer ps;
        integer ks;
        integer h;
        integer n;
        integer t;
        integer i;
        integer kind;
        integer position;
        integer second;
        integer status;
        integer index;
        integer error_value;
        integer w;
        reg [7:0] b0;
        begin
            c = gen_cw[k];
            p = k / 2;
            sched_fill(p, c);
            ps = p * CR + c % CR;
            ks = k * CR + c % CR;
            if (sc_idle[ps]) begin
                for (i = 0; i < 145; i = i + 1) begin
                    sym[i] = 8'h00;
                end
                sym[145] = 8'hFF;
                sym[146] = 8'h00;
            end else begin
                for (i = 0; i < 145; i = i + 1) begin
                    sym[i] = rnd(k);
                end
                h = sc_head[ps];
                n = sc_len[ps];
                t = sc_tail[ps];
                if (h != NONE) begin
                    if (h > 0 && rnd(k) % 2 == 1) begin
                        sym[h - 1] = SKP;
                    end
                    for (i = 0; i <= n; i = i + 1) begin
                        if (h + i < 145) begin
                            sym[h + i] = (i < n) ? SKP : SKP_END;
                        end
                    end
                    sym[145] = h;
                    sym[146] = (h + n + 1 > 145) ? 145 - h : n + 1;
                end else if (t != 0) begin
                    for (i = 0; i < t; i = i + 1) begin
                        sym[i] = (i < t - 1) ? SKP : SKP_END;
                    end
                    sym[145] = 0;
                    sym[146] = t;
                end else begin
                    sym[145] = 0;
                    sym[146] = 0;
                end
            end

            kind = ov_err[ks];
            ov_err[ks] = E_NONE;
            if (kind == E_NONE && err_permille[k] > 0 && !sc_idle[ps] && urange(R_ERR, 0, 999) < err_permille[k]) begin
                kind = err_kind[k];
            end
            encode_sym(kind == E_FAREND);

            // errors stay clear of payload bytes 0 to 39 and 121 to 144 except for single errors
            if (kind == E_SINGLE) begin
                position = urange(R_ERR, 0, 154);
                sym[position] = sym[position] ^ urange(R_ERR, 1, 255);
            end else if (kind == E_DOUBLE) begin
                position = urange(R_ERR, 40, 120);
                second = urange(R_ERR, 40, 119);
                if (second >= position) begin
                    second = second + 1;
                end
                sym[position] = sym[position] ^ urange(R_ERR, 1, 255);
                sym[second] = sym[second] ^ urange(R_ERR, 1, 255);
            end else if (kind == E_CRC) begin
                position = urange(R_ERR, 40, 120);
                sym[position] = sym[position] ^ (8'd1 << urange(R_ERR, 0, 7));
                parity_sym;
            end

            cw_words[k * 32] = ov_align[ks] ? ALIGN ^ (40'd1 << urange(R_ERR, 0, 39)) : ALIGN;
            ov_align[ks] = 1'b0;
            for (w = 1; w < 32; w = w + 1) begin
                cw_words[k * 32 + w] = {sym[5*w - 1], sym[5*w - 2], sym[5*w - 3], sym[5*w - 4], sym[5*w - 5]};
            end

            decode_sym(gen_correct_en[k], status, index, error_value);
            if (status == UNCORRECTABLE) begin
                ex_kind[ks] = K_POISONED;
            end else if (sym[145] == 8'hFF) begin
                ex_kind[ks] = K_IDLE;
            end else begin
                ex_kind[ks] = K_DATA;
            end
            for (i = 0; i < 145; i = i + 1) begin
                ex_data[ks * 145 + i] = sym[i];
            end
            ex_first[ks] = sym[145];
            ex_count[ks] = sym[146];
            ex_cwn[ks] = c;
            ex_t1[ks] = 0.0;
            ex_t1_edge[ks] = -1;

            if (track_on[k]) begin
                if (status == CORRECTED) begin
                    sent_corrected[k] = sent_corrected[k] + 1;
                    log_cw[k * LQ + log_put[k] % LQ] = c;
                    log_symbol[k * LQ + log_put[k] % LQ] = index;
                    log_value[k * LQ + log_put[k] % LQ] = error_value;
                    log_put[k] = log_put[k] + 1;
                end else if (status == UNCORRECTABLE) begin
                    sent_uncorrectable[k] = sent_uncorrectable[k] + 1;
                end
            end
            gen_cw[k] = c + 1;
        end
    endtask

    // next 40-bit word on the line of lane k

    task line_next;
        input integer k;
        output [39:0] word;
        reg [39:0] w;
        reg [127:0] wide;
        integer bits;
        begin
            while (line_bits[k] < 40) begin
                if (pre_words[k] > 0) begin
                    w = {rnd(R_LINE), rnd(R_LINE)};
                    bits = 40;
                    pre_words[k] = pre_words[k] - 1;
                end else if (slip_bits[k] > 0 && cw_pos[k] == 32) begin
                    w = {rnd(R_LINE), rnd(R_LINE)} & ((40'd1 << slip_bits[k]) - 1);
                    bits = slip_bits[k];
                    slip_bits[k] = 0;
                end else begin
                    if (cw_pos[k] == 32) begin
                        gen_codeword(k);
                        cw_pos[k] = 0;

                        // the clock stops after the word holding this codeword's first bit and misses
                        // four codewords, so the receiver sees the codeword before and the one after intact
                        if (lose_cw[k] > 0) begin
                            stop_after[k] = 32 * lose_cw[k];
                            lose_left[k] = lose_cw[k];
                            lose_cw[k] = 0;
                        end
                        if (lose_left[k] > 0) begin
                            ex_kind[k * CR + (gen_cw[k] - 1) % CR] = K_LOST;
                            lose_left[k] = lose_left[k] - 1;
                        end
                    end
                    w = cw_words[k * 32 + cw_pos[k]];
                    bits = 40;
                    if (cw_pos[k] == 1) begin
                        t1_at[k] = line_words[k] + (line_bits[k] + 39) / 40 + 1;
                        t1_slot[k] = k * CR + (gen_cw[k] - 1) % CR;
                        t1_pending[k] = 1'b1;
                    end
                    cw_pos[k] = cw_pos[k] + 1;
                end
                wide = {88'd0, w};
                line_buf[k] = line_buf[k] | (wide << line_bits[k]);
                line_bits[k] = line_bits[k] + bits;
            end
            word = line_buf[k][39:0];
            line_buf[k] = line_buf[k] >> 40;
            line_bits[k] = line_bits[k] - 40;
            line_words[k] = line_words[k] + 1;
        end
    endtask

    // output monitor

    always @(posedge tx_clk) begin
        tx_edges = tx_edges + 1;
        if (!rst_n) begin
            low_edges = low_edges + 1;
            if (low_edges >= 4 && (tx_bus != 320'd0 || cfg_in_ready || cfg_out_valid || stat_irq || stat_lane_up != 8'd0)) begin
                $display("ERROR %0t: outputs not at 0 in the %0dth cycle of rst_n", $time, low_edges);
                note_error;
            end
        end else begin
            low_edges = 0;
        end
        for (mon_lane = 0; mon_lane < lane_count; mon_lane = mon_lane + 1) begin
            mon_step(mon_lane, tx_bus[mon_lane*40 +: 40]);
        end
    end

    // status pins by cycle, where cycle n is the one that follows edge n
    always @(negedge tx_clk) begin
        irq_at[tx_edges % 512] = stat_irq;
        lane_up_at[tx_edges % 512] = stat_lane_up;
        ready_at[tx_edges % 512] = cfg_in_ready;
    end

    task mon_step;
        input integer k;
        input [39:0] w;
        integer wi;
        begin
            if (mon_on) begin
                if (!mon_sync[k]) begin
                    if (w == ALIGN) begin
                        mon_sync[k] = 1'b1;
                        mon_wi[k] = 1;
                        mon_t0[k] = $realtime;
                        mon_first[k] = tx_edges;
                    end else if (w != 40'd0) begin
                        $display("ERROR %0t lane %0d: %h sent before the first alignment word", $time, k, w);
                        note_error;
                    end
                end else begin
                    wi = mon_wi[k];
                    if (wi == 0) begin
                        if (w != ALIGN) begin
                            $display("ERROR %0t lane %0d: word 0 is %h, not the alignment word", $time, k, w);
                            note_error;
                        end
                        mon_t0[k] = $realtime;
                    end else begin
                        mon_buf[k * 32 + wi] = w;
                    end
                    if (wi == 31) begin
                        mon_codeword(k);
                    end
                    mon_wi[k] = (wi + 1) % 32;
                end
            end
        end
    endtask

    task mon_codeword;
        input integer k;
        integer kind;
        integer os;
        integer i;
        integer first;
        integer count;
        begin
            words_to_sym(k * 32, 1);
            kind = classify_sym(0);
            first = sym[145];
            count = sym[146];
            if (kind == K_BAD) begin
                $display("ERROR %0t lane %0d: sent codeword fails its CRC or RS check", $time, k);
                note_error;
            end else if (kind != K_IDLE && (first + count > 145 || (count == 0 && first != 0))) begin
                $display("ERROR %0t lane %0d: descriptor %0d/%0d out of range", $time, k, sym[145], sym[146]);
                note_error;
            end
            if (ob_w[k] - cm_oc[k] >= OR) begin
                $display("ERROR %0t lane %0d: comparison fell behind", $time, k);
                note_error;
                cm_oc[k] = ob_w[k] - OR + 1;
                cm_oi[k] = 0;
                cm_state[k] = SEEK_IDLE;
            end
            os = k * OR + ob_w[k] % OR;
            for (i = 0; i < 145; i = i + 1) begin
                ob_data[os * 145 + i] = sym[i];
            end
            if (verbose) begin
                $display("%0t lane %0d sent codeword %0d: kind %0d, descriptor %0d/%0d, bytes %h %h .. %h",
                         $time, k, ob_w[k], kind, first, count, sym[0], sym[1], sym[144]);
            end
            ob_kind[os] = kind;
            ob_first[os] = sym[145];
            ob_count[os] = sym[146];
            ob_t0[os] = mon_t0[k];
            ob_rok[os] = rok[k];
            ob_w[k] = ob_w[k] + 1;
            if (kind == K_IDLE && !idle_seen[k]) begin
                idle_seen[k] = 1'b1;
                idle_time[k] = mon_t0[k];
            end
            if (mon_t0[k] >= tp_from && mon_t0[k] < tp_to) begin
                tp_total[k] = tp_total[k] + 1;
            end
            cmp_run(k);
        end
    endtask

    // expected and sent byte streams

    function integer ex_next_c;
        input integer k;
        input integer c;
        integer x;
        begin
            x = c + 1;
            while (x < gen_cw[k] && ex_kind[k * CR + x % CR] == K_LOST) begin
                x = x + 1;
            end
            ex_next_c = (x < gen_cw[k]) ? x : -1;
        end
    endfunction

    // byte d places after (c, i), -1 when not generated yet; flag selects the ordered-set flag
    function integer exp_at;
        input integer k;
        input integer c;
        input integer i;
        input integer d;
        input integer flag;
        integer x;
        integer y;
        integer s;
        begin
            x = c;
            y = i + d;
            while (y >= 145 && x >= 0) begin
                x = ex_next_c(k, x);
                y = y - 145;
            end
            if (x < 0) begin
                exp_at = -1;
            end else begin
                s = k * CR + x % CR;
                if (flag) begin
                    exp_at = (ex_kind[s] == K_DATA && y >= ex_first[s] && y < ex_first[s] + ex_count[s]) ? 1 : 0;
                end else begin
                    exp_at = ex_data[s * 145 + y];
                end
            end
        end
    endfunction

    function integer exp_cw_at;
        input integer k;
        input integer c;
        input integer i;
        input integer d;
        integer x;
        integer y;
        begin
            x = c;
            y = i + d;
            while (y >= 145 && x >= 0) begin
                x = ex_next_c(k, x);
                y = y - 145;
            end
            exp_cw_at = (y == 0) ? x : -1;
        end
    endfunction

    function integer payload_kind;
        input integer k;
        input integer oc;
        integer kind;
        begin
            kind = ob_kind[k * OR + oc % OR];
            payload_kind = (kind == K_DATA || kind == K_POISONED) ? 1 : 0;
        end
    endfunction

    // sent byte d places after (oc, oi), -1 when not sent yet, -2 across an idle or bad codeword
    function integer out_at;
        input integer k;
        input integer oc;
        input integer oi;
        input integer d;
        integer x;
        integer y;
        integer r;
        begin
            x = oc;
            y = oi + d;
            r = 0;
            while (y >= 145 && r == 0) begin
                if (x >= ob_w[k]) begin
                    r = -1;
                end else if (!payload_kind(k, x)) begin
                    r = -2;
                end
                x = x + 1;
                y = y - 145;
            end
            if (r == 0) begin
                if (x >= ob_w[k]) begin
                    r = -1;
                end else if (!payload_kind(k, x)) begin
                    r = -2;
                end else begin
                    r = ob_data[(k * OR + x % OR) * 145 + y];
                end
            end
            out_at = r;
        end
    endfunction

    // comparator

    task cmp_clear_codeword;
        input integer k;
        begin
            cm_ffirst[k] = 0;
            cm_fcount[k] = 0;
            cm_gap[k] = 1'b0;
            cm_opz[k] = 1'b0;
        end
    endtask

    task leave_run;
        input integer k;
        begin
            cm_rem[k] = 1'b0;
            pair_base[k / 2] = FAR;
            pair_from[k / 2] = FAR;
        end
    endtask

    task pair_update;
        input integer p;
        integer a;
        integer b;
        begin
            a = cm_run_from[2 * p];
            b = cm_run_from[2 * p + 1];
            pair_base[p] = FAR;
            pair_from[p] = FAR;
            if (cm_state[2 * p] == RUN && cm_state[2 * p + 1] == RUN && !pairs_unchecked) begin
                // Lanes join only once their errors come within the join limit, which the bench
                // cannot see, also when they enter RUN together. Solo decisions that agree on
                // fewer than 4 symbols come from errors within 2 x band of each other, so the pair
                // is compared from the first ordered set that both lanes adjust so.
                pair_from[p] = ((a > b) ? a : b) + 2;
            end
        end
    endtask

    task resync;
        input integer k;
        integer os;
        integer c;
        integer low;
        integer found;
        integer i;
        integer same;
        begin
            os = k * OR + cm_oc[k] % OR;
            found = -1;
            low = cm_c[k];
            if (low < gen_cw[k] - CR + 2) begin
                low = gen_cw[k] - CR + 2;
            end
            if (low < 0) begin
                low = 0;
            end
            for (c = low; c < gen_cw[k]; c = c + 1) begin
                if (found < 0 && ex_kind[k * CR + c % CR] != K_IDLE && ex_kind[k * CR + c % CR] != K_LOST
                    && ex_cwn[k * CR + c % CR] == c) begin
                    same = 1;
                    for (i = 20; i < 40; i = i + 1) begin
                        if (ex_data[(k * CR + c % CR) * 145 + i] != ob_data[os * 145 + i]) begin
                            same = 0;
                        end
                    end
                    if (same) begin
                        found = c;
                    end
                end
            end
            if (verbose) begin
                $display("%0t lane %0d: sent codeword %0d resynchronised to received codeword %0d", $time, k, cm_oc[k], found);
            end
            if (found >= 0) begin
                cm_state[k] = RUN;
                cm_c[k] = found;
                cm_i[k] = 0;
                cm_oi[k] = 0;
                cm_first[k] = 1'b1;
                cm_prevpz[k] = 1'b0;
                cm_rem[k] = 1'b0;
                cm_fp_done[k] = -1;
                cm_run_from[k] = found;
                cm_since[k] = 0;
                cm_resyncs[k] = cm_resyncs[k] + 1;
                cmp_clear_codeword(k);
                pair_update(k / 2);
            end else begin
                if (!ob_rok[os]) begin
                    $display("ERROR %0t lane %0d: sent codeword matches no received codeword", $time, k);
                    note_error;
                end
                cm_oc[k] = cm_oc[k] + 1;
            end
        end
    endtask

    task mismatch;
        input integer k;
        input integer what;
        input integer expected;
        input integer got;
        integer os;
        begin
            os = k * OR + cm_oc[k] % OR;
            if (!ob_rok[os] || verbose) begin
                $display("%0s %0t lane %0d: %0s at sent codeword %0d byte %0d, received codeword %0d byte %0d: expected %0d, got %0d",
                         ob_rok[os] ? "tolerated" : "ERROR", $time, k,
                         (what == 0) ? "payload byte" : (what == 1) ? "ordered set" : (what == 2) ? "fixed place" : "remainder",
                         cm_oc[k], cm_oi[k], cm_c[k], cm_i[k], expected, got);
            end
            if (ob_rok[os]) begin
                cm_cuts[k] = cm_cuts[k] + 1;
                cm_restarts[k] = cm_restarts[k] + 1;
            end else begin
                note_error;
            end
            leave_run(k);
            cm_state[k] = SEEK_IDLE;
            cm_oc[k] = cm_oc[k] + 1;
            cm_oi[k] = 0;
            cmp_clear_codeword(k);
        end
    endtask

    task finish_codeword;
        input integer k;
        integer os;
        integer first;
        begin
            os = k * OR + cm_oc[k] % OR;
            first = (cm_fcount[k] != 0) ? cm_ffirst[k] : 0;
            if (ob_first[os] != first || ob_count[os] != cm_fcount[k] || cm_gap[k]) begin
                $display("ERROR %0t lane %0d: sent codeword %0d describes ordered-set bytes %0d/%0d, they are %0d/%0d",
                         $time, k, cm_oc[k], ob_first[os], ob_count[os], first, cm_fcount[k]);
                note_error;
            end
            if ((ob_kind[os] == K_POISONED) != cm_opz[k]) begin
                $display("ERROR %0t lane %0d: sent codeword %0d is %0s but %0s poisoned bytes",
                         $time, k, cm_oc[k], cm_opz[k] ? "not poisoned" : "poisoned", cm_opz[k] ? "holds" : "holds no");
                note_error;
            end else begin
                cm_good[k] = cm_good[k] + 1;
                cm_since[k] = cm_since[k] + 1;
                if (ob_t0[os] >= tp_from && ob_t0[os] < tp_to) begin
                    tp_good[k] = tp_good[k] + 1;
                end
            end
            cm_oc[k] = cm_oc[k] + 1;
            cm_oi[k] = 0;
            cmp_clear_codeword(k);
        end
    endtask

    task emit;
        input integer k;
        input integer count;
        input flag;
        input poison;
        integer j;
        begin
            for (j = 0; j < count; j = j + 1) begin
                if (flag) begin
                    if (cm_fcount[k] == 0) begin
                        cm_ffirst[k] = cm_oi[k];
                    end else if (cm_ffirst[k] + cm_fcount[k] != cm_oi[k]) begin
                        cm_gap[k] = 1'b1;
                    end
                    cm_fcount[k] = cm_fcount[k] + 1;
                end
                if (poison) begin
                    cm_opz[k] = 1'b1;
                end
                cm_oi[k] = cm_oi[k] + 1;
                if (cm_oi[k] == 145) begin
                    finish_codeword(k);
                end
            end
        end
    endtask

    function integer normalize;
        input integer k;
        integer x;
        begin
            normalize = 1;
            if (cm_i[k] == 145) begin
                x = ex_next_c(k, cm_c[k]);
                if (x < 0) begin
                    normalize = 0;
                end else begin
                    cm_prevpz[k] = (ex_kind[k * CR + cm_c[k] % CR] == K_POISONED);
                    cm_c[k] = x;
                    cm_i[k] = 0;
                    cm_first[k] = 1'b0;
                end
            end
        end
    endfunction

    task ex_skip;
        input integer k;
        input integer count;
        integer j;
        integer ok;
        begin
            for (j = 0; j < count; j = j + 1) begin
                ok = normalize(k);
                cm_i[k] = cm_i[k] + 1;
            end
        end
    endtask

    function integer os_between;
        input integer p;
        input integer low;
        input integer high;
        integer x;
        integer count;
        begin
            count = 0;
            for (x = low; x < high; x = x + 1) begin
                if (x >= sc_next[p] - CR && x < sc_next[p] && sc_head[p * CR + x % CR] != NONE) begin
                    count = count + 1;
                end
            end
            os_between = count;
        end
    endfunction

    task record_adj;
        input integer k;
        input integer c;
        input integer adj;
        input integer kind;
        integer s;
        integer so;
        integer p;
        begin
            if (adj > 0) begin
                cm_ins[k] = cm_ins[k] + adj;
            end else begin
                cm_del[k] = cm_del[k] - adj;
            end
            if (kind == A_FIXED) begin
                cm_fixed[k] = cm_fixed[k] + 1;
            end
            if (kind == A_REMAINDER) begin
                cm_remainders[k] = cm_remainders[k] + 1;
            end
            if (no_adjust && adj != 0) begin
                $display("ERROR %0t lane %0d: adjusted received codeword %0d by %0d with compensation off", $time, k, c, adj);
                note_error;
            end
            p = k / 2;
            s = k * CR + c % CR;
            so = (k ^ 1) * CR + c % CR;
            ad_cw[s] = c;
            ad_val[s] = adj;
            ad_kind[s] = kind;
            if (kind == A_FIXED && adj != 0 && sc_head[p * CR + c % CR] == NONE) begin
                $display("ERROR %0t lane %0d: adjusted poisoned codeword %0d by %0d with no ordered set on lane %0d",
                         $time, k, c, adj, k ^ 1);
                note_error;
            end
            if (ad_cw[so] == c) begin
                if (kind == A_FIXED && ad_kind[so] == A_FIXED && (adj != 0 || ad_val[so] != 0)) begin
                    $display("ERROR %0t pair %0d: codeword %0d poisoned on both lanes but adjusted by %0d and %0d",
                             $time, p, c, ad_val[so], adj);
                    note_error;
                end
                if (pair_from[p] < FAR && c >= pair_from[p] && kind == A_OS && ad_kind[so] == A_OS) begin
                    if (ad_val[so] == adj && adj > -4 && adj < 4) begin
                        pair_base[p] = c + 1;
                        pair_from[p] = FAR;
                    end
                end
                if (pair_base[p] < FAR && c >= pair_base[p] && os_between(p, pair_base[p], c) >= 1) begin
                    pair_checked[p] = pair_checked[p] + 1;
                    if (ad_val[so] != adj) begin
                        $display("ERROR %0t pair %0d: ordered set of codeword %0d adjusted by %0d on lane %0d and by %0d on lane %0d",
                                 $time, p, c, ad_val[so], k ^ 1, adj, k);
                        note_error;
                    end
                end
            end
        end
    endtask

    task normal_byte;
        input integer k;
        output integer progress;
        integer b;
        integer e;
        integer s;
        real t_in;
        real t_out;
        real latency;
        begin
            b = out_at(k, cm_oc[k], cm_oi[k], 0);
            s = k * CR + cm_c[k] % CR;
            e = ex_data[s * 145 + cm_i[k]];
            progress = 1;
            if (b == -1) begin
                progress = 0;
            end else if (b != e) begin
                mismatch(k, 0, e, b);
            end else begin
                if (cm_oi[k] == 0) begin
                    offsets_seen[k][cm_i[k]] = 1'b1;
                end
                if (lat_on && ob_t0[k * OR + cm_oc[k] % OR] >= lat_from && ex_t1[s] > 0.0) begin
                    t_in = ex_t1[s] + (cm_i[k] / 5) * period_ns;
                    t_out = ob_t0[k * OR + cm_oc[k] % OR] + (cm_oi[k] / 5) * period_ns;
                    latency = (t_out - t_in) / period_ns - lat_fill[k];
                    lat_count = lat_count + 1;
                    if (latency > lat_max) begin
                        lat_max = latency;
                        lat_lane = k;
                    end
                end
                emit(k, 1, exp_at(k, cm_c[k], cm_i[k], 0, 1), ex_kind[s] == K_POISONED);
                cm_i[k] = cm_i[k] + 1;
            end
        end
    endtask

    task run_start;
        input integer k;
        output integer progress;
        integer tail;
        integer d;
        integer b;
        integer f;
        integer full;
        integer m;
        integer after;
        integer adj;
        integer ok;
        integer c0;
        integer cx;
        integer extra;
        integer j;
        begin
            progress = 1;
            // a part at byte 0 is a tail unless the far end started a fresh run there
            tail = (cm_i[k] == 0 && sc_head[(k / 2) * CR + cm_c[k] % CR] != 0);
            c0 = cm_c[k];
            d = 0;
            b = exp_at(k, cm_c[k], cm_i[k], 0, 0);
            f = exp_at(k, cm_c[k], cm_i[k], 0, 1);
            while (b == SKP && f == 1) begin
                d = d + 1;
                b = exp_at(k, cm_c[k], cm_i[k], d, 0);
                f = exp_at(k, cm_c[k], cm_i[k], d, 1);
            end
            full = (b == SKP_END && f == 1);
            m = 0;
            after = out_at(k, cm_oc[k], cm_oi[k], 0);
            while (after == SKP && m < 40) begin
                m = m + 1;
                after = out_at(k, cm_oc[k], cm_oi[k], m);
            end
            if (b == -1 || after == -1) begin
                progress = 0;
            end else if (full) begin
                adj = m - d;
                ok = (after == SKP_END && adj >= -4 && adj <= 4);
                // a tail after a poisoned codeword is never adjusted on its own
                if (tail && cm_prevpz[k] && !cm_first[k] && adj != 0) begin
                    ok = 0;
                end
                if (!tail && (m < 4 || m > 20)) begin
                    ok = 0;
                end
                if (!ok) begin
                    mismatch(k, 1, d, m);
                end else begin
                    // an output codeword that starts inside the run still has a realignment offset
                    // unless its first byte was inserted
                    j = 145 - cm_oi[k];
                    if (j <= m && (adj <= 0 || j == 0 || j > adj)) begin
                        offsets_seen[k][(cm_i[k] + j - adj) % 145] = 1'b1;
                    end
                    emit(k, m + 1, 1'b1, 1'b0);
                    ex_skip(k, d + 1);
                    if (!tail) begin
                        record_adj(k, c0, adj, A_OS);
                    end
                end
            end else begin
                // head part only: the rest lies raw in a poisoned codeword, or was lost with the clock
                cx = exp_cw_at(k, c0, cm_i[k], d);
                extra = 0;
                if (cx >= 0 && ex_kind[k * CR + cx % CR] == K_POISONED) begin
                    while (exp_at(k, c0, cm_i[k], d + extra, 0) == SKP) begin
                        extra = extra + 1;
                    end
                end
                adj = m - d - extra;
                if (tail || cx < 0 || adj < -d || adj > 4) begin
                    mismatch(k, 1, d + extra, m);
                end else begin
                    emit(k, d + adj, 1'b1, 1'b0);
                    ex_skip(k, d);
                    if (ex_kind[k * CR + cx % CR] == K_POISONED && adj == -d && d < 4) begin
                        cm_rem[k] = 1'b1;
                        cm_rem_head[k] = c0;
                        cm_rem_sofar[k] = adj;
                        cm_rem_cw[k] = cx;
                    end else begin
                        record_adj(k, c0, adj, A_OS);
                    end
                end
            end
        end
    endtask

    function integer try_fixed;
        input integer k;
        input integer r;
        integer j;
        integer b;
        integer e;
        integer result;
        integer span;
        begin
            result = 1;

            // a fresh run at byte 0 of the next codeword is adjusted on its own, so the bytes are compared up to it
            span = 24;
            if (sc_head[(k / 2) * CR + (cm_c[k] + 1) % CR] == 0) begin
                span = 145 - cm_i[k] - ((r < 0) ? -r : 0);
            end
            for (j = 0; j < r && result == 1; j = j + 1) begin
                b = out_at(k, cm_oc[k], cm_oi[k], j);
                if (b == -1) begin
                    result = -1;
                end else if (b != SKP) begin
                    result = 0;
                end
            end
            for (j = 0; j < span && result == 1; j = j + 1) begin
                b = out_at(k, cm_oc[k], cm_oi[k], ((r > 0) ? r : 0) + j);
                e = exp_at(k, cm_c[k], cm_i[k], ((r < 0) ? -r : 0) + j, 0);
                if (b == -1 || e == -1) begin
                    result = -1;
                end else if (b != e) begin
                    result = 0;
                end
            end
            try_fixed = result;
        end
    endfunction

    task fixed_place;
        input integer k;
        output integer progress;
        integer t;
        integer r;
        integer found;
        integer stalled;
        integer result;
        integer c;
        integer total;
        begin
            progress = 1;
            found = -99;
            stalled = 0;
            for (t = 0; t < 9; t = t + 1) begin
                r = (t == 0) ? 0 : (t % 2 == 1) ? (t + 1) / 2 : -(t / 2);
                if (found == -99 && !stalled) begin
                    result = try_fixed(k, r);
                    if (result == -1) begin
                        stalled = 1;
                    end else if (result == 1) begin
                        found = r;
                    end
                end
            end
            c = cm_c[k];
            if (stalled) begin
                progress = 0;
            end else if (found == -99) begin
                mismatch(k, 2, 0, 0);
            end else begin
                r = found;
                if (r > 0) begin
                    emit(k, r, 1'b0, 1'b1);
                end else if (r < 0) begin
                    cm_i[k] = cm_i[k] - r;
                end
                cm_fp_done[k] = c;
                if (cm_rem[k] && cm_rem_cw[k] == c) begin
                    total = cm_rem_sofar[k] + r;
                    cm_rem[k] = 1'b0;
                    if (r > 0 || total < -4) begin
                        mismatch(k, 3, cm_rem_sofar[k], r);
                    end else begin
                        record_adj(k, cm_rem_head[k], total, A_REMAINDER);
                    end
                end else begin
                    record_adj(k, c, r, A_FIXED);
                end
            end
        end
    endtask

    task cmp_step;
        input integer k;
        output integer progress;
        integer s;
        begin
            progress = 1;
            if (!normalize(k)) begin
                progress = 0;
            end else begin
                s = k * CR + cm_c[k] % CR;
                if (ex_cwn[s] != cm_c[k]) begin
                    $display("ERROR %0t lane %0d: received codeword %0d no longer held for comparison", $time, k, cm_c[k]);
                    note_error;
                    leave_run(k);
                    cm_state[k] = SEEK_IDLE;
                end else if (ex_kind[s] == K_POISONED && cm_i[k] == 140 && cm_fp_done[k] != cm_c[k]) begin
                    fixed_place(k, progress);
                end else if (ex_kind[s] == K_DATA && ex_count[s] != 0 && cm_i[k] == ex_first[s]) begin
                    run_start(k, progress);
                end else begin
                    normal_byte(k, progress);
                end
            end
        end
    endtask

    task cmp_run;
        input integer k;
        integer progress;
        integer guard;
        integer os;
        begin
            progress = 1;
            guard = 0;
            while (progress && guard < 4000) begin
                guard = guard + 1;
                progress = 0;
                if (cm_oc[k] < ob_w[k]) begin
                    os = k * OR + cm_oc[k] % OR;
                    if (cm_state[k] == SEEK_IDLE) begin
                        if (ob_kind[os] == K_IDLE) begin
                            cm_state[k] = SEEK_DATA;
                        end
                        cm_oc[k] = cm_oc[k] + 1;
                        progress = 1;
                    end else if (cm_state[k] == SEEK_DATA) begin
                        if (ob_kind[os] == K_IDLE) begin
                            cm_oc[k] = cm_oc[k] + 1;
                        end else if (ob_kind[os] == K_BAD) begin
                            cm_oc[k] = cm_oc[k] + 1;
                            cm_state[k] = SEEK_IDLE;
                        end else begin
                            resync(k);
                        end
                        progress = 1;
                    end else if (ob_kind[os] == K_IDLE || ob_kind[os] == K_BAD) begin
                        if (ob_kind[os] == K_IDLE) begin
                            cm_restarts[k] = cm_restarts[k] + 1;
                            if (!ob_rok[os]) begin
                                $display("ERROR %0t lane %0d: idle codeword in running traffic", $time, k);
                                note_error;
                            end
                        end
                        leave_run(k);
                        cm_state[k] = (ob_kind[os] == K_IDLE) ? SEEK_DATA : SEEK_IDLE;
                        cm_oc[k] = cm_oc[k] + 1;
                        cm_oi[k] = 0;
                        cmp_clear_codeword(k);
                        progress = 1;
                    end else if (cm_oc[k] + 1 < ob_w[k]) begin
                        cmp_step(k, progress);
                    end
                end
            end
        end
    endtask

    // configuration port

    always @(posedge tx_clk) begin
        if (cfg_out_valid && cfg_out_ready) begin
            resp_fifo[resp_w % 256] <= cfg_out_data;
            resp_w <= resp_w + 1;
        end
        if (cfg_hold_check && rst_n && prev_out_valid && !prev_out_ready && (!cfg_out_valid || cfg_out_data != prev_out_data)) begin
            $display("ERROR %0t: cfg_out dropped or changed a word before it was taken", $time);
            note_error;
        end
        prev_out_valid <= cfg_out_valid && rst_n;
        prev_out_ready <= cfg_out_ready;
        prev_out_data <= cfg_out_data;
        cfg_out_ready <= (urange(R_CFG, 0, 99) < cfg_ready_pct);
    end

    // inputs change on the falling edge, ready is read a quarter period later
    task cfg_put_word;
        input [31:0] word;
        integer waited;
        begin
            @(negedge tx_clk);
            while (urange(R_CFG, 0, 99) < cfg_gap_pct) begin
                @(negedge tx_clk);
            end
            cfg_in_valid = 1'b1;
            cfg_in_data = word;
            #(period_ns / 4.0);
            waited = 0;
            while (!cfg_in_ready && waited < 4000) begin
                waited = waited + 1;
                @(negedge tx_clk);
                #(period_ns / 4.0);
            end
            if (!cfg_in_ready) begin
                $display("ERROR %0t: cfg_in_ready stayed low", $time);
                note_error;
            end
            @(posedge tx_clk);
            #(period_ns / 4.0);
            cfg_in_valid = 1'b0;
            cfg_in_data = rnd(R_CFG);
        end
    endtask

    task cfg_get_word;
        output [31:0] word;
        integer waited;
        begin
            waited = 0;
            while (resp_r >= resp_w && waited < 4000) begin
                waited = waited + 1;
                @(posedge tx_clk);
            end
            if (resp_r >= resp_w) begin
                $display("ERROR %0t: no response on cfg_out", $time);
                note_error;
                word = 32'hDEADBEEF;
            end else begin
                word = resp_fifo[resp_r % 256];
                resp_r = resp_r + 1;
            end
        end
    endtask

    // one process moves every packet, so that the scenarios hold only short handshakes
    localparam integer ENG_PUT = 0;
    localparam integer ENG_SEND = 1;
    localparam integer ENG_RECEIVE = 2;
    localparam integer ENG_WRITE = 3;
    localparam integer ENG_READ = 4;
    localparam integer ENG_BURST = 5;
    localparam integer ENG_REFUSED = 6;
    reg eng_go;
    integer eng_mode;
    reg [31:0] eng_word;
    integer eng_words;
    reg [3:0] eng_op;
    reg [3:0] eng_target;
    reg [7:0] eng_address;
    reg [7:0] eng_count;
    reg [3:0] eng_status;
    reg [31:0] eng_data;
    reg [31:0] eng_mask;
    reg eng_compare;
    reg [31:0] burst_value [0:15];
    reg [31:0] burst_mask [0:15];

    task eng_send;
        integer i;
        begin
            cfg_put_word({eng_op, eng_target, eng_address, eng_count, seq});
            for (i = 0; i < eng_words; i = i + 1) begin
                cfg_put_word(wr_data[i]);
            end
            last_seq = seq;
            seq = seq + 8'd1;
        end
    endtask

    task eng_receive;
        input [31:0] expected;
        input integer words;
        integer i;
        reg [31:0] header;
        begin
            cfg_get_word(header);
            if (header != expected) begin
                $display("ERROR %0t: response header %h, expected %h", $time, header, expected);
                note_error;
            end
            for (i = 0; i < words; i = i + 1) begin
                cfg_get_word(rd_data[i]);
            end
        end
    endtask

    initial begin : engine
        integer i;
        eng_go = 1'b0;
        forever begin
            wait (eng_go);
            case (eng_mode)
                ENG_PUT: begin
                    cfg_put_word(eng_word);
                end
                ENG_SEND: begin
                    eng_send;
                end
                ENG_RECEIVE: begin
                    eng_receive(eng_word, eng_words);
                end
                ENG_WRITE: begin
                    wr_data[0] = eng_data;
                    eng_words = 1;
                    eng_send;
                    eng_receive({eng_op, 4'd0, eng_address, eng_count, last_seq}, 0);
                end
                ENG_READ: begin
                    eng_words = 0;
                    eng_send;
                    eng_receive({eng_op, 4'd0, eng_address, eng_count, last_seq}, 1);
                    if (eng_compare && (rd_data[0] & eng_mask) != (eng_data & eng_mask)) begin
                        $display("ERROR %0t: target %0h register %h reads %h, expected %h under mask %h",
                                 $time, eng_target, eng_address, rd_data[0], eng_data, eng_mask);
                        note_error;
                    end
                end
                ENG_BURST: begin
                    eng_words = 0;
                    eng_send;
                    eng_receive({eng_op, 4'd0, eng_address, eng_count, last_seq}, eng_count);
                    for (i = 0; i < eng_count; i = i + 1) begin
                        if ((rd_data[i] & burst_mask[i]) != (burst_value[i] & burst_mask[i])) begin
                            $display("ERROR %0t: target %0h burst from %h word %0d reads %h, expected %h under mask %h",
                                     $time, eng_target, eng_address, i, rd_data[i], burst_value[i], burst_mask[i]);
                            note_error;
                        end
                    end
                end
                default: begin
                    for (i = 0; i < eng_words; i = i + 1) begin
                        wr_data[i] = 17;
                    end
                    eng_send;
                    eng_receive({eng_op, eng_status, eng_address, eng_count, last_seq}, 0);
                end
            endcase
            eng_go = 1'b0;
        end
    end

    task eng_run;
        input integer mode;
        begin
            eng_mode = mode;
            eng_go = 1'b1;
            wait (!eng_go);
        end
    endtask

    task cfg_put;
        input [31:0] word;
        begin
            eng_word = word;
            eng_run(ENG_PUT);
        end
    endtask

    task send_packet;
        input [3:0] op;
        input [3:0] target;
        input [7:0] address;
        input [7:0] count;
        input integer words;
        begin
            eng_op = op;
            eng_target = target;
            eng_address = address;
            eng_count = count;
            eng_words = words;
            eng_run(ENG_SEND);
        end
    endtask

    task expect_response;
        input [3:0] op;
        input [3:0] status;
        input [7:0] address;
        input [7:0] count;
        input [7:0] sequence_number;
        input integer words;
        begin
            eng_word = {op, status, address, count, sequence_number};
            eng_words = words;
            eng_run(ENG_RECEIVE);
        end
    endtask

    task reg_write;
        input [3:0] target;
        input [7:0] address;
        input [31:0] data;
        begin
            eng_op = OP_WRITE;
            eng_target = target;
            eng_address = address;
            eng_count = 8'd1;
            eng_data = data;
            eng_run(ENG_WRITE);
        end
    endtask

    task reg_read;
        input [3:0] target;
        input [7:0] address;
        output [31:0] data;
        begin
            eng_op = OP_READ;
            eng_target = target;
            eng_address = address;
            eng_count = 8'd1;
            eng_compare = 1'b0;
            eng_run(ENG_READ);
            data = rd_data[0];
        end
    endtask

    task reg_expect;
        input [3:0] target;
        input [7:0] address;
        input [31:0] expected;
        input [31:0] mask;
        begin
            eng_op = OP_READ;
            eng_target = target;
            eng_address = address;
            eng_count = 8'd1;
            eng_compare = 1'b1;
            eng_data = expected;
            eng_mask = mask;
            eng_run(ENG_READ);
        end
    endtask

    task burst_expect;
        input [3:0] op;
        input [3:0] target;
        input [7:0] address;
        input integer count;
        begin
            eng_op = op;
            eng_target = target;
            eng_address = address;
            eng_count = count;
            eng_run(ENG_BURST);
        end
    endtask

    // a packet that must be refused with the given status; words is the number of data words sent after it
    task refused;
        input [3:0] op;
        input [3:0] target;
        input [7:0] count;
        input integer words;
        input [3:0] status;
        begin
            eng_op = op;
            eng_target = target;
            eng_address = EB_TARGET;
            eng_count = count;
            eng_words = words;
            eng_status = status;
            eng_run(ENG_REFUSED);
        end
    endtask

    // scenario helpers

    task cycles;
        input integer count;
        begin
            repeat (count) @(posedge tx_clk);
        end
    endtask

    task wait_running;
        input [7:0] mask;
        input integer limit;
        integer waited;
        integer ready;
        integer j;
        begin
            waited = 0;
            ready = 0;
            while (!ready && waited < limit) begin
                @(posedge tx_clk);
                waited = waited + 1;
                ready = 1;
                for (j = 0; j < NL; j = j + 1) begin
                    if (mask[j] && !(cm_state[j] == RUN && cm_since[j] >= 2)) begin
                        ready = 0;
                    end
                end
            end
            if (!ready) begin
                $display("ERROR %0t: lanes %b not all running after %0d cycles", $time, mask, limit);
                for (j = 0; j < NL; j = j + 1) begin
                    $display("  lane %0d: state %0d, %0d codewords since resync, %0d sent", j, cm_state[j], cm_since[j], ob_w[j]);
                end
                note_error;
            end
        end
    endtask

    // first codeword of pair p that the schedule has not reached yet, plus a margin
    function integer future_cw;
        input integer p;
        input integer margin;
        begin
            future_cw = sc_next[p] + margin;
        end
    endfunction

    task force_os;
        input integer p;
        input integer c;
        input integer head;
        input integer length;
        begin
            ov_os[p * CR + c % CR] = 2'd1;
            ov_head[p * CR + c % CR] = head;
            ov_len[p * CR + c % CR] = length;
        end
    endtask

    task force_quiet;
        input integer p;
        input integer c;
        begin
            ov_os[p * CR + c % CR] = 2'd2;
        end
    endtask

    task force_err;
        input integer k;
        input integer c;
        input integer kind;
        begin
            ov_err[k * CR + c % CR] = kind;
        end
    endtask

    task force_align;
        input integer k;
        input integer c;
        begin
            ov_align[k * CR + c % CR] = 1'b1;
        end
    endtask

    function integer adj_of;
        input integer k;
        input integer c;
        begin
            adj_of = (ad_cw[k * CR + c % CR] == c) ? ad_val[k * CR + c % CR] : -99;
        end
    endfunction

    // rst_n falls after time 0, so that the asynchronous reset sees an edge whatever the start state
    task apply_reset;
        input real low_ns;
        integer j;
        begin
            if ($realtime < period_ns) begin
                #(0.37 * period_ns);
            end
            rst_n = 1'b0;
            mon_on = 1'b0;
            #(low_ns);
            resp_r = resp_w;
            rst_n = 1'b1;
            rise_edge = tx_edges;
            for (j = 0; j < NL; j = j + 1) begin
                mon_sync[j] = 1'b0;
                mon_first[j] = -1;
                leave_run(j);
                cm_state[j] = SEEK_IDLE;
                cm_oc[j] = ob_w[j];
                cm_oi[j] = 0;
                cmp_clear_codeword(j);
            end
            mon_on = 1'b1;
        end
    endtask

    // The top leaves reset at the 4th or 5th edge after rst_n rises, so cfg_in_ready first rises in
    // cycle 5 or 6 after it, and every lane sends its first alignment word in cycle 7 or 8.
    // Cycle n is the one that follows edge n, and the monitor takes a word at the edge ending its cycle.
    task check_first_alignment;
        integer j;
        integer ready;
        begin
            cycles(20);
            ready = -1;
            for (j = rise_edge + 20; j > rise_edge; j = j - 1) begin
                if (ready_at[j % 512]) begin
                    ready = j;
                end
            end
            if (ready - rise_edge != 5 && ready - rise_edge != 6) begin
                $display("ERROR %0t: cfg_in_ready first high in cycle %0d after rst_n rose", $time, ready - rise_edge);
                note_error;
            end
            for (j = 0; j < NL; j = j + 1) begin
                if (mon_first[j] != mon_first[0] || mon_first[j] - 1 != ready + 2) begin
                    $display("ERROR %0t lane %0d: first alignment word in cycle %0d after rst_n rose, lane 0 in cycle %0d, cfg_in_ready in cycle %0d",
                             $time, j, mon_first[j] - 1 - rise_edge, mon_first[0] - 1 - rise_edge, ready - rise_edge);
                    note_error;
                end
            end
        end
    endtask

    task drain_log;
        input integer k;
        input integer final_check;
        reg [31:0] data;
        integer held;
        integer chunk;
        integer i;
        integer offset;
        integer e;
        begin
            reg_read(k, LOG_STATUS, data);
            held = data[5:0];
            while (held > 0) begin
                chunk = (held > 16) ? 16 : held;
                send_packet(OP_READ_FIXED, k, LOG_DATA, chunk, 0);
                expect_response(OP_READ_FIXED, 4'd0, LOG_DATA, chunk, last_seq, chunk);
                for (i = 0; i < chunk; i = i + 1) begin
                    e = k * LQ + log_get[k] % LQ;
                    if (!rd_data[i][31] || log_get[k] >= log_put[k]) begin
                        $display("ERROR %0t lane %0d: log entry %h unexpected", $time, k, rd_data[i]);
                        note_error;
                    end else begin
                        offset = (log_cw[e] - rd_data[i][30:16]) & 32'h7FFF;
                        if (log_offset[k] < 0) begin
                            log_offset[k] = offset;
                        end
                        if (offset != log_offset[k] || rd_data[i][15:8] != log_symbol[e] || rd_data[i][7:0] != log_value[e]) begin
                            $display("ERROR %0t lane %0d: log entry %h, expected codeword %0d symbol %0d value %h",
                                     $time, k, rd_data[i], log_cw[e], log_symbol[e], log_value[e]);
                            note_error;
                        end
                        log_get[k] = log_get[k] + 1;
                    end
                end
                held = held - chunk;
            end
            if (final_check) begin
                reg_expect(k, LOG_DATA, 32'd0, 32'hFFFFFFFF);
                if (log_get[k] != log_put[k]) begin
                    $display("ERROR %0t lane %0d: %0d corrected codewords missing from the log", $time, k, log_put[k] - log_get[k]);
                    note_error;
                end
            end
        end
    endtask

    // counters against what the comparator saw; call with traffic quiet
    task check_counters;
        input integer k;
        input integer restarts;
        begin
            reg_expect(k, CNT_CORRECTED, sent_corrected[k], 32'hFFFF);
            reg_expect(k, CNT_UNCORRECTABLE, sent_uncorrectable[k], 32'hFFFF);
            reg_expect(k, CNT_SKP_INSERTED, cm_ins[k], 32'hFFFF);
            reg_expect(k, CNT_SKP_DELETED, cm_del[k], 32'hFFFF);
            if (restarts >= 0) begin
                reg_expect(k, CNT_RESTARTS, restarts, 32'hFFFF);
            end
        end
    endtask

    task check_unpaired;
        input [3:0] allowed;
        integer j;
        reg [31:0] data;
        begin
            for (j = 0; j < NP; j = j + 1) begin
                reg_read(T_TOP, UNPAIRED_BASE + j, data);
                if (!allowed[j] && data != 0) begin
                    $display("ERROR %0t pair %0d: %0d unpaired events", $time, j, data);
                    note_error;
                end
            end
        end
    endtask

    task check_lanes_up;
        reg [31:0] data;
        begin
            reg_read(T_TOP, LANE_UP, data);
            if (data != 32'hFF || stat_lane_up != 8'hFF) begin
                $display("ERROR %0t: LANE_UP %h, stat_lane_up %b", $time, data, stat_lane_up);
                note_error;
            end
        end
    endtask

    task check_pairs_compared;
        input integer minimum;
        integer j;
        begin
            for (j = 0; j < NP; j = j + 1) begin
                if (pair_checked[j] < minimum) begin
                    $display("ERROR %0t pair %0d: only %0d ordered sets compared across the pair", $time, j, pair_checked[j]);
                    note_error;
                end
            end
        end
    endtask

    task report_lanes;
        integer j;
        begin
            for (j = 0; j < NL; j = j + 1) begin
                $display("lane %0d: %0d codewords compared, %0d resyncs, %0d restarts, %0d cuts, SKP +%0d -%0d, %0d fixed, %0d remainders",
                         j, cm_good[j], cm_resyncs[j], cm_restarts[j], cm_cuts[j], cm_ins[j], cm_del[j], cm_fixed[j], cm_remainders[j]);
            end
            for (j = 0; j < NP; j = j + 1) begin
                $display("pair %0d: %0d ordered sets compared across lanes", j, pair_checked[j]);
            end
        end
    endtask

    task quiet_all;
        integer j;
        begin
            for (j = 0; j < NP; j = j + 1) begin
                sc_on[j] = 1'b0;
            end
        end
    endtask

    task track_all;
        integer j;
        begin
            for (j = 0; j < NL; j = j + 1) begin
                track_on[j] = 1'b1;
            end
        end
    endtask

    // initial state of every bench variable, so that a random start changes nothing

    task init_state;
        integer i;
        begin
            for (i = 0; i < 16; i = i + 1) begin
                rng[i] = (seed * 32'h9E3779B9) ^ ((i + 1) * 32'h85EBCA6B) ^ 32'h2545F491;
                if (rng[i] == 0) begin
                    rng[i] = 32'h1234567;
                end
            end
            lane_count = NL;
            tx_ppm = 0.0;
            tx_ssc_depth = 0.0;
            tx_ssc_period = 32258.0;
            tx_ssc_phase = 0.0;
            tx_edges = 0;
            low_edges = 0;
            rise_edge = 0;
            rst_n = 1'b1;
            phy_rst_n = 8'hFF;
            cfg_in_valid = 1'b0;
            cfg_in_data = 32'd0;
            cfg_out_ready = 1'b0;
            cfg_gap_pct = 25;
            cfg_ready_pct = 75;
            resp_w = 0;
            resp_r = 0;
            seq = 8'h40;
            last_seq = 8'h00;
            prev_out_valid = 1'b0;
            prev_out_ready = 1'b0;
            prev_out_data = 32'd0;
            cfg_hold_check = 1'b1;
            for (i = 0; i < 32; i = i + 1) begin
                wr_data[i] = 32'd0;
                rd_data[i] = 32'd0;
            end
            for (i = 0; i < 256; i = i + 1) begin
                resp_fifo[i] = 32'd0;
            end
            mon_on = 1'b0;
            rok = 8'd0;
            rx_stop = 8'd0;
            no_adjust = 1'b0;
            tp_from = 1.0e12;
            tp_to = 1.0e12;
            lat_on = 1'b0;
            lat_from = 0.0;
            lat_max = -1000.0;
            lat_lane = -1;
            lat_count = 0;
            for (i = 0; i < 155; i = i + 1) begin
                sym[i] = 8'd0;
            end
            for (i = 0; i < NL; i = i + 1) begin
                rx_ppm[i] = 0.0;
                ssc_depth[i] = 0.0;
                ssc_period[i] = 3000.0;
                ssc_phase[i] = 0.0;
                rx_phase[i] = 0.0;
                rx_resume[i] = 0.0;
                stop_pops[i] = 0;
                stop_after[i] = 0;
                lose_cw[i] = 0;
                lose_left[i] = 0;
                gen_cw[i] = 0;
                cw_pos[i] = 32;
                line_buf[i] = 128'd0;
                line_bits[i] = 0;
                line_words[i] = 0;
                pre_words[i] = 0;
                slip_bits[i] = 0;
                t1_at[i] = -1;
                t1_slot[i] = 0;
                t1_pending[i] = 1'b0;
                err_permille[i] = 0;
                err_kind[i] = E_SINGLE;
                gen_correct_en[i] = 1'b1;
                track_on[i] = 1'b0;
                sent_corrected[i] = 0;
                sent_uncorrectable[i] = 0;
                log_put[i] = 0;
                log_get[i] = 0;
                log_offset[i] = -1;
                mon_sync[i] = 1'b0;
                mon_wi[i] = 0;
                mon_first[i] = -1;
                mon_t0[i] = 0.0;
                idle_seen[i] = 1'b0;
                idle_time[i] = 0.0;
                ob_w[i] = 0;
                cm_state[i] = SEEK_IDLE;
                cm_c[i] = 0;
                cm_i[i] = 0;
                cm_oc[i] = 0;
                cm_oi[i] = 0;
                cm_first[i] = 1'b0;
                cm_prevpz[i] = 1'b0;
                cm_fp_done[i] = -1;
                cm_rem[i] = 1'b0;
                cm_rem_head[i] = 0;
                cm_rem_sofar[i] = 0;
                cm_rem_cw[i] = -1;
                cm_run_from[i] = 0;
                cm_since[i] = 0;
                cm_good[i] = 0;
                cm_ins[i] = 0;
                cm_del[i] = 0;
                cm_restarts[i] = 0;
                cm_cuts[i] = 0;
                cm_resyncs[i] = 0;
                cm_remainders[i] = 0;
                cm_fixed[i] = 0;
                cmp_clear_codeword(i);
                offsets_seen[i] = 145'd0;
                tp_total[i] = 0;
                tp_good[i] = 0;
                lat_fill[i] = 0.0;
            end
            for (i = 0; i < 512; i = i + 1) begin
                irq_at[i] = 1'b0;
                ready_at[i] = 1'b0;
                lane_up_at[i] = 8'd0;
            end
            for (i = 0; i < NL * 32; i = i + 1) begin
                cw_words[i] = 40'd0;
                mon_buf[i] = 40'd0;
            end
            for (i = 0; i < NL * CR; i = i + 1) begin
                ov_err[i] = 3'd0;
                ov_align[i] = 1'b0;
                ex_kind[i] = K_IDLE;
                ex_first[i] = 8'd0;
                ex_count[i] = 8'd0;
                ex_cwn[i] = -1;
                ex_t1[i] = 0.0;
                ex_t1_edge[i] = -1;
                ad_cw[i] = -1;
                ad_val[i] = 0;
                ad_kind[i] = 0;
            end
            for (i = 0; i < NL * CR * 145; i = i + 1) begin
                ex_data[i] = 8'd0;
            end
            for (i = 0; i < NL * LQ; i = i + 1) begin
                log_cw[i] = 0;
                log_symbol[i] = 8'd0;
                log_value[i] = 8'd0;
            end
            for (i = 0; i < NL * OR; i = i + 1) begin
                ob_kind[i] = K_IDLE;
                ob_first[i] = 8'd0;
                ob_count[i] = 8'd0;
                ob_t0[i] = 0.0;
                ob_rok[i] = 1'b0;
            end
            for (i = 0; i < NL * OR * 145; i = i + 1) begin
                ob_data[i] = 8'd0;
            end
            for (i = 0; i < NP * CR; i = i + 1) begin
                sc_head[i] = NONE;
                sc_len[i] = 8'd0;
                sc_tail[i] = 8'd0;
                sc_idle[i] = 1'b0;
                ov_os[i] = 2'd0;
                ov_head[i] = 8'd0;
                ov_len[i] = 8'd0;
            end
            for (i = 0; i < NP; i = i + 1) begin
                sc_next[i] = 0;
                sc_last[i] = -1000;
                sc_gap[i] = 0;
                sc_tail_pend[i] = 0;
                sc_on[i] = 1'b1;
                sc_gap_min[i] = 2;
                sc_gap_max[i] = 4;
                sc_len_min[i] = 8;
                sc_len_max[i] = 16;
                sc_head_max[i] = 144;
                sc_cross[i] = 20;
                sc_idle_until[i] = 2;
                pair_base[i] = FAR;
                pair_from[i] = FAR;
                pair_checked[i] = 0;
                alike_next[i] = 0;
                alike[i] = 0;
                alike_moved[i] = 0;
                steady_next[i] = 0;
                steady_sets[i] = 0;
                steady_apart[i] = 0;
                steady_joined[i] = -1;
                steady_moved[i] = 0;
            end
            pairs_unchecked = 1'b0;
        end
    endtask

    // each pair shares its far end's clock, the lanes differ in phase, skew and bit offset
    task default_lines;
        integer i;
        integer j;
        real ppm;
        begin
            for (i = 0; i < NP; i = i + 1) begin
                ppm = urange(R_MISC, 0, 200) - 100.0;
                for (j = 2 * i; j < 2 * i + 2; j = j + 1) begin
                    rx_ppm[j] = ppm;
                    rx_phase[j] = urange(R_MISC, 0, 999) * period_ns / 1000.0;
                    line_bits[j] = urange(R_MISC, 0, 39);
                    line_buf[j] = {rnd(R_LINE), rnd(R_LINE)} & ((128'd1 << line_bits[j]) - 1);
                    pre_words[j] = urange(R_MISC, 0, 1);
                end
            end
        end
    endtask

    task pair_rate;
        input integer p;
        input real ppm;
        begin
            rx_ppm[2 * p] = ppm;
            rx_ppm[2 * p + 1] = ppm;
        end
    endtask

    task bring_up;
        begin
            apply_reset(15.3);
            check_first_alignment;
            wait_running(8'hFF, 1500);
        end
    endtask

    task reset_bookkeeping;
        integer j;
        begin
            for (j = 0; j < NL; j = j + 1) begin
                cm_ins[j] = 0;
                cm_del[j] = 0;
                sent_corrected[j] = 0;
                sent_uncorrectable[j] = 0;
                log_get[j] = log_put[j];
                log_offset[j] = -1;
            end
            for (j = 0; j < NP; j = j + 1) begin
                pair_checked[j] = 0;
            end
        end
    endtask

    // runs

    task run_workload;
        integer j;
        integer round;
        integer window;
        integer bits;
        real gbps;
        begin
            for (p = 0; p < NP; p = p + 1) begin
                for (j = 2 * p; j < 2 * p + 2; j = j + 1) begin
                    ssc_depth[j] = 5000.0;
                    ssc_period[j] = 2600.0 + 350.0 * p;
                    ssc_phase[j] = 0.27 * p;
                end
                sc_cross[p] = 25;
            end
            setup_done = 1'b1;
            bring_up;
            track_all;
            for (j = 0; j < NL; j = j + 1) begin
                err_permille[j] = 120;
            end
            tp_from = $realtime;
            tp_to = 1.0e12;
            for (round = 0; round < 3; round = round + 1) begin
                cycles(600);
                for (j = 0; j < NL; j = j + 1) begin
                    drain_log(j, 0);
                end
            end
            tp_to = $realtime;
            for (j = 0; j < NL; j = j + 1) begin
                err_permille[j] = 0;
            end
            quiet_all;
            cycles(320);
            for (j = 0; j < NL; j = j + 1) begin
                drain_log(j, 1);
                check_counters(j, 0);
                reg_expect(j, EVENTS, (sent_corrected[j] > 0) ? 32'h10 : 32'h0, 32'h7F);
            end
            check_unpaired(4'b0000);
            check_lanes_up;
            check_pairs_compared(2);
            report_lanes;

            window = tp_total[0];
            bits = 0;
            for (j = 0; j < NL; j = j + 1) begin
                if (tp_total[j] != window) begin
                    $display("ERROR lane %0d: %0d codewords in the window, lane 0 has %0d", j, tp_total[j], window);
                    note_error;
                end
                bits = bits + tp_good[j] * 1280;
                if (tp_good[j] != window) begin
                    $display("lane %0d: %0d of %0d codewords in the window delivered intact", j, tp_good[j], window);
                end
            end
            if (window < 20) begin
                $display("ERROR throughput window holds only %0d codewords", window);
                note_error;
            end else begin
                gbps = bits / (window * 32.0 * period_ns);
                $display("throughput window %0d codewords, %0d bits", window, bits);
                $display("FIGURE throughput_gbps %.1f", gbps);
            end
        end
    endtask

    // occupancy swings by a few words inside a codeword, so O is the mean of reads at spread phases
    task mean_occupancy;
        input integer k;
        output real mean;
        integer i;
        reg [31:0] data;
        begin
            mean = 0.0;
            for (i = 0; i < 8; i = i + 1) begin
                cycles(urange(R_MISC, 1, 7));
                reg_read(k, STATUS, data);
                mean = mean + data[14:8] / 8.0;
                if (data[2:0] != 3'b110) begin
                    $display("ERROR lane %0d: STATUS %h while running", k, data);
                    note_error;
                end
            end
        end
    endtask

    task run_latency;
        integer j;
        real occupancy [0:NL-1];
        real later;
        begin
            for (j = 0; j < NL; j = j + 1) begin
                rx_ppm[j] = 0.0;
            end
            setup_done = 1'b1;
            apply_reset(15.3);
            reg_write(T_TOP, COMP_CTRL, 32'h018);
            no_adjust = 1'b1;
            check_first_alignment;
            wait_running(8'hFF, 1500);
            cycles(4 * 32);
            for (j = 0; j < NL; j = j + 1) begin
                mean_occupancy(j, occupancy[j]);
                lat_fill[j] = occupancy[j] * 32.0 / 29.0;
            end
            lat_from = $realtime;
            lat_on = 1'b1;
            cycles(16 * 32);
            lat_on = 1'b0;
            for (j = 0; j < NL; j = j + 1) begin
                mean_occupancy(j, later);
                $display("lane %0d: occupancy %.2f words, later %.2f", j, occupancy[j], later);
                if (later > occupancy[j] + 1.5 || later + 1.5 < occupancy[j]) begin
                    $display("ERROR lane %0d: occupancy moved from %.2f to %.2f at equal clock rates", j, occupancy[j], later);
                    note_error;
                end
            end
            check_counters(0, 0);
            report_lanes;
            if (lat_count < 1000) begin
                $display("ERROR latency measured on only %0d bytes", lat_count);
                note_error;
            end else begin
                $display("latency measured on %0d bytes, largest on lane %0d", lat_count, lat_lane);
                $display("FIGURE latency_cycles %.1f", lat_max);
            end
        end
    endtask

    task run_skp_range;
        integer j;
        reg [31:0] data;
        begin
            for (p = 0; p < NP; p = p + 1) begin
                sc_gap_min[p] = 3;
                sc_gap_max[p] = 4;
                if (p < 2) begin
                    pair_rate(p, 5200.0);
                    sc_len_min[p] = 8;
                    sc_len_max[p] = 8;
                end else begin
                    pair_rate(p, -5200.0);
                    sc_len_min[p] = 16;
                    sc_len_max[p] = 16;
                end
            end
            setup_done = 1'b1;
            bring_up;

            // every codeword carries a single error, so the decoder's tables are swept while the buffers work hard
            track_all;
            for (j = 0; j < NL; j = j + 1) begin
                err_permille[j] = 1000;
            end
            cycles(3000);
            for (j = 0; j < NL; j = j + 1) begin
                err_permille[j] = 0;
            end
            quiet_all;
            cycles(300);
            for (j = 0; j < NL; j = j + 1) begin
                check_counters(j, 0);
                reg_expect(j, EVENTS, 32'h10, 32'h5F);
                reg_read(j, STATUS, data);
                if (data[14:8] < 20 || data[14:8] > 44) begin
                    $display("ERROR lane %0d: occupancy %0d words after compensation", j, data[14:8]);
                    note_error;
                end
                if ((j < 4 && cm_del[j] == 0) || (j >= 4 && cm_ins[j] == 0)) begin
                    $display("ERROR lane %0d: no %0s at %0s5200 ppm", j, (j < 4) ? "delete" : "insert", (j < 4) ? "+" : "-");
                    note_error;
                end
            end
            check_unpaired(4'b0000);
            check_lanes_up;
            check_pairs_compared(3);

            // band 5 and targets beyond the range, held at band 3 and targets 25 and 41
            quiet_all;
            for (p = 0; p < NP; p = p + 1) begin
                sc_on[p] = 1'b1;
                sc_gap_min[p] = 2;
                sc_gap_max[p] = 4;
                sc_len_min[p] = 8;
                sc_len_max[p] = 16;
                pair_rate(p, 0.0);
            end
            range_ends("range ends, target 16, band 5, recovered clocks spread", 1'b1, 16, 25);
            range_ends("range ends, target 48, band 5, tx_clk spread", 1'b0, 48, 41);
            spread_clocks(1'b0);
            tx_ssc_depth = 0.0;
            report_lanes;
        end
    endtask

    // Ordered sets that both lanes of pair p adjusted, in order. Solo decisions that agree on
    // fewer than 4 symbols come from errors within 2 x band of each other, so the pair has joined
    // by the first such set at the latest, and every later set must be adjusted alike.
    task follow_pair;
        input integer p;
        integer s0;
        integer s1;
        integer c;
        reg seen0;
        reg seen1;
        begin
            while (steady_next[p] < sc_next[p] - 8) begin
                c = steady_next[p];
                s0 = 2 * p * CR + c % CR;
                s1 = s0 + CR;
                seen0 = ad_cw[s0] == c && ad_kind[s0] == A_OS;
                seen1 = ad_cw[s1] == c && ad_kind[s1] == A_OS;
                if (sc_head[p * CR + c % CR] != NONE && seen0 && seen1) begin
                    steady_sets[p] = steady_sets[p] + 1;
                    if (steady_joined[p] < 0) begin
                        if (ad_val[s0] != ad_val[s1]) begin
                            steady_apart[p] = steady_apart[p] + 1;
                        end else if (ad_val[s0] > -4 && ad_val[s0] < 4) begin
                            steady_joined[p] = steady_sets[p];
                        end
                    end else if (ad_val[s0] != ad_val[s1]) begin
                        $display("ERROR %0t pair %0d: joined from ordered set %0d, ordered set %0d (received codeword %0d) adjusted by %0d on lane %0d and by %0d on lane %0d",
                                 $time, p, steady_joined[p], steady_sets[p], c, ad_val[s0], 2 * p, ad_val[s1], 2 * p + 1);
                        note_error;
                    end else if (ad_val[s0] != 0) begin
                        steady_moved[p] = steady_moved[p] + 1;
                    end
                end else if (sc_head[p * CR + c % CR] != NONE && steady_joined[p] >= 0) begin
                    $display("ERROR %0t pair %0d: ordered set of received codeword %0d adjusted on %0s",
                             $time, p, c, seen0 ? "the first lane only" : seen1 ? "the second lane only" : "neither lane");
                    note_error;
                end
                steady_next[p] = c + 1;
            end
        end
    endtask

    // The later lane enters RUN with up to two codewords in its buffer, whose marks were settled
    // in FILL without a request, so pair p is followed from the third codeword after that.
    task follow_from;
        input integer p;
        begin
            steady_next[p] = ((cm_run_from[2 * p] > cm_run_from[2 * p + 1]) ? cm_run_from[2 * p] : cm_run_from[2 * p + 1]) + 3;
            steady_sets[p] = 0;
            steady_apart[p] = 0;
            steady_joined[p] = -1;
            steady_moved[p] = 0;
        end
    endtask

    localparam integer STEADY_BITS = 11;

    // Joined pairs with nothing written. Every register holds its reset value (window 8, band 1,
    // target 32), each pair's recovered clocks run 60 ppm slow and in phase, and tx_clk 62 ppm
    // fast. Pair p's far end starts a codeword where the word counter of tx_data stands at byte p
    // of shifts, its second lane runs byte p of skews words behind the first, and its recovered
    // clocks rise byte p of phases in 32nds of a period after a tx_clk edge. After a broadcast
    // restart the second lane then enters RUN a codeword after the first and about 20 words
    // fuller, so the lanes adjust apart and join with their errors near the join limit. Once
    // joined, both lanes must adjust every ordered set alike for the rest of the hold, with no
    // unpaired event, no event, no restart and every byte delivered.
    task steady_pairs;
        input [8*64-1:0] part;
        input [31:0]     shifts;
        input [31:0]     skews;
        input [31:0]     phases;
        input integer    hold;
        integer errors_before;
        integer j;
        integer bits;
        integer words;
        integer resyncs [0:NL-1];
        begin
            errors_before = errors;
            for (j = 0; j < NL; j = j + 1) begin
                rx_ppm[j] = -60.0;
                ssc_depth[j] = 0.0;
                err_permille[j] = 0;
            end
            tx_ppm = 62.0;
            tx_ssc_depth = 0.0;
            pairs_unchecked = 1'b1;
            for (p = 0; p < NP; p = p + 1) begin
                pair_base[p] = FAR;
                pair_from[p] = FAR;
                sc_on[p] = 1'b1;
                sc_gap_min[p] = 2;
                sc_gap_max[p] = 4;
                sc_len_min[p] = 8;
                sc_len_max[p] = 16;
                sc_head_max[p] = 144;
                sc_cross[p] = 20;
            end

            // Clock phases against tx_clk, codeword phases and bit offsets are set while the PHY
            // resets hold every lane, and the streams and the schedule start again, so that
            // earlier parts do not move the trials. Every lane takes one bit offset, so the skew
            // at the pins is a whole number of words.
            phy_rst_n = 8'h00;
            @(negedge tx_clk);
            apply_reset(15.3);
            reset_bookkeeping;
            check_first_alignment;
            @(posedge tx_clk);
            for (j = 0; j < NL; j = j + 1) begin
                rx_resume[j] = $realtime + (4.0 + phases[8 * (j / 2) +: 8] / 32.0) * period_ns;
            end
            cycles(8);
            for (j = 0; j < 16; j = j + 1) begin
                rng[j] = (seed * 32'h9E3779B9) ^ ((j + 1) * 32'h2C1B3C6D) ^ 32'h16;
                if (rng[j] == 0) begin
                    rng[j] = 32'h1234567;
                end
            end
            for (p = 0; p < NP; p = p + 1) begin
                sc_gap[p] = 4;
            end
            for (j = 0; j < NL; j = j + 1) begin
                bits = (STEADY_BITS - line_bits[j] + 40) % 40;
                line_buf[j] = line_buf[j] | (({rnd(R_LINE), rnd(R_LINE)} & ((128'd1 << bits) - 1)) << line_bits[j]);
                line_bits[j] = line_bits[j] + bits;
            end

            // the second lane's words are counted from the first lane's, so that it runs behind
            // it on the same codeword
            for (p = 0; p < NP; p = p + 1) begin
                j = 2 * p;
                words = (shifts[8 * p +: 8] - (tx_edges - mon_first[0]) + cw_pos[j] - line_bits[j] / 40) % 32;
                pre_words[j] = (words < 0) ? words + 32 : words;
                words = pre_words[j] + skews[8 * p +: 8] + 32 * (gen_cw[j + 1] - gen_cw[j]) + cw_pos[j + 1] - cw_pos[j]
                        - line_bits[j + 1] / 40 + line_bits[j] / 40;
                while (words < 0) begin
                    pre_words[j] = pre_words[j] + 32;
                    words = words + 32;
                end
                pre_words[j + 1] = words;
            end
            cycles(40);
            phy_rst_n = 8'hFF;
            wait_running(8'hFF, 3000);
            broadcast_restart;

            for (p = 0; p < NP; p = p + 1) begin
                follow_from(p);
            end
            for (j = 0; j < NL; j = j + 1) begin
                resyncs[j] = cm_resyncs[j];
            end
            follow_pairs(hold);

            // A pair whose lanes entered RUN together would join at once and show nothing of the
            // case, so every pair must first have adjusted several ordered sets apart.
            for (p = 0; p < NP; p = p + 1) begin
                $display("pair %0d: %0d ordered sets on both lanes, %0d adjusted apart before joining at set %0d, %0d alike since, %0d of them non-zero",
                         p, steady_sets[p], steady_apart[p], steady_joined[p],
                         (steady_joined[p] < 0) ? 0 : steady_sets[p] - steady_joined[p] + 1, steady_moved[p]);
                if (steady_apart[p] < 4) begin
                    $display("ERROR pair %0d: only %0d ordered sets adjusted apart after the restart", p, steady_apart[p]);
                    note_error;
                end
                if (steady_joined[p] < 0 || steady_sets[p] - steady_joined[p] < 40) begin
                    $display("ERROR pair %0d: joined at ordered set %0d of %0d, too late to be followed", p, steady_joined[p], steady_sets[p]);
                    note_error;
                end
            end
            for (j = 0; j < NL; j = j + 1) begin
                if (cm_resyncs[j] != resyncs[j]) begin
                    $display("ERROR lane %0d: output resynchronised %0d times during the hold", j, cm_resyncs[j] - resyncs[j]);
                    note_error;
                end
                reg_expect(j, STATUS, 32'h6, 32'h7);
                reg_expect(j, EVENTS, 32'h0, 32'h3F);
                reg_expect(j, CNT_RESTARTS, 32'h1, 32'hFFFF);
            end
            check_unpaired(4'b0000);
            reg_expect(T_TOP, EVENT_SUMMARY, 32'h0, 32'hFFF);
            tx_ppm = 0.0;
            pairs_unchecked = 1'b0;
            part_end(part, errors_before);
        end
    endtask

    // received codeword of pair p's first ordered set from codeword first on, once both lanes have adjusted it, else -1
    function integer first_set;
        input integer p;
        input integer first;
        integer c;
        integer found;
        begin
            found = 0;
            first_set = -1;
            for (c = first; c < sc_next[p] && !found; c = c + 1) begin
                if (sc_head[p * CR + c % CR] != NONE) begin
                    found = 1;
                    if (ad_cw[2 * p * CR + c % CR] == c && ad_cw[(2 * p + 1) * CR + c % CR] == c) begin
                        first_set = c;
                    end
                end
            end
        end
    endfunction

    function rejoined;
        input integer p;
        begin
            rejoined = steady_joined[p] >= 0 && steady_sets[p] - steady_joined[p] + 1 >= 8;
        end
    endfunction

    task follow_pairs;
        input integer hold;
        integer start;
        begin
            start = tx_edges;
            while (tx_edges < start + hold) begin
                cycles(256);
                for (p = 0; p < NP; p = p + 1) begin
                    follow_pair(p);
                end
            end
        end
    endtask

    // lanes still in RUN with nothing lost since the restart that brought them up
    task check_kept_run;
        integer j;
        begin
            for (j = 0; j < NL; j = j + 1) begin
                reg_expect(j, STATUS, 32'h6, 32'h7);
                reg_expect(j, EVENTS, 32'h0, 32'h7F);
                reg_expect(j, CNT_RESTARTS, 32'h1, 32'hFFFF);
            end
            check_unpaired(4'b0000);
            reg_expect(T_TOP, EVENT_SUMMARY, 32'h0, 32'hFFF);
        end
    endtask

    // Target writes to the pairs that steady_pairs leaves joined, under the same clocks. Writes of
    // the value that every slice holds change no target difference, so every ordered set stays
    // adjusted alike. Then each pair's first slice is written 41, and its partner 41 as soon as
    // the pair has adjusted an ordered set apart. Every pair joined with its second lane's error
    // above the first's, because that lane entered RUN fuller, so the first step of 9 words takes
    // the pair's distance past the join limit of 5 at band 1.
    task steady_writes;
        input [8*64-1:0] same_part;
        input [8*64-1:0] new_part;
        integer errors_before;
        integer j;
        integer start;
        integer done;
        integer c;
        integer a;
        integer b;
        integer moved [0:NP-1];
        integer first [0:NP-1];
        integer sets [0:NP-1];
        integer target [0:NL-1];
        integer resyncs [0:NL-1];
        reg [NP-1:0] parted;
        reg [NL-1:0] reported;
        reg [31:0] data;
        begin
            errors_before = errors;
            tx_ppm = 62.0;
            pairs_unchecked = 1'b1;
            for (j = 0; j < NL; j = j + 1) begin
                resyncs[j] = cm_resyncs[j];
                reg_write(j, EVENTS, 32'h7F);
            end

            // a broadcast and single writes of the targets that the slices hold
            for (p = 0; p < NP; p = p + 1) begin
                sets[p] = steady_sets[p];
                moved[p] = steady_moved[p];
            end
            reg_write(T_ALL, EB_TARGET, 32);
            follow_pairs(2000);
            for (p = 0; p < NP; p = p + 1) begin
                reg_write(2 * p, EB_TARGET, 32);
            end
            follow_pairs(2000);
            for (p = 0; p < NP; p = p + 1) begin
                $display("pair %0d: %0d ordered sets adjusted alike across the writes of 32, %0d of them non-zero",
                         p, steady_sets[p] - sets[p], steady_moved[p] - moved[p]);
                if (steady_sets[p] - sets[p] < 24) begin
                    $display("ERROR pair %0d: only %0d ordered sets followed across the writes", p, steady_sets[p] - sets[p]);
                    note_error;
                end
            end
            for (j = 0; j < NL; j = j + 1) begin
                if (cm_resyncs[j] != resyncs[j]) begin
                    $display("ERROR lane %0d: output resynchronised %0d times after the writes of 32", j, cm_resyncs[j] - resyncs[j]);
                    note_error;
                end
            end
            check_kept_run;
            part_end(same_part, errors_before);

            // 41 to the first slice of every pair, then to its partner once the pair has parted
            errors_before = errors;
            for (j = 0; j < NL; j = j + 1) begin
                target[j] = 32;
            end
            for (p = 0; p < NP; p = p + 1) begin
                reg_write(2 * p, EB_TARGET, 41);
                target[2 * p] = 41;
                first[p] = sc_next[p] + 1;
            end
            parted = 0;
            reported = 0;
            start = tx_edges;
            done = 0;
            while (tx_edges < start + 5000 && !done) begin
                cycles(32);
                for (p = 0; p < NP; p = p + 1) begin
                    c = parted[p] ? -1 : first_set(p, first[p]);
                    if (c >= 0) begin
                        parted[p] = 1'b1;
                        reg_write(2 * p + 1, EB_TARGET, 41);
                        target[2 * p + 1] = 41;
                        a = adj_of(2 * p, c);
                        b = adj_of(2 * p + 1, c);
                        $display("pair %0d: first ordered set after the write (received codeword %0d) adjusted by %0d on lane %0d and by %0d on lane %0d",
                                 p, c, a, 2 * p, b, 2 * p + 1);
                        if (a == b || ad_kind[2 * p * CR + c % CR] != A_OS || ad_kind[(2 * p + 1) * CR + c % CR] != A_OS) begin
                            $display("ERROR pair %0d: still joined at its first ordered set after slice %0d was written 41", p, 2 * p);
                            note_error;
                        end
                        steady_next[p] = sc_next[p] + 1;
                        steady_sets[p] = 0;
                        steady_apart[p] = 0;
                        steady_joined[p] = -1;
                        steady_moved[p] = 0;
                    end else if (parted[p]) begin
                        follow_pair(p);
                    end
                end

                // within 2 x band + 10 words of the target, the written one from its write
                for (j = 0; j < NL; j = j + 1) begin
                    reg_read(j, STATUS, data);
                    if (!reported[j] && (data[2:0] != 3'b110 || data[14:8] + 12 < target[j] || data[14:8] > target[j] + 12)) begin
                        $display("ERROR %0t lane %0d: STATUS %h, occupancy %0d words against its target of %0d",
                                 $time, j, data, data[14:8], target[j]);
                        note_error;
                        reported[j] = 1'b1;
                    end
                end

                done = 1;
                for (p = 0; p < NP; p = p + 1) begin
                    if (!parted[p] || !rejoined(p)) begin
                        done = 0;
                    end
                end
            end
            for (p = 0; p < NP; p = p + 1) begin
                $display("pair %0d after the second write: %0d ordered sets on both lanes, %0d adjusted apart before joining at set %0d, %0d alike since, %0d of them non-zero",
                         p, steady_sets[p], steady_apart[p], steady_joined[p],
                         (steady_joined[p] < 0) ? 0 : steady_sets[p] - steady_joined[p] + 1, steady_moved[p]);
                if (!parted[p]) begin
                    $display("ERROR pair %0d: no ordered set adjusted on both lanes after its first slice was written 41", p);
                    note_error;
                end else if (!rejoined(p)) begin
                    $display("ERROR pair %0d: not joined again for 8 ordered sets after both targets were written 41", p);
                    note_error;
                end
            end
            for (j = 0; j < NL; j = j + 1) begin
                if (cm_resyncs[j] != resyncs[j]) begin
                    $display("ERROR lane %0d: output resynchronised %0d times after the writes of 41", j, cm_resyncs[j] - resyncs[j]);
                    note_error;
                end
            end
            check_kept_run;
            tx_ppm = 0.0;
            pairs_unchecked = 1'b0;
            part_end(new_part, errors_before);
        end
    endtask

    task run_pair_skew;
        integer j;
        begin
            pair_rate(0, 2500.0);
            pair_rate(1, -2500.0);
            pair_rate(2, 3500.0);
            pair_rate(3, -3000.0);
            pre_words[2] = 0;
            pre_words[3] = 3;
            pre_words[4] = 0;
            pre_words[5] = 6;
            pre_words[6] = 0;
            pre_words[7] = 2;
            setup_done = 1'b1;

            // lane 7 cannot lock on its first eight codewords, so it joins its pair late
            for (c = 0; c < 8; c = c + 1) begin
                force_align(7, c);
            end
            apply_reset(15.3);
            check_first_alignment;
            wait_running(8'h7F, 1500);
            wait_running(8'hFF, 1500);
            if (cm_run_from[7] < cm_run_from[6] + 4) begin
                $display("ERROR lane 7 started from codeword %0d, lane 6 from %0d: late lock not exercised", cm_run_from[7], cm_run_from[6]);
                note_error;
            end
            track_all;
            for (j = 0; j < NL; j = j + 1) begin
                err_permille[j] = 1000;
            end
            cycles(2000);
            for (j = 0; j < NL; j = j + 1) begin
                err_permille[j] = 0;
            end
            check_unpaired(4'b0000);
            check_pairs_compared(4);

            // a one-cycle window breaks pair 2, whose lanes are 6 words apart; the pairs are not compared meanwhile
            for (p = 0; p < NP; p = p + 1) begin
                pair_base[p] = FAR;
                pair_from[p] = FAR;
            end
            reg_write(T_TOP, COMP_CTRL, 32'h111);
            cycles(10 * 32);
            reg_read(T_TOP, UNPAIRED_BASE + 2, value);
            if (value == 0) begin
                $display("ERROR pair 2: no unpaired event with a window of one cycle and lanes 6 words apart");
                note_error;
            end
            reg_expect(T_TOP, EVENT_SUMMARY, 32'h400, 32'h400);
            reg_write(T_TOP, COMP_CTRL, 32'h118);
            for (p = 0; p < NP; p = p + 1) begin
                reg_write(T_TOP, UNPAIRED_BASE + p, 32'h0);
            end
            reg_expect(T_TOP, UNPAIRED_BASE + 2, 32'h0, 32'hFFFF);
            reg_expect(T_TOP, EVENT_SUMMARY, 32'h0, 32'hF00);
            n = pair_checked[2];
            for (p = 0; p < NP; p = p + 1) begin
                pair_base[p] = sc_next[p] + 2;
            end
            cycles(18 * 32);
            if (pair_checked[2] < n + 2) begin
                $display("ERROR pair 2: %0d ordered sets compared after the window was restored", pair_checked[2] - n);
                note_error;
            end
            quiet_all;
            cycles(300);
            for (j = 0; j < NL; j = j + 1) begin
                check_counters(j, 0);
                reg_expect(j, EVENTS, 32'h10, 32'h5F);
            end
            check_unpaired(4'b0000);
            check_lanes_up;
            report_lanes;

            steady_pairs("joined pairs with nothing written", 32'h15151414, 32'h06060606, 32'h0A041C14, 8000);
            steady_writes("joined pairs written their own targets", "joined pairs given new targets one slice at a time");
        end
    endtask

    task expect_pair_adj;
        input integer p;
        input integer c;
        input integer lane_kind;
        input integer sign;
        integer a;
        integer b;
        begin
            a = adj_of(2 * p, c);
            b = adj_of(2 * p + 1, c);
            if (a == -99 || b == -99 || a != b || (sign > 0 && a < 2) || (sign < 0 && a > -2)
                || ad_kind[(2 * p + 1) * CR + c % CR] != lane_kind) begin
                $display("ERROR pair %0d codeword %0d: adjusted by %0d and %0d (kind %0d), expected equal %0s of 2 or more, kind %0d",
                         p, c, a, b, ad_kind[(2 * p + 1) * CR + c % CR], (sign > 0) ? "inserts" : "deletes", lane_kind);
                note_error;
            end
        end
    endtask

    // first codeword that no pair's schedule has reached, plus a margin
    function integer future_all;
        input integer margin;
        integer q;
        integer x;
        begin
            x = 0;
            for (q = 0; q < NP; q = q + 1) begin
                if (future_cw(q, margin) > x) begin
                    x = future_cw(q, margin);
                end
            end
            future_all = x;
        end
    endfunction

    // case of the pair protocol model check taken by pair p in round r
    function integer model_case;
        input integer p;
        input integer r;
        begin
            if (r == 0) begin
                model_case = (p == 0) ? 1 : (p == 1) ? 3 : 2;
            end else begin
                model_case = (p == 0) ? 2 : (p == 1) ? 1 : 3;
            end
        end
    endfunction

    function integer model_case_done;
        input integer p;
        input integer kind;
        input integer c;
        begin
            if (kind == 1) begin
                model_case_done = adj_of(2 * p, c) != -99 && adj_of(2 * p, c + 1) != -99 && adj_of(2 * p + 1, c) != -99;
            end else if (kind == 2) begin
                model_case_done = adj_of(2 * p + 1, c) != -99 && adj_of(2 * p, c + 1) != -99 && adj_of(2 * p + 1, c + 1) != -99;
            end else begin
                model_case_done = adj_of(2 * p, c) != -99 && adj_of(2 * p + 1, c) != -99;
            end
        end
    endfunction

    task expect_fixed_zero;
        input integer k;
        input integer c;
        begin
            if (adj_of(k, c) != 0 || ad_kind[k * CR + c % CR] != A_FIXED) begin
                $display("ERROR lane %0d: poisoned codeword %0d adjusted by %0d (kind %0d), expected nothing at its fixed place",
                         k, c, adj_of(k, c), ad_kind[k * CR + c % CR]);
                note_error;
            end
        end
    endtask

    // the poison request leaves the slice 46 cycles after the codeword's first payload word is at the receive
    // pin, and a one-word write with no gaps reaches the slice 9 cycles after it is started here, so the
    // restart's access cycle falls in the cycle after the request.
    localparam integer C4_DELAY = 37;

    task c4_restart;
        input integer delay;
        integer target;
        integer slot;
        integer waited;
        integer restarts;
        begin
            rok[7] = 1'b1;
            restarts = cm_restarts[7];
            target = future_cw(3, 3);
            force_quiet(3, target);
            force_err(7, target, E_DOUBLE);
            slot = 7 * CR + target % CR;
            waited = 0;
            while (waited < 800 && !(ex_cwn[slot] == target && ex_t1[slot] > 0.0)) begin
                cycles(1);
                waited = waited + 1;
            end
            while ($realtime < ex_t1[slot] + delay * period_ns) begin
                cycles(1);
            end
            cfg_gap_pct = 0;
            reg_write(7, CTRL, 32'h427);
            cfg_gap_pct = 25;
            waited = 0;
            while (waited < 400 && cm_restarts[7] == restarts) begin
                cycles(1);
                waited = waited + 1;
            end
            wait_running(8'h80, 1500);
            rok[7] = 1'b0;
        end
    endtask

    // With the far ends quiet the occupancy moves only at ordered sets, so sets are forced on
    // every pair until each pair's mean lies within 4 words of the target, which allows for the
    // band and the ripple at the request's phase. Later parts then steer with targets at the ends
    // of the range.
    task recentre;
        input integer target;
        integer j;
        integer round;
        integer far;
        reg [31:0] data;
        begin
            reg_write(T_ALL, EB_TARGET, target);
            far = 1;
            for (round = 0; round < 12 && far; round = round + 1) begin
                n = future_all(3);
                for (p = 0; p < NP; p = p + 1) begin
                    for (j = 0; j < 4; j = j + 1) begin
                        force_os(p, n + 2 * j, 60, 12);
                    end
                end
                wait_adjusted(8'hFF, n + 6);
                far = 0;
                for (p = 0; p < NP; p = p + 1) begin
                    reg_read(2 * p, STATUS, data);
                    j = data[14:8];
                    reg_read(2 * p + 1, STATUS, data);
                    j = j + data[14:8];
                    if (j > 2 * target + 8 || j + 8 < 2 * target) begin
                        far = 1;
                    end
                end
            end
            if (far) begin
                $display("ERROR %0t: a pair's mean occupancy is not within 4 words of %0d after forced ordered sets", $time, target);
                note_error;
            end
        end
    endtask

    task run_poison;
        integer j;
        integer waited;
        integer round;
        integer head;
        integer kind;
        integer done;
        begin
            setup_done = 1'b1;
            bring_up;
            cycles(10 * 32);
            quiet_all;
            track_all;

            // steer the error so that the decisions of interest are not zero
            reg_write(2, EB_TARGET, 26);
            reg_write(3, EB_TARGET, 26);
            reg_write(4, EB_TARGET, 38);
            reg_write(5, EB_TARGET, 38);
            reg_write(6, EB_TARGET, 26);
            reg_write(7, EB_TARGET, 26);
            c = 0;
            for (p = 0; p < NP; p = p + 1) begin
                if (future_cw(p, 3) > c) begin
                    c = future_cw(p, 3);
                end
            end

            // pair 0: a poisoned codeword without an ordered set
            force_quiet(0, c);
            force_quiet(0, c + 1);
            force_quiet(0, c + 2);
            force_err(0, c + 1, E_DOUBLE);

            // pair 1: the ordered set lost on lane 3
            force_os(1, c + 1, 60, 12);
            force_err(3, c + 1, E_DOUBLE);

            // pair 2: run from byte 144 into a poisoned codeword on lane 4, insert
            force_os(2, c + 1, 144, 12);
            force_err(4, c + 2, E_DOUBLE);

            // pair 3: run from byte 142 into a poisoned codeword on lane 7, delete with a remainder
            force_os(3, c + 1, 142, 9);
            force_err(7, c + 2, E_DOUBLE);

            for (p = 0; p < NP; p = p + 1) begin
                force_os(p, c + 5, 50 + 10 * p, 10);
                force_os(p, c + 8, 70, 12);
            end

            waited = 0;
            while (waited < 1200 && (adj_of(7, c + 1) == -99 || adj_of(6, c + 1) == -99 || adj_of(3, c + 1) == -99
                                     || adj_of(4, c + 1) == -99 || adj_of(0, c + 1) == -99)) begin
                cycles(1);
                waited = waited + 1;
            end
            reg_write(T_ALL, EB_TARGET, 32);
            if (adj_of(0, c + 1) != 0 || ad_kind[0 * CR + (c + 1) % CR] != A_FIXED) begin
                $display("ERROR lane 0: poisoned codeword %0d without an ordered set adjusted by %0d", c + 1, adj_of(0, c + 1));
                note_error;
            end
            expect_pair_adj(1, c + 1, A_FIXED, -1);
            expect_pair_adj(2, c + 1, A_OS, 1);
            expect_pair_adj(3, c + 1, A_REMAINDER, -1);

            waited = 0;
            while (waited < 1200 && adj_of(0, c + 8) == -99) begin
                cycles(1);
                waited = waited + 1;
            end

            // both lanes of pairs 0 and 1 poisoned in the same codewords, which must give no adjustment
            n = 0;
            for (p = 0; p < 2; p = p + 1) begin
                if (future_cw(p, 3) > n) begin
                    n = future_cw(p, 3);
                end
            end
            for (j = 0; j < 3; j = j + 1) begin
                for (k = 0; k < 4; k = k + 1) begin
                    force_err(k, n + 3 * j, E_DOUBLE);
                end
                force_os(1, n + 3 * j, 50 + 10 * j, 10);
                force_quiet(0, n + 3 * j);
            end
            waited = 0;
            while (waited < 800 && (adj_of(0, n + 6) == -99 || adj_of(3, n + 6) == -99)) begin
                cycles(1);
                waited = waited + 1;
            end
            for (j = 0; j < 3; j = j + 1) begin
                for (k = 0; k < 4; k = k + 1) begin
                    if (adj_of(k, n + 3 * j) != 0) begin
                        $display("ERROR lane %0d: codeword %0d poisoned on both lanes adjusted by %0d", k, n + 3 * j, adj_of(k, n + 3 * j));
                        note_error;
                    end
                end
            end

            // a series at varied realignment: head parts of one to three symbols, the poisoned lane alternating
            reg_write(6, EB_TARGET, 25);
            reg_write(7, EB_TARGET, 25);
            reg_write(4, EB_TARGET, 41);
            reg_write(5, EB_TARGET, 41);
            n = 0;
            for (p = 0; p < NP; p = p + 1) begin
                if (future_cw(p, 3) > n) begin
                    n = future_cw(p, 3);
                end
            end
            for (j = 0; j < 6; j = j + 1) begin
                force_os(3, n + 3 * j, 144 - j % 3, 9 + j);
                force_err(6 + j % 2, n + 3 * j + 1, E_DOUBLE);
                force_os(2, n + 3 * j, 144 - j % 2, 10 + j);
                force_err(4 + j % 2, n + 3 * j + 1, E_DOUBLE);
                force_os(1, n + 3 * j, 40 + 12 * j, 8 + j);
                force_err(2 + j % 2, n + 3 * j, E_DOUBLE);
            end
            waited = 0;
            while (waited < 1500 && (adj_of(6, n + 15) == -99 || adj_of(4, n + 15) == -99 || adj_of(2, n + 15) == -99)) begin
                cycles(1);
                waited = waited + 1;
            end
            reg_write(T_ALL, EB_TARGET, 32);
            for (j = 0; j < 6; j = j + 1) begin
                expect_pair_adj(1, n + 3 * j, (j % 2 == 1) ? A_FIXED : A_OS, 0);
                expect_pair_adj(2, n + 3 * j, A_OS, 1);
            end
            if (cm_remainders[6] + cm_remainders[7] < 3) begin
                $display("ERROR pair 3: only %0d deletes finished at a fixed place", cm_remainders[6] + cm_remainders[7]);
                note_error;
            end

            // deletes of 4 from byte 144 that end at the fixed place of a codeword poisoned on lane 1, each
            // followed at once by the mark word of the next run; the shortened last word then takes that mark
            // word along. A lone poisoned codeword shifts the request queue by one slot halfway.
            recentre(34);
            reg_write(T_ALL, EB_TARGET, 25);
            n = future_all(3);
            for (j = 0; j < 5; j = j + 1) begin
                head = n + 2 * j + ((j >= 3) ? 1 : 0);
                for (p = 0; p < NP; p = p + 1) begin
                    force_os(p, head, 144, 12);
                    force_err(2 * p + 1, head + 1, E_DOUBLE);
                end
            end
            for (p = 0; p < NP; p = p + 1) begin
                force_err(2 * p + 1, n + 6, E_DOUBLE);
            end
            waited = 0;
            done = 0;
            while (waited < 1500 && !done) begin
                cycles(1);
                waited = waited + 1;
                done = 1;
                for (k = 0; k < NL; k = k + 1) begin
                    if (adj_of(k, n + 9) == -99) begin
                        done = 0;
                    end
                end
            end
            for (p = 0; p < NP; p = p + 1) begin
                for (j = 0; j < 5; j = j + 1) begin
                    expect_pair_adj(p, n + 2 * j + ((j >= 3) ? 1 : 0), A_REMAINDER, -1);
                end
                expect_fixed_zero(2 * p + 1, n + 6);
            end

            // the pair protocol model check's cases C1 to C3, two rounds with the pairs swapping cases and directions
            for (round = 0; round < 2; round = round + 1) begin
                recentre(33);
                for (p = 0; p < NP; p = p + 1) begin
                    reg_write(2 * p, EB_TARGET, ((p + round) % 2 == 0) ? 41 : 25);
                    reg_write(2 * p + 1, EB_TARGET, ((p + round) % 2 == 0) ? 41 : 25);
                end
                n = future_all(3);
                for (p = 0; p < NP; p = p + 1) begin
                    kind = model_case(p, round);
                    if (kind == 1) begin
                        force_os(p, n, 140, 12);
                        force_err(2 * p, n + 1, E_DOUBLE);
                    end else if (kind == 2) begin
                        force_quiet(p, n);
                        force_err(2 * p + 1, n, E_DOUBLE);
                        force_os(p, n + 1, 0, 12);
                    end else begin
                        force_os(p, n, 140, 12);
                        force_err(2 * p + 1, n, E_DOUBLE);
                    end
                end
                waited = 0;
                done = 0;
                while (waited < 1200 && !done) begin
                    cycles(1);
                    waited = waited + 1;
                    done = 1;
                    for (p = 0; p < NP; p = p + 1) begin
                        if (!model_case_done(p, model_case(p, round), n)) begin
                            done = 0;
                        end
                    end
                end
                for (p = 0; p < NP; p = p + 1) begin
                    kind = model_case(p, round);
                    if (kind == 1) begin
                        expect_pair_adj(p, n, A_OS, ((p + round) % 2 == 0) ? 1 : -1);
                        expect_fixed_zero(2 * p, n + 1);
                    end else if (kind == 2) begin
                        expect_fixed_zero(2 * p + 1, n);
                        expect_pair_adj(p, n + 1, A_OS, ((p + round) % 2 == 0) ? 1 : -1);
                    end else begin
                        expect_pair_adj(p, n, A_FIXED, ((p + round) % 2 == 0) ? 1 : -1);
                    end
                end
            end
            reg_write(T_ALL, EB_TARGET, 32);
            check_unpaired(4'b0000);

            // C4: lane 7 restarts by register just after its poison request; the response must find the
            // queue cleared, and the first request after FILL must get its own response
            c4_restart(C4_DELAY);
            n = future_cw(3, 3);
            force_os(3, n, 60, 12);
            force_os(3, n + 3, 70, 12);
            waited = 0;
            while (waited < 1200 && (adj_of(6, n + 3) == -99 || adj_of(7, n + 3) == -99)) begin
                cycles(1);
                waited = waited + 1;
            end
            if (adj_of(7, n) == -99 || adj_of(7, n + 3) == -99 || cm_restarts[7] == 0) begin
                $display("ERROR lane 7: after its restart, ordered sets of codewords %0d and %0d adjusted by %0d and %0d, %0d restarts seen",
                         n, n + 3, adj_of(7, n), adj_of(7, n + 3), cm_restarts[7]);
                note_error;
            end

            cycles(320);
            for (j = 0; j < NL; j = j + 1) begin
                check_counters(j, (j == 7) ? 1 : 0);
            end
            for (j = 0; j < NL; j = j + 1) begin
                reg_expect(j, EVENTS, (j == 7) ? 32'h40 : 32'h0, 32'h40);
                if (sent_uncorrectable[j] > 0) begin
                    reg_expect(j, EVENTS, 32'h2, 32'h2F);
                    reg_expect(T_TOP, EVENT_BASE + j, 32'h2, 32'h7);
                    reg_write(T_TOP, EVENT_BASE + j, 32'h2);
                end
                reg_expect(T_TOP, EVENT_BASE + j, 32'h0, 32'hFFFFFFFF);
            end
            reg_expect(T_TOP, EVENT_SUMMARY, 32'h0, 32'hFFF);
            check_unpaired(4'b0000);
            check_lanes_up;
            check_pairs_compared(3);
            report_lanes;
        end
    endtask

    // one PHY reset, with register traffic while it is held and an access in the first cycle after it
    task phy_reset;
        input integer k;
        input integer stop_clock;
        input real phase;
        reg [31:0] data;
        real t_assert;
        begin
            rok[k] = 1'b1;
            idle_seen[k] = 1'b0;
            @(posedge tx_clk);
            #(phase);
            phy_rst_n[k] = 1'b0;
            t_assert = $realtime;
            if (stop_clock) begin
                cycles(4);
                rx_stop[k] = 1'b1;
            end
            cycles(12);
            reg_expect(k, STATUS, 32'h1, 32'h3);
            reg_write(k, CTRL, 32'h525);
            reg_expect(k, CTRL, 32'h525, 32'hFFFFFFFF);
            reg_write(T_ALL, EB_TARGET, 32);
            reg_read(k, CNT_CODEWORDS, data);
            reg_expect(k ^ 1, STATUS, 32'h6, 32'h7);
            if (k == 2) begin
                reg_write(k, CTRL, 32'h521);
                gen_correct_en[k] = 1'b0;
            end
            while ($realtime - t_assert < 100.0 * period_ns) begin
                cycles(1);
            end
            // seen at the 3rd edge, the lane restarts at once and the next output codeword is idle, its
            // alignment word at the pins 3 cycles after the word counter wraps
            if (!idle_seen[k] || idle_time[k] - t_assert > 38.0 * period_ns) begin
                $display("ERROR %0t lane %0d: no idle codeword within 38 cycles of its PHY reset", $time, k);
                note_error;
            end
            reg_expect(k, STATUS, 32'h1, 32'h7);
            if (stop_clock) begin
                cycles(150);
                reg_expect(k, STATUS, 32'h1, 32'h3);
                rx_stop[k] = 1'b0;
                cycles(6);
            end

            cfg_gap_pct = 0;
            @(posedge tx_clk);
            #(phase);
            phy_rst_n[k] = 1'b1;
            send_packet(OP_READ, k, STATUS, 8'd1, 0);
            expect_response(OP_READ, 4'd0, STATUS, 8'd1, last_seq, 1);
            if (rd_data[0][1]) begin
                $display("ERROR %0t lane %0d: STATUS %h reads locked in the first cycle after its PHY reset", $time, k, rd_data[0]);
                note_error;
            end
            cfg_gap_pct = 25;
        end
    endtask

    // a part of a run prints its own verdict from the errors it adds
    task part_end;
        input [8*64-1:0] part;
        input integer    errors_before;
        begin
            if (errors == errors_before) begin
                $display("%0s: passed", part);
            end else begin
                $display("%0s: FAILED with %0d errors", part, errors - errors_before);
            end
        end
    endtask

    // pair 0's recovered clocks spread in phase, or tx_clk spread, 5,000 ppm down at 31 kHz
    task spread_clocks;
        input receive;
        integer j;
        begin
            for (j = 0; j < 2; j = j + 1) begin
                rx_ppm[j] = 0.0;
                ssc_depth[j] = receive ? 5000.0 : 0.0;
                ssc_period[j] = 32258.0;
                ssc_phase[j] = 0.0;
            end
            tx_ssc_depth = receive ? 0.0 : 5000.0;
        end
    endtask

    // writes EB_TARGET of slices 0 and 1, and COMP_CTRL, and reads back the values held
    task pair0_settings;
        input integer target;
        input integer target_held;
        input [31:0]  control;
        input [31:0]  control_held;
        begin
            reg_write(T_TOP, COMP_CTRL, control);
            reg_expect(T_TOP, COMP_CTRL, control_held, 32'hFFFFFFFF);

            // Between the two writes the pair's distance can exceed the join limit, and a decision
            // there ends the pair. It is compared again from the first ordered set that both lanes
            // adjust alike by fewer than 4 symbols.
            pair_base[0] = FAR;
            pair_from[0] = FAR;
            reg_write(0, EB_TARGET, target);
            reg_write(1, EB_TARGET, target);
            pair_from[0] = future_cw(0, 0);
            reg_expect(0, EB_TARGET, target_held, 32'hFFFFFFFF);
            reg_expect(1, EB_TARGET, target_held, 32'hFFFFFFFF);
        end
    endtask

    // lanes of pair 0 that must have kept RUN since their counters were cleared
    task expect_kept_run;
        input [1:0]   lanes;
        input integer restarts0;
        input integer restarts1;
        integer j;
        reg [31:0] data;
        begin
            for (j = 0; j < 2; j = j + 1) begin
                if (lanes[j]) begin
                    reg_read(j, EVENTS, data);
                    if (data[6] || data[3:2] != 2'b00 || cm_restarts[j] != ((j == 0) ? restarts0 : restarts1)) begin
                        $display("ERROR lane %0d: EVENTS %h, %0d restarts seen at the port, expected it to keep RUN", j, data,
                                 cm_restarts[j] - ((j == 0) ? restarts0 : restarts1));
                        note_error;
                    end
                    reg_expect(j, CNT_RESTARTS, 32'h0, 32'hFFFF);
                end
            end
        end
    endtask

    // Item of the compensation's range: after 3,000 cycles in RUN, lane 0's PHY reset is asserted
    // for 10 to 60 cycles, 12 times, 2,500 to 3,500 cycles apart. Lane 1 is never touched and must
    // keep RUN.
    task partner_resets;
        input [8*64-1:0] part;
        input            receive;
        input integer    target;
        input integer    target_held;
        integer errors_before;
        integer round;
        integer restarts;
        integer j;
        begin
            errors_before = errors;
            spread_clocks(receive);
            @(negedge tx_clk);
            apply_reset(15.3);
            reset_bookkeeping;
            check_first_alignment;
            wait_running(8'hFF, 1500);
            pair0_settings(target, target_held, 32'h118, 32'h118);
            for (j = 0; j < 2; j = j + 1) begin
                reg_write(j, EVENTS, 32'h7F);
                reg_write(j, CNT_RESTARTS, 32'h0);
            end
            restarts = cm_restarts[1];
            cycles(3000);
            for (round = 0; round < 12; round = round + 1) begin
                rok[0] = 1'b1;
                phy_rst_n[0] = 1'b0;
                cycles(urange(R_MISC, 10, 60));
                phy_rst_n[0] = 1'b1;
                cycles(urange(R_MISC, 2500, 3500));
            end
            wait_running(8'h01, 1500);
            rok[0] = 1'b0;
            expect_kept_run(2'b10, 0, restarts);
            reg_read(0, CNT_RESTARTS, value);
            if (value != 12) begin
                $display("ERROR lane 0: CNT_RESTARTS %0d after 12 PHY resets", value);
                note_error;
            end
            part_end(part, errors_before);
        end
    endtask

    // Settings at the ends of the range under spread clocks, 60,000 cycles without an error,
    // reset or register write. Both lanes of pair 0 keep RUN, and STATUS.occupancy stays within
    // the target plus or minus 2 x band + 10 words.
    task range_ends;
        input [8*64-1:0] part;
        input            receive;
        input integer    target;
        input integer    target_held;
        integer errors_before;
        integer restarts [0:1];
        integer j;
        integer low;
        integer high;
        integer t;
        reg [31:0] data;
        begin
            errors_before = errors;
            spread_clocks(receive);
            @(negedge tx_clk);
            apply_reset(15.3);
            reset_bookkeeping;
            check_first_alignment;
            wait_running(8'hFF, 1500);
            pair0_settings(target, target_held, 32'h158, 32'h138);
            for (j = 0; j < 2; j = j + 1) begin
                reg_write(j, EVENTS, 32'h7F);
                reg_write(j, CNT_RESTARTS, 32'h0);
                restarts[j] = cm_restarts[j];
            end
            low = 64;
            high = 0;
            t = tx_edges;
            while (tx_edges < t + 60000) begin
                cycles(urange(R_MISC, 300, 700));
                for (j = 0; j < 2; j = j + 1) begin
                    reg_read(j, STATUS, data);
                    if (data[2] && data[14:8] < low) begin
                        low = data[14:8];
                    end
                    if (data[2] && data[14:8] > high) begin
                        high = data[14:8];
                    end
                end
            end
            $display("pair 0 at target %0d, band 3: occupancy %0d to %0d words in RUN", target_held, low, high);
            if (low < target_held - 16 || high > target_held + 16) begin
                $display("ERROR pair 0: occupancy %0d to %0d words, outside %0d plus or minus 16", low, high, target_held);
                note_error;
            end
            expect_kept_run(2'b11, restarts[0], restarts[1]);
            reg_write(T_TOP, COMP_CTRL, 32'h118);
            part_end(part, errors_before);
        end
    endtask

    // ordered sets of pair p adjusted on both lanes since the last call, counted while the
    // lanes adjust alike; a difference starts the count again
    task count_alike;
        input integer p;
        integer s0;
        integer s1;
        integer c;
        begin
            while (alike_next[p] < sc_next[p] - 8) begin
                c = alike_next[p];
                s0 = 2 * p * CR + c % CR;
                s1 = s0 + CR;
                if (sc_head[p * CR + c % CR] != NONE && ad_cw[s0] == c && ad_cw[s1] == c
                    && ad_kind[s0] == A_OS && ad_kind[s1] == A_OS) begin
                    if (ad_val[s0] != ad_val[s1]) begin
                        alike[p] = 0;
                        alike_moved[p] = 0;
                    end else begin
                        alike[p] = alike[p] + 1;
                        if (ad_val[s0] != 0) begin
                            alike_moved[p] = alike_moved[p] + 1;
                        end
                    end
                end
                alike_next[p] = c + 1;
            end
        end
    endtask

    // Target write in joined pairs. Every pair gets COMP_CTRL 0x138 and the
    // targets first and 66 - first while its PHY resets hold it out of RUN, and joins. 8,000
    // cycles after bring-up its first slice is written the partner's target, which is then held
    // for one period of the 5,000 ppm spread, on the recovered clocks or on tx_clk. The partner
    // must keep RUN within 2 x band + 10 = 16 words of its target, both lanes must keep every
    // received byte, and once settled the partner must rest within 2 x band + 7 = 13 words of
    // its target on average (the settled error and the lane against the pair's mean).
    task target_write;
        input [8*64-1:0] part;
        input            receive;
        input integer    first;
        input [31:0]     shifts;
        input real       phase_step;
        input real       tx_phase;
        integer errors_before;
        integer second;
        integer j;
        integer written;
        integer low [0:NP-1];
        integer high [0:NP-1];
        integer samples [0:NP-1];
        real settled [0:NP-1];
        real earlier [0:NL-1];
        reg reported [0:NP-1];
        reg [31:0] data;
        reg [31:0] count;
        begin
            errors_before = errors;
            second = 66 - first;

            // spread phases counted from the start of the part, alike within a pair
            for (j = 0; j < NL; j = j + 1) begin
                rx_ppm[j] = 0.0;
                ssc_depth[j] = receive ? 5000.0 : 0.0;
                ssc_period[j] = 32258.0;
                ssc_phase[j] = phase_step * (j / 2) - $realtime / 32258.0;
            end
            tx_ssc_depth = receive ? 0.0 : 5000.0;
            tx_ssc_phase = tx_phase - $realtime / tx_ssc_period;

            // Lanes here join up to 9 words apart, and a joined pair decides together until the
            // write, whatever the ripple of its samples, so it is followed until then. The write
            // ends it at its next ordered set and it joins again where the bench cannot see, so
            // the pairs are not compared after the write.
            pairs_unchecked = 1'b1;
            for (p = 0; p < NP; p = p + 1) begin
                pair_base[p] = FAR;
                pair_from[p] = FAR;
            end

            // settings written while the PHY resets hold every lane out of RUN
            phy_rst_n = 8'h00;
            @(negedge tx_clk);
            apply_reset(15.3);
            reset_bookkeeping;
            check_first_alignment;
            reg_write(T_TOP, COMP_CTRL, 32'h138);
            reg_expect(T_TOP, COMP_CTRL, 32'h138, 32'hFFFFFFFF);
            for (p = 0; p < NP; p = p + 1) begin
                reg_write(2 * p, EB_TARGET, first);
                reg_write(2 * p + 1, EB_TARGET, second);
                reg_expect(2 * p, EB_TARGET, first, 32'hFFFFFFFF);
                reg_expect(2 * p + 1, EB_TARGET, second, 32'hFFFFFFFF);
            end

            // Pair p's far end starts a codeword where the word counter of tx_data stands at byte p
            // of shifts, and its second lane runs p words behind the first, so that pairs 2 and 3
            // join through a window. The lane with the lower target then enters RUN a codeword
            // before the other, and the pair joins with the other lane's error up to the join limit
            // above its own. That leaves the written slice's partner nearest the buffer limit
            // towards which the write moves the pair's mean.
            for (p = 0; p < NP; p = p + 1) begin
                j = (shifts[8 * p +: 8] - (tx_edges - mon_first[0]) + cw_pos[2 * p]) % 32;
                pre_words[2 * p] = (j < 0) ? j + 32 : j;
                pre_words[2 * p + 1] = pre_words[2 * p] + p;
            end
            cycles(40);
            phy_rst_n = 8'hFF;
            wait_running(8'hFF, 3000);

            // A pair counts as joined when its last 20 ordered sets before the write were adjusted
            // alike on both lanes, 4 of them by a non-zero amount. The lanes' mean errors are shown
            // beside it, since lanes that far apart would not decide alike on their own.
            for (j = 0; j < NL; j = j + 1) begin
                earlier[j] = 0.0;
            end
            for (p = 0; p < NP; p = p + 1) begin
                alike_next[p] = sc_next[p];
                alike[p] = 0;
                alike_moved[p] = 0;
                samples[p] = 0;
                follow_from(p);
            end
            written = tx_edges + 8000;
            while (tx_edges < written) begin
                cycles(250);
                for (p = 0; p < NP; p = p + 1) begin
                    count_alike(p);
                    follow_pair(p);
                    if (tx_edges >= written - 4000) begin
                        for (j = 2 * p; j < 2 * p + 2; j = j + 1) begin
                            reg_read(j, STATUS, data);
                            earlier[j] = earlier[j] + data[14:8];
                        end
                        samples[p] = samples[p] + 1;
                    end
                end
            end
            for (p = 0; p < NP; p = p + 1) begin
                earlier[2 * p] = earlier[2 * p] / samples[p];
                earlier[2 * p + 1] = earlier[2 * p + 1] / samples[p];
                $display("pair %0d before the write: errors %.1f and %.1f words, the last %0d ordered sets adjusted alike, %0d of them non-zero, joined from set %0d",
                         p, earlier[2 * p] - first, earlier[2 * p + 1] - second, alike[p], alike_moved[p], steady_joined[p]);
                if (alike[p] < 20 || alike_moved[p] < 4 || steady_joined[p] < 0) begin
                    $display("ERROR pair %0d: not joined before the write", p);
                    note_error;
                end
            end

            // the write
            for (p = 0; p < NP; p = p + 1) begin
                reg_write(2 * p, EB_TARGET, second);
                low[p] = 64;
                high[p] = 0;
                reported[p] = 1'b0;
                settled[p] = 0.0;
                samples[p] = 0;
            end
            written = tx_edges;

            // the hold, with the partners sampled through STATUS
            while (tx_edges < written + 32000) begin
                cycles(urange(R_MISC, 100, 300));
                for (p = 0; p < NP; p = p + 1) begin
                    reg_read(2 * p + 1, STATUS, data);
                    if (!reported[p] && (data[2:0] != 3'b110 || data[14:8] + 16 < second || data[14:8] > second + 16)) begin
                        $display("ERROR %0t lane %0d: STATUS %h, occupancy %0d words, after its partner's target was written %0d",
                                 $time, 2 * p + 1, data, data[14:8], second);
                        note_error;
                        reported[p] = 1'b1;
                    end
                    if (data[14:8] < low[p]) begin
                        low[p] = data[14:8];
                    end
                    if (data[14:8] > high[p]) begin
                        high[p] = data[14:8];
                    end
                    if (tx_edges >= written + 8000) begin
                        settled[p] = settled[p] + data[14:8];
                        samples[p] = samples[p] + 1;
                    end
                end
            end

            for (p = 0; p < NP; p = p + 1) begin
                settled[p] = settled[p] / samples[p];
                $display("pair %0d at targets %0d and %0d, slice %0d written %0d: lane %0d at %0d to %0d words, %.1f once settled, %.1f before",
                         p, first, second, 2 * p, second, 2 * p + 1, low[p], high[p], settled[p], earlier[2 * p + 1]);
                if (settled[p] < second - 13.0 || settled[p] > second + 13.0) begin
                    $display("ERROR lane %0d: rests at %.1f words, target %0d", 2 * p + 1, settled[p], second);
                    note_error;
                end
            end
            for (j = 0; j < NL; j = j + 1) begin
                reg_read(j, EVENTS, data);
                reg_read(j, CNT_RESTARTS, count);
                if (data[6] || data[3:2] != 2'b00 || count[15:0] != 0) begin
                    $display("ERROR lane %0d: EVENTS %h, CNT_RESTARTS %0d, expected it to keep RUN", j, data, count[15:0]);
                    note_error;
                end
            end
            pairs_unchecked = 1'b0;
            for (j = 0; j < NL; j = j + 1) begin
                ssc_depth[j] = 0.0;
            end
            tx_ssc_depth = 0.0;
            tx_ssc_phase = 0.0;
            reg_write(T_TOP, COMP_CTRL, 32'h118);
            part_end(part, errors_before);
        end
    endtask

    // Lane k's PHY reset is asserted and its recovered clock stopped just after one of its edges,
    // settle cycles after the lane received the last word of a codeword, with every codeword in
    // error of the given kind. rst_n follows 5 to 40 cycles later for 6 to 20 cycles with the
    // clock still stopped. 300 cycles later nothing of lane k is counted, logged or flagged.
    task record_across_reset;
        input integer k;
        input integer kind;
        input integer settle;
        integer errors_before;
        integer j;
        integer slot;
        integer c;
        reg [31:0] data;
        begin
            errors_before = errors;
            for (j = 0; j < NL; j = j + 1) begin
                err_kind[j] = kind;
                err_permille[j] = 1000;
            end
            c = gen_cw[k] + 1;
            slot = k * CR + c % CR;
            while (!(ex_cwn[slot] == c && ex_t1[slot] > 0.0)) begin
                cycles(1);
            end
            while ($realtime < ex_t1[slot] + (30 + settle) * period_ns) begin
                cycles(1);
            end
            while (lane_clk[k] !== 1'b0) @(lane_clk);
            while (lane_clk[k] !== 1'b1) @(lane_clk);
            #(0.1 * period_ns);
            rx_stop[k] = 1'b1;
            phy_rst_n[k] = 1'b0;
            cycles(urange(R_MISC, 5, 40));
            rok = 8'hFF;
            @(negedge tx_clk);
            apply_reset(urange(R_MISC, 6, 20) * period_ns);
            reset_bookkeeping;
            reg_write(T_TOP, IRQ_MASK, 32'd1 << k);
            cycles(300);
            for (j = CNT_CORRECTED; j <= CNT_CODEWORDS; j = j + 1) begin
                reg_expect(k, j, 32'h0, 32'hFFFFFFFF);
            end
            reg_expect(k, EVENTS, 32'h0, 32'hFFFFFFFF);
            reg_expect(k, LOG_STATUS, 32'h0, 32'hFFFFFFFF);
            reg_expect(k, LOG_DATA, 32'h0, 32'hFFFFFFFF);
            reg_expect(k, STATUS, 32'h9, 32'hFFFFFFFF);
            reg_expect(T_TOP, EVENT_BASE + k, 32'h0, 32'hFFFFFFFF);
            reg_expect(T_TOP, EVENT_SUMMARY, 32'h0, 32'd1 << k);
            if (stat_irq !== 1'b0) begin
                $display("ERROR %0t lane %0d: stat_irq %b with IRQ_MASK on its bit alone", $time, k, stat_irq);
                note_error;
            end
            reg_write(T_TOP, IRQ_MASK, 32'h0);
            for (j = 0; j < NL; j = j + 1) begin
                err_permille[j] = 0;
                err_kind[j] = E_SINGLE;
            end
            rx_stop[k] = 1'b0;
            phy_rst_n[k] = 1'b1;
            wait_running(8'hFF, 2000);
            rok = 8'h00;
            $display("record across rst_n, lane %0d, %0s codewords, clock stopped %0d cycles after a codeword: %0s",
                     k, (kind == E_SINGLE) ? "corrected" : "uncorrectable", settle, (errors == errors_before) ? "passed" : "FAILED");
        end
    endtask

    task run_rx_reset;
        integer j;
        integer order [0:NL-1];
        begin
            order[0] = 0;
            order[1] = 2;
            order[2] = 4;
            order[3] = 6;
            order[4] = 1;
            order[5] = 3;
            order[6] = 5;
            order[7] = 7;
            setup_done = 1'b1;
            bring_up;
            track_all;
            cycles(6 * 32);
            for (j = 0; j < NL; j = j + 1) begin
                phy_reset(order[j], order[j] == 5, (0.1 + 0.11 * j) * period_ns);
            end
            wait_running(8'hFF, 2000);
            cycles(3 * 32);
            rok = 8'd0;
            for (j = 0; j < NL; j = j + 1) begin
                reg_expect(j, CTRL, (j == 2) ? 32'h521 : 32'h525, 32'hFFFFFFFF);
                reg_expect(j, STATUS, 32'h6, 32'h7);
                reg_expect(j, EVENTS, 32'h40, 32'h7D);
                reg_read(j, CNT_RESTARTS, value);
                if (value == 0 || cm_restarts[j] == 0) begin
                    $display("ERROR lane %0d: CNT_RESTARTS %0d, %0d restarts seen at the port, after its PHY reset", j, value, cm_restarts[j]);
                    note_error;
                end
            end

            // correct_en written during the reset took effect when the receive side left it
            for (j = 0; j < 2; j = j + 1) begin
                c = gen_cw[2] + 3;
                force_quiet(1, c);
                force_err(2, c, E_SINGLE);
                cycles(5 * 32);
                if (j == 0) begin
                    reg_write(2, CTRL, 32'h525);
                    gen_correct_en[2] = 1'b1;
                end
            end
            cycles(3 * 32);
            if (sent_corrected[2] != 1 || sent_uncorrectable[2] != 1) begin
                $display("ERROR lane 2: correct_en case sent %0d corrected and %0d uncorrectable", sent_corrected[2], sent_uncorrectable[2]);
                note_error;
            end
            reg_expect(2, CNT_CORRECTED, sent_corrected[2], 32'hFFFF);
            reg_expect(2, CNT_UNCORRECTABLE, sent_uncorrectable[2], 32'hFFFF);
            check_lanes_up;

            // a PHY reset of lane 0 repeated under spread clocks, at targets written beyond the range
            partner_resets("PHY resets of lane 0, target 16, recovered clocks spread", 1'b1, 16, 25);
            partner_resets("PHY resets of lane 0, target 48, tx_clk spread", 1'b0, 48, 41);

            // a target write to one slice of every joined pair, four trials at a time
            target_write("target write in joined pairs, recovered clocks spread", 1'b1, 41, 32'h1616181A, 0.25, 0.0);
            target_write("target write in joined pairs, tx_clk spread", 1'b0, 25, 32'h1616181A, 0.0, 0.5);
            report_lanes;
        end
    endtask

    task run_reset;
        integer j;
        integer accepted;
        integer errors_before;
        reg [31:0] data;
        begin
            // lane 3's PHY reset held and its clock still from power-up
            phy_rst_n[3] = 1'b0;
            rx_stop[3] = 1'b1;
            setup_done = 1'b1;
            errors_before = errors;
            apply_reset(15.3);
            check_first_alignment;
            wait_running(8'hF7, 1500);
            reg_write(T_TOP, IRQ_MASK, 32'hFF);
            cycles(100);
            for (j = CNT_CORRECTED; j <= CNT_CODEWORDS; j = j + 1) begin
                reg_expect(3, j, 32'h0, 32'hFFFFFFFF);
            end
            reg_expect(3, EVENTS, 32'h0, 32'hFFFFFFFF);
            reg_expect(3, LOG_STATUS, 32'h0, 32'hFFFFFFFF);
            reg_expect(3, LOG_DATA, 32'h0, 32'hFFFFFFFF);
            reg_expect(3, STATUS, 32'h9, 32'hFFFFFFFF);
            reg_expect(T_TOP, EVENT_BASE + 3, 32'h0, 32'hFFFFFFFF);
            reg_expect(T_TOP, EVENT_SUMMARY, 32'h0, 32'hFF);
            if (stat_irq !== 1'b0) begin
                $display("ERROR %0t: stat_irq %b with lane 3 unclocked since power-up", $time, stat_irq);
                note_error;
            end
            reg_write(T_TOP, IRQ_MASK, 32'h0);
            part_end("lane 3 unclocked since power-up", errors_before);
            rx_stop[3] = 1'b0;
            phy_rst_n[3] = 1'b1;
            wait_running(8'hFF, 1500);
            cycles(4 * 32);
            reg_write(T_TOP, COMP_CTRL, 32'h135);
            reg_expect(T_TOP, COMP_CTRL, 32'h135, 32'hFFFFFFFF);
            reg_write(3, EB_TARGET, 40);
            reg_write(T_TOP, IRQ_MASK, 32'hFFF);

            // a write packet cut by the reset after two of its four data words
            cfg_gap_pct = 0;
            cfg_put({OP_WRITE, 4'd1, EB_TARGET, 8'd4, seq});
            seq = seq + 8'd1;
            cfg_put(32'd20);
            cfg_put(32'd21);
            rok = 8'hFF;
            #(0.45 * period_ns);
            apply_reset(7.0 * period_ns + 0.2);
            reset_bookkeeping;

            // a packet presented from the first cycle after rst_n rises
            send_packet(OP_READ, T_TOP, COMP_CTRL, 8'd2, 0);
            accepted = tx_edges - rise_edge;
            expect_response(OP_READ, 4'd0, COMP_CTRL, 8'd2, last_seq, 2);
            if (rd_data[0] != 32'h118 || rd_data[1] != 32'h0) begin
                $display("ERROR COMP_CTRL %h, EVENT_SUMMARY %h in the first packet after reset", rd_data[0], rd_data[1]);
                note_error;
            end
            $display("first packet after reset taken %0d edges after rst_n rose", accepted);
            if (accepted < 4 || accepted > 12) begin
                $display("ERROR first packet after reset taken %0d edges after rst_n rose", accepted);
                note_error;
            end
            cfg_gap_pct = 25;
            reg_expect(3, EB_TARGET, 32'h20, 32'hFFFFFFFF);
            reg_expect(1, EB_TARGET, 32'h20, 32'hFFFFFFFF);
            reg_expect(T_TOP, IRQ_MASK, 32'h0, 32'hFFFFFFFF);
            check_first_alignment;
            wait_running(8'hFF, 1500);
            rok = 8'h00;

            // the lanes enter RUN out of their pairs, so a pair is compared only once its
            // adjustments show the join
            cycles(48 * 32);
            quiet_all;
            cycles(300);
            for (j = 0; j < NL; j = j + 1) begin
                check_counters(j, 0);
                reg_expect(j, EVENTS, 32'h0, 32'h7F);
            end
            check_unpaired(4'b0000);
            check_lanes_up;
            check_pairs_compared(1);

            // a record of a receive side that no clock edge has reset, across rst_n
            errors_before = errors;
            for (j = 0; j < 5; j = j + 1) begin
                record_across_reset(2 * j % NL + j / 4, E_SINGLE, 10 + j);
                record_across_reset((2 * j + 3) % NL, E_DOUBLE, 10 + j);
            end
            part_end("records across rst_n with the recovered clock stopped", errors_before);
            report_lanes;
        end
    endtask

    task run_framing;
        integer j;
        integer checked [0:NP-1];
        begin
            setup_done = 1'b1;
            bring_up;
            cycles(6 * 32);
            rok[1] = 1'b1;
            rok[4] = 1'b1;

            // lane 1: four missed alignment words end the lock
            c = gen_cw[1] + 2;
            for (j = 0; j < 4; j = j + 1) begin
                force_align(1, c + j);
            end

            // the hunt finds codeword c + 4, the missing alignment word of c + 5 sends it back to hunting
            force_align(1, c + 5);

            // lane 4: the line slips by 13 bits
            slip_bits[4] = 13;

            // lane 6: three misses, a match and three misses keep the lock
            c = gen_cw[6] + 2;
            for (j = 0; j < 7; j = j + 1) begin
                if (j != 3) begin
                    force_align(6, c + j);
                end
            end

            // lane 7: four misses in a row while its partner misses below the limit
            rok[7] = 1'b1;
            c = gen_cw[7] + 2;
            for (j = 0; j < 4; j = j + 1) begin
                force_align(7, c + j);
            end
            cycles(10 * 32);
            wait_running(8'hFF, 2000);
            rok = 8'd0;
            for (j = 0; j < NP; j = j + 1) begin
                checked[j] = pair_checked[j];
            end

            // a lane that returned alone is compared with its partner again only from the third
            // ordered set that both adjust alike
            cycles(30 * 32);
            quiet_all;
            cycles(300);
            for (j = 0; j < NL; j = j + 1) begin
                reg_read(j, EVENTS, value);
                if (value[0] != (j == 1 || j == 4 || j == 7) || value[3:2] != 2'b00 || value[6] != (j == 1 || j == 4 || j == 7)) begin
                    $display("ERROR lane %0d: EVENTS %h after framing case", j, value);
                    note_error;
                end
                reg_read(T_TOP, EVENT_BASE + j, value);
                if (value[0] != (j == 1 || j == 4 || j == 7)) begin
                    $display("ERROR lane %0d: EVENT_%0d %h after framing case", j, j, value);
                    note_error;
                end
                reg_read(j, CNT_RESTARTS, value);
                if ((value != 0) != (j == 1 || j == 4 || j == 7) || (cm_restarts[j] != 0) != (j == 1 || j == 4 || j == 7)) begin
                    $display("ERROR lane %0d: CNT_RESTARTS %0d, %0d restarts seen at the port", j, value, cm_restarts[j]);
                    note_error;
                end
            end
            if (pair_checked[0] < checked[0] + 2 || pair_checked[2] < checked[2] + 2 || pair_checked[3] < checked[3] + 2) begin
                $display("ERROR pairs 0, 2 and 3 compared %0d, %0d and %0d ordered sets after rejoining",
                         pair_checked[0] - checked[0], pair_checked[2] - checked[2], pair_checked[3] - checked[3]);
                note_error;
            end
            check_unpaired(4'b0100);
            check_lanes_up;
            report_lanes;
        end
    endtask

    task run_buffer_limits;
        integer j;
        integer waited;
        begin
            setup_done = 1'b1;
            bring_up;
            cycles(4 * 32);
            reg_write(T_TOP, COMP_CTRL, 32'h018);
            cycles(3 * 32);
            no_adjust = 1'b1;

            // underflow: lane 2 loses its recovered clock for four codewords
            rok[2] = 1'b1;
            lose_cw[2] = 4;

            // overflow: the far end of pair 2 runs 3% fast
            rok[4] = 1'b1;
            rok[5] = 1'b1;
            pair_rate(2, 30000.0);
            waited = 0;
            while (waited < 2000 && (cm_restarts[4] == 0 || cm_restarts[5] == 0)) begin
                cycles(1);
                waited = waited + 1;
            end
            pair_rate(2, 0.0);
            wait_running(8'hFF, 2000);
            cycles(2 * 32);
            rok = 8'd0;
            cycles(4 * 32);
            for (j = 0; j < NL; j = j + 1) begin
                reg_read(j, EVENTS, value);
                if (value[3] != (j == 2) || value[2] != (j == 4 || j == 5) || value[6] != (j == 2 || j == 4 || j == 5)) begin
                    $display("ERROR lane %0d: EVENTS %h after buffer limits", j, value);
                    note_error;
                end
                reg_read(T_TOP, EVENT_BASE + j, value);
                if (value[2] != (j == 2 || j == 4 || j == 5)) begin
                    $display("ERROR lane %0d: EVENT_%0d %h after buffer limits", j, j, value);
                    note_error;
                end
                reg_read(j, CNT_RESTARTS, value);
                if ((value != 0) != (j == 2 || j == 4 || j == 5)) begin
                    $display("ERROR lane %0d: CNT_RESTARTS %0d after buffer limits", j, value);
                    note_error;
                end
            end
            reg_write(T_TOP, COMP_CTRL, 32'h118);
            check_unpaired(4'b0110);
            check_lanes_up;
            report_lanes;
        end
    endtask

    task burst_fill;
        input [31:0] fill;
        input [31:0] mask;
        integer i;
        begin
            for (i = 0; i < 16; i = i + 1) begin
                burst_value[i] = fill;
                burst_mask[i] = mask;
            end
        end
    endtask

    task expect_irq;
        input level;
        begin
            cycles(4);
            if (stat_irq !== level) begin
                $display("ERROR %0t: stat_irq %b, expected %b", $time, stat_irq, level);
                note_error;
            end
        end
    endtask

    // cases where requests meet, placed by cycle

    // a one-word write whose header is on cfg_in from cycle start, with the decoder idle
    task timed_write;
        input [3:0] target;
        input [7:0] address;
        input [31:0] data;
        input integer start;
        reg [31:0] header;
        begin
            if (tx_edges >= start - 1) begin
                $display("ERROR %0t: write for cycle %0d set up in cycle %0d", $time, start, tx_edges);
                note_error;
            end
            @(negedge tx_clk);
            while (tx_edges < start - 1) begin
                @(negedge tx_clk);
            end
            cfg_put_word({OP_WRITE, target, address, 8'd1, seq});
            cfg_put_word(data);
            cfg_get_word(header);
            if (header != {OP_WRITE, 4'd0, address, 8'd1, seq}) begin
                $display("ERROR %0t: response header %h to a timed write", $time, header);
                note_error;
            end
            last_seq = seq;
            seq = seq + 8'd1;
        end
    endtask

    // first cycle from first_cycle to last_cycle at which stat_irq has the given level, -1 if none
    function integer irq_first;
        input integer first_cycle;
        input integer last_cycle;
        input level;
        integer n;
        begin
            irq_first = -1;
            for (n = last_cycle; n >= first_cycle; n = n - 1) begin
                if (irq_at[n % 512] == level) begin
                    irq_first = n;
                end
            end
        end
    endfunction

    // cycle at which the first payload word of codeword c reached lane k's receive pins
    task wait_arrival;
        input integer k;
        input integer c;
        output integer edge_seen;
        integer slot;
        integer waited;
        begin
            slot = k * CR + c % CR;
            waited = 0;
            while (waited < 1000 && !(ex_cwn[slot] == c && ex_t1_edge[slot] >= 0)) begin
                cycles(1);
                waited = waited + 1;
            end
            edge_seen = ex_t1_edge[slot];
            if (edge_seen < 0) begin
                $display("ERROR %0t lane %0d: codeword %0d never reached the receive pins", $time, k, c);
                note_error;
            end
        end
    endtask

    task wait_adjusted;
        input [7:0] lanes;
        input integer c;
        integer waited;
        integer done;
        integer j;
        begin
            waited = 0;
            done = 0;
            while (waited < 1200 && !done) begin
                cycles(1);
                waited = waited + 1;
                done = 1;
                for (j = 0; j < NL; j = j + 1) begin
                    if (lanes[j] && adj_of(j, c) == -99) begin
                        done = 0;
                    end
                end
            end
            if (!done) begin
                $display("ERROR %0t: lanes %b did not all reach codeword %0d", $time, lanes, c);
                note_error;
            end
        end
    endtask

    // a broadcast restart reaches every slice in the same cycle, so every lane_up bit falls together
    task meet_broadcast;
        integer j;
        integer start;
        integer fall;
        integer counted [0:NL-1];
        integer seen [0:NL-1];
        reg restarted;
        begin
            for (j = 0; j < NL; j = j + 1) begin
                reg_read(j, CNT_RESTARTS, value);
                counted[j] = value;
                seen[j] = cm_restarts[j];
            end
            rok = 8'hFF;
            start = tx_edges;
            reg_write(T_ALL, CTRL, 32'h427);
            cycles(4);
            fall = -1;
            for (n = tx_edges; n >= start; n = n - 1) begin
                if (lane_up_at[n % 512] != 8'hFF) begin
                    fall = n;
                end
            end
            if (fall < 0 || lane_up_at[fall % 512] != 8'h00) begin
                $display("ERROR %0t: stat_lane_up %b in the first cycle after a broadcast restart",
                         $time, (fall < 0) ? 8'hFF : lane_up_at[fall % 512]);
                note_error;
            end
            restarted = 1'b0;
            n = 0;
            while (n < 400 && !restarted) begin
                cycles(1);
                n = n + 1;
                restarted = 1'b1;
                for (j = 0; j < NL; j = j + 1) begin
                    if (cm_restarts[j] == seen[j]) begin
                        restarted = 1'b0;
                    end
                end
            end
            wait_running(8'hFF, 2000);
            rok = 8'h00;
            for (j = 0; j < NL; j = j + 1) begin
                reg_expect(j, CNT_RESTARTS, counted[j] + 1, 32'hFFFF);
            end
        end
    endtask

    // targets of lanes 4 and 5 for errors upper and lower at the request, from their mean
    // occupancy and the ripple at the request's phase
    task split_targets;
        input integer upper;
        input integer lower;
        input integer ripple;
        real mean;
        begin
            mean_occupancy(4, mean);
            reg_write(4, EB_TARGET, $rtoi(mean + ripple - upper + 100.5) - 100);
            mean_occupancy(5, mean);
            reg_write(5, EB_TARGET, $rtoi(mean + ripple - lower + 100.5) - 100);
        end
    endtask

    // Lanes 4 and 5 request in the same cycle, out of pair, with band 0. With errors 10 words
    // apart, beyond the join limit of 3, both ordered sets are decided solo and the pair stays
    // apart without an unpaired event. Lane 4's first decision there also shows the occupancy's
    // ripple at the request's phase, which is the same on both lanes and at every ordered set,
    // because their clocks run at one rate and phase. With errors 2 words apart the two requests
    // then join the pair and are still decided solo, so a delete and an insert, and the next
    // ordered set is decided for the pair. Poison from both gives nothing, OS with poison the
    // same adjustment.
    task meet_same_cycle;
        integer ripple;
        begin
            pair_base[2] = FAR;
            pair_from[2] = FAR;
            reg_write(T_TOP, COMP_CTRL, 32'h108);
            reg_write(T_TOP, UNPAIRED_BASE + 2, 32'h0);
            split_targets(1, -9, 0);
            c = future_cw(2, 3);
            force_os(2, c, 60, 12);
            force_os(2, c + 3, 60, 12);
            wait_adjusted(8'h30, c + 3);
            ripple = -adj_of(4, c) - 1;
            $display("pair 2: errors 10 words apart adjusted by %0d and %0d, then %0d and %0d, ripple %0d words at the request",
                     adj_of(4, c), adj_of(5, c), adj_of(4, c + 3), adj_of(5, c + 3), ripple);
            if (adj_of(5, c) != 4 || adj_of(5, c + 3) != 4 || adj_of(4, c + 3) == 4) begin
                $display("ERROR pair 2: requests in one cycle with errors 10 words apart adjusted by %0d and %0d, then %0d and %0d, expected solo decisions",
                         adj_of(4, c), adj_of(5, c), adj_of(4, c + 3), adj_of(5, c + 3));
                note_error;
            end
            reg_expect(T_TOP, UNPAIRED_BASE + 2, 32'h0, 32'hFFFF);

            split_targets(1, -1, ripple);
            c = future_cw(2, 3);
            force_os(2, c, 60, 12);
            force_os(2, c + 3, 60, 12);
            wait_adjusted(8'h30, c + 3);
            if (adj_of(4, c) >= 0 || adj_of(5, c) <= 0) begin
                $display("ERROR pair 2: joining requests in one cycle adjusted by %0d and %0d, expected solo deletes and inserts",
                         adj_of(4, c), adj_of(5, c));
                note_error;
            end
            if (adj_of(4, c + 3) != adj_of(5, c + 3)) begin
                $display("ERROR pair 2: requests in one cycle adjusted by %0d and %0d once paired",
                         adj_of(4, c + 3), adj_of(5, c + 3));
                note_error;
            end

            reg_write(4, EB_TARGET, 20);
            reg_write(5, EB_TARGET, 20);
            reg_write(T_TOP, COMP_CTRL, 32'h118);
            track_on[4] = 1'b1;
            track_on[5] = 1'b1;
            c = future_cw(2, 3);
            force_os(2, c, 60, 12);
            force_err(4, c, E_DOUBLE);
            force_err(5, c, E_DOUBLE);
            force_os(2, c + 3, 60, 12);
            force_err(5, c + 3, E_DOUBLE);
            wait_adjusted(8'h30, c + 3);
            expect_fixed_zero(4, c);
            expect_fixed_zero(5, c);
            expect_pair_adj(2, c + 3, A_FIXED, -1);
            reg_write(4, EB_TARGET, 32);
            reg_write(5, EB_TARGET, 32);
        end
    endtask

    // COMP_CTRL goes from window 8 with compensation on to window 1 with compensation off,
    // written at stepped phases around the window that an ordered set opens on pairs 0 and 1.
    // Their first lanes request in the same cycle and the second lanes 2 and 6 cycles later, so
    // a window that keeps its length gives both pairs the same outcome at every phase, either
    // paired with the first lane's decision or an unpaired event with no adjustment.
    task meet_window;
        integer trial;
        integer arrival;
        integer unpaired [0:1];
        integer events;
        integer kept;
        integer q;
        integer sign;
        integer round;
        reg joined;
        begin
            pair_base[0] = FAR;
            pair_from[0] = FAR;
            pair_base[1] = FAR;
            pair_from[1] = FAR;
            cfg_ready_pct = 100;
            events = 0;
            kept = 0;

            // The band 0 of the case before ends pair 1, whose lanes read 4 to 5 words apart, and
            // the pair joins again only once both lanes have settled. Ordered sets are forced where
            // the trials place theirs until each pair adjusts one alike by fewer than 4 symbols,
            // which it does only once joined.
            joined = 1'b0;
            for (round = 0; round < 16 && !joined; round = round + 1) begin
                c = (future_cw(0, 3) > future_cw(1, 3)) ? future_cw(0, 3) : future_cw(1, 3);
                force_os(0, c, 60, 12);
                force_os(1, c, 60, 12);
                wait_adjusted(8'h0F, c);
                joined = 1'b1;
                for (q = 0; q < 2; q = q + 1) begin
                    if (adj_of(2 * q, c) != adj_of(2 * q + 1, c) || adj_of(2 * q, c) < -3 || adj_of(2 * q, c) > 3) begin
                        joined = 1'b0;
                    end
                end
            end
            if (!joined) begin
                $display("ERROR pairs 0 and 1 not joined after %0d forced ordered sets", round);
                note_error;
            end

            for (trial = 0; trial < 24; trial = trial + 1) begin
                sign = (trial % 2 == 0) ? -1 : 1;
                // a broadcast moves both targets of a pair in one cycle, so no decision sees one
                // alone and ends the pair
                reg_write(T_ALL, EB_TARGET, (sign < 0) ? 24 : 40);
                reg_write(T_TOP, COMP_CTRL, 32'h118);
                c = (future_cw(0, 3) > future_cw(1, 3)) ? future_cw(0, 3) : future_cw(1, 3);
                force_os(0, c, 60, 12);
                force_os(1, c, 60, 12);
                force_os(0, c + 3, 60, 12);
                force_os(1, c + 3, 60, 12);
                wait_arrival(0, c + 3, arrival);
                cfg_gap_pct = 0;
                timed_write(T_TOP, COMP_CTRL, 32'h011, arrival + 26 + trial);
                cfg_gap_pct = 25;
                wait_adjusted(8'h0F, c + 3);
                for (q = 0; q < 2; q = q + 1) begin
                    reg_read(T_TOP, UNPAIRED_BASE + q, value);
                    unpaired[q] = value;
                    reg_write(T_TOP, UNPAIRED_BASE + q, 32'h0);
                    if (adj_of(2 * q, c + 3) != adj_of(2 * q + 1, c + 3)
                        || (unpaired[q] != 0) != (adj_of(2 * q, c + 3) == 0)
                        || (unpaired[q] == 0 && adj_of(2 * q, c + 3) * sign < 2)) begin
                        $display("ERROR pair %0d: COMP_CTRL written at phase %0d gave adjustments %0d and %0d with %0d unpaired events",
                                 q, 26 + trial, adj_of(2 * q, c + 3), adj_of(2 * q + 1, c + 3), unpaired[q]);
                        note_error;
                    end
                end
                if (unpaired[0] != unpaired[1]) begin
                    $display("ERROR COMP_CTRL written at phase %0d: %0d unpaired events on pair 0, %0d on pair 1",
                             26 + trial, unpaired[0], unpaired[1]);
                    note_error;
                end
                if (unpaired[0] != 0 && kept != 0) begin
                    $display("ERROR COMP_CTRL written at phase %0d gave an unpaired event after an earlier phase kept the window",
                             26 + trial);
                    note_error;
                end
                if (unpaired[0] != 0) begin
                    events = events + 1;
                end else begin
                    kept = kept + 1;
                end
            end
            $display("COMP_CTRL phases: %0d with the window kept, %0d with an unpaired event", kept, events);
            if (events == 0 || kept == 0) begin
                $display("ERROR COMP_CTRL phases never crossed the opening of a window");
                note_error;
            end
            reg_write(T_TOP, COMP_CTRL, 32'h118);
            reg_write(T_ALL, EB_TARGET, 32);
            cfg_ready_pct = 50;
        end
    endtask

    // cycle whose end sets EVENT_4 bit 1 for an uncorrectable codeword on lane 4, from the rise
    // of stat_irq two cycles later
    task event_set_cycle;
        input integer c;
        input integer first_cycle;
        output integer set_cycle;
        integer waited;
        begin
            waited = 0;
            set_cycle = -1;
            while (waited < 400 && set_cycle < 0) begin
                cycles(1);
                waited = waited + 1;
                n = irq_first(first_cycle, tx_edges - 1, 1'b1);
                if (n >= 0) begin
                    set_cycle = n - 2;
                end
            end
            if (set_cycle < 0) begin
                $display("ERROR %0t: stat_irq never rose for the uncorrectable codeword %0d on lane 4", $time, c);
                note_error;
            end
        end
    endtask

    // EVENT_4 written with 1 to clear bit 1 in the cycle before, the cycle of, and the cycle after the
    // hardware set, and IRQ_MASK written in the cycle of the set. The latencies from the receive pins to
    // the set and from a packet to its access cycle are measured first, each twice, from stat_irq.
    task meet_event_clear;
        integer trial;
        integer arrival;
        integer start;
        integer set_cycle;
        integer latency [0:1];
        integer offset [0:1];
        integer mask_offset;
        integer rise;
        integer fall;
        begin
            cfg_ready_pct = 100;
            track_on[4] = 1'b1;
            reg_write(T_TOP, EVENT_BASE + 4, 32'h7);
            reg_write(T_TOP, IRQ_MASK, 32'h010);
            for (trial = 0; trial < 2; trial = trial + 1) begin
                c = future_cw(2, 3);
                force_err(4, c, E_DOUBLE);
                wait_arrival(4, c, arrival);
                event_set_cycle(c, arrival, set_cycle);
                latency[trial] = set_cycle - arrival;
                cycles(6);
                cfg_gap_pct = 0;
                start = tx_edges + 4;
                timed_write(T_TOP, EVENT_BASE + 4, 32'h2, start);
                cycles(4);
                fall = irq_first(start, tx_edges, 1'b0);
                offset[trial] = fall - 2 - start;
            end
            reg_write(T_TOP, IRQ_MASK, 32'h0);
            c = future_cw(2, 3);
            force_err(4, c, E_DOUBLE);
            wait_arrival(4, c, arrival);
            cycles(latency[0] + 6);
            start = tx_edges + 4;
            timed_write(T_TOP, IRQ_MASK, 32'h010, start);
            cycles(4);
            mask_offset = irq_first(start, tx_edges, 1'b1) - 2 - start;
            $display("EVENT_4 set %0d and %0d cycles after the arrival, writes take effect %0d, %0d and %0d cycles after the header",
                     latency[0], latency[1], offset[0], offset[1], mask_offset);
            if (latency[0] != latency[1] || offset[0] != offset[1] || offset[0] < 2 || mask_offset < 2) begin
                $display("ERROR latencies from the receive pins to EVENT_4 or from a packet to its access cycle are not fixed");
                note_error;
            end
            reg_write(T_TOP, EVENT_BASE + 4, 32'h7);

            // clear one cycle early, in the cycle of the set, one cycle late
            for (trial = 0; trial < 3; trial = trial + 1) begin
                c = future_cw(2, 3);
                force_err(4, c, E_DOUBLE);
                wait_arrival(4, c, arrival);
                timed_write(T_TOP, EVENT_BASE + 4, 32'h2, arrival + latency[0] + trial - 1 - offset[0]);
                cycles(4);
                rise = irq_first(arrival, tx_edges, 1'b1);
                fall = (rise < 0) ? -1 : irq_first(rise, tx_edges, 1'b0);
                reg_read(T_TOP, EVENT_BASE + 4, value);
                if (rise != arrival + latency[0] + 2 || (trial < 2) != (fall < 0) || (trial == 2 && fall != rise + 1)
                    || value[1] != (trial < 2)) begin
                    $display("ERROR EVENT_4 cleared %0d cycles from its set: stat_irq rose at %0d and fell at %0d against the set at %0d, EVENT_4 reads %h",
                             trial - 1, rise, fall, arrival + latency[0], value);
                    note_error;
                end
                reg_write(T_TOP, EVENT_BASE + 4, 32'h7);
            end

            // IRQ_MASK and the set in one cycle: stat_irq follows both one cycle later
            reg_write(T_TOP, IRQ_MASK, 32'h0);
            c = future_cw(2, 3);
            force_err(4, c, E_DOUBLE);
            wait_arrival(4, c, arrival);
            timed_write(T_TOP, IRQ_MASK, 32'h010, arrival + latency[0] - mask_offset);
            cycles(4);
            rise = irq_first(arrival, tx_edges, 1'b1);
            if (rise != arrival + latency[0] + 2) begin
                $display("ERROR stat_irq rose at %0d for an IRQ_MASK write and an event both in cycle %0d", rise, arrival + latency[0]);
                note_error;
            end
            reg_write(T_TOP, IRQ_MASK, 32'h0);
            reg_write(T_TOP, EVENT_BASE + 4, 32'h7);
            cfg_gap_pct = 25;
            cfg_ready_pct = 50;
        end
    endtask

    // One ordered set on pair 1 with window 4 gives an unpaired event, because lane 3 requests 6
    // cycles after lane 2. An ordered set with window 8 first puts the pair back together.
    task unpaired_round;
        output integer arrival;
        begin
            reg_write(T_TOP, COMP_CTRL, 32'h118);
            c = future_cw(1, 3);
            force_os(1, c, 60, 12);
            force_os(1, c + 3, 60, 12);
            wait_arrival(2, c + 3, arrival);
            reg_write(T_TOP, COMP_CTRL, 32'h114);
        end
    endtask

    // UNPAIRED_1 cleared in the cycle before, the cycle of, and the cycle after its increment, which
    // stat_irq shows through EVENT_SUMMARY bit 9
    task meet_unpaired_clear;
        integer trial;
        integer arrival;
        integer start;
        integer latency [0:1];
        integer offset;
        integer rise;
        integer fall;
        begin
            cfg_ready_pct = 100;
            pair_base[1] = FAR;
            pair_from[1] = FAR;
            reg_write(T_TOP, UNPAIRED_BASE + 1, 32'h0);
            reg_write(T_TOP, IRQ_MASK, 32'h200);
            for (trial = 0; trial < 2; trial = trial + 1) begin
                unpaired_round(arrival);
                event_set_cycle(c + 3, arrival, rise);
                latency[trial] = rise - arrival;
                cycles(6);
                cfg_gap_pct = 0;
                start = tx_edges + 4;
                timed_write(T_TOP, UNPAIRED_BASE + 1, 32'h0, start);
                cfg_gap_pct = 25;
                cycles(4);
                offset = irq_first(start, tx_edges, 1'b0) - 2 - start;
            end
            $display("UNPAIRED_1 counts %0d and %0d cycles after the arrival, its clear takes effect %0d cycles after the header",
                     latency[0], latency[1], offset);
            if (latency[0] != latency[1] || offset < 2) begin
                $display("ERROR latency from the receive pins to UNPAIRED_1 is not fixed");
                note_error;
            end

            for (trial = 0; trial < 3; trial = trial + 1) begin
                unpaired_round(arrival);
                cfg_gap_pct = 0;
                timed_write(T_TOP, UNPAIRED_BASE + 1, 32'h0, arrival + latency[0] + trial - 1 - offset);
                cfg_gap_pct = 25;
                cycles(4);
                wait_adjusted(8'h0C, c + 3);
                rise = irq_first(arrival, tx_edges, 1'b1);
                fall = (rise < 0) ? -1 : irq_first(rise, tx_edges, 1'b0);
                reg_read(T_TOP, UNPAIRED_BASE + 1, value);
                if ((trial == 0) != (value == 1) || (trial == 1) != (rise < 0)
                    || (rise >= 0 && rise != arrival + latency[0] + 2) || (trial == 2 && fall != rise + 1)) begin
                    $display("ERROR UNPAIRED_1 cleared %0d cycles from its increment: stat_irq rose at %0d and fell at %0d against the increment at %0d, UNPAIRED_1 reads %0d",
                             trial - 1, rise, fall, arrival + latency[0], value);
                    note_error;
                end
                reg_write(T_TOP, UNPAIRED_BASE + 1, 32'h0);
            end
            reg_write(T_TOP, IRQ_MASK, 32'h0);
            reg_write(T_TOP, COMP_CTRL, 32'h118);
            cfg_ready_pct = 50;
        end
    endtask

    task run_registers;
        integer j;
        integer i;
        integer held;
        integer chunk;
        integer e;
        reg [31:0] data;
        begin
            cfg_ready_pct = 50;
            cfg_gap_pct = 30;

            // lanes 0, 2 and 4 on one clock phase and bit offset, lanes 1 and 3 two and six words
            // behind them, and lane 5 with lane 4, so that requests meet in known cycles
            for (j = 0; j < 6; j = j + 1) begin
                rx_ppm[j] = 0.0;
                rx_phase[j] = 0.37 * period_ns;
                line_bits[j] = 11;
                line_buf[j] = {rnd(R_LINE), rnd(R_LINE)} & ((128'd1 << 11) - 1);
                pre_words[j] = 0;
            end
            pre_words[1] = 2;
            pre_words[3] = 6;
            setup_done = 1'b1;
            apply_reset(15.3);

            // reset values
            burst_fill(32'h0, 32'hFFFFFFFF);
            burst_value[0] = 32'h52544D52;
            burst_value[1] = 32'h118;
            burst_mask[4] = 32'h0;
            burst_expect(OP_READ, T_TOP, 8'h00, 16);
            burst_fill(32'h0, 32'hFFFFFFFF);
            burst_expect(OP_READ, T_TOP, 8'h10, 16);
            burst_fill(32'h0, 32'hFFFFFFFF);
            burst_value[8] = 32'h52544D52;
            burst_value[9] = 32'h118;
            burst_mask[12] = 32'h0;
            burst_expect(OP_READ, T_TOP, 8'hF8, 16);
            for (j = 0; j < NL; j = j + 1) begin
                burst_fill(32'h0, 32'hFFFFFFFF);
                burst_value[0] = 32'h534C0004;
                burst_value[1] = 32'h425;
                burst_value[2] = 32'h20;
                burst_mask[3] = 32'hFFFF80F1;
                burst_mask[7] = 32'h0;
                burst_mask[8] = 32'h0;
                burst_mask[10] = 32'h0;
                burst_expect(OP_READ, j, 8'h00, 16);
                burst_fill(32'h0, 32'hFFFFFFFF);
                burst_expect(OP_READ, j, 8'h10, 16);
            end
            burst_fill(32'h0, 32'hFFFFFFFF);
            burst_expect(OP_READ, 4'd3, 8'h3C, 8);
            burst_fill(32'h0, 32'hFFFFFFFF);
            burst_value[8] = 32'h534C0004;
            burst_value[9] = 32'h425;
            burst_value[10] = 32'h20;
            burst_mask[11] = 32'h0;
            burst_mask[14] = 32'h0;
            burst_mask[15] = 32'h0;
            burst_expect(OP_READ, 4'd4, 8'hF8, 12);
            wait_running(8'hFF, 1500);
            check_lanes_up;

            // corrected codewords for the log, in the background of what follows
            track_on[6] = 1'b1;
            track_on[7] = 1'b1;
            for (i = 0; i < 5; i = i + 1) begin
                force_err(6, gen_cw[6] + 3 + 2 * i, E_SINGLE);
            end
            c = gen_cw[7] + 3;
            for (i = 0; i < 36; i = i + 1) begin
                force_err(7, c + i, E_SINGLE);
            end

            // top registers
            reg_write(T_TOP, COMP_CTRL, 32'hFFFFFFFF);
            reg_expect(T_TOP, COMP_CTRL, 32'h13F, 32'hFFFFFFFF);
            reg_write(T_TOP, COMP_CTRL, 32'h158);
            reg_expect(T_TOP, COMP_CTRL, 32'h138, 32'hFFFFFFFF);
            reg_write(T_TOP, COMP_CTRL, 32'h148);
            reg_expect(T_TOP, COMP_CTRL, 32'h138, 32'hFFFFFFFF);
            reg_write(T_TOP, COMP_CTRL, 32'h038);
            reg_expect(T_TOP, COMP_CTRL, 32'h038, 32'hFFFFFFFF);
            reg_write(T_TOP, COMP_CTRL, 32'h110);
            reg_expect(T_TOP, COMP_CTRL, 32'h110, 32'hFFFFFFFF);
            reg_write(T_TOP, COMP_CTRL, 32'h118);
            reg_write(T_TOP, IRQ_MASK, 32'hFFFFFFFF);
            reg_expect(T_TOP, IRQ_MASK, 32'hFFF, 32'hFFFFFFFF);
            reg_write(T_TOP, IRQ_MASK, 32'h0);
            reg_write(T_TOP, ID, 32'h0);
            reg_write(T_TOP, LANE_UP, 32'h0);
            reg_write(T_TOP, EVENT_SUMMARY, 32'hFFF);
            reg_write(T_TOP, 8'h05, 32'hFFFFFFFF);
            reg_write(T_TOP, 8'h20, 32'hFFFFFFFF);
            reg_write(T_TOP, UNPAIRED_BASE + 2, 32'hFFFFFFFF);
            burst_fill(32'h0, 32'hFFFFFFFF);
            burst_value[0] = 32'h52544D52;
            burst_value[1] = 32'h118;
            burst_value[4] = 32'hFF;
            burst_expect(OP_READ, T_TOP, 8'h00, 6);
            reg_expect(T_TOP, 8'h20, 32'h0, 32'hFFFFFFFF);
            reg_expect(T_TOP, UNPAIRED_BASE + 2, 32'h0, 32'hFFFFFFFF);

            // slice registers
            reg_write(5, CTRL, 32'hFFFFFFFD);
            reg_expect(5, CTRL, 32'h735, 32'hFFFFFFFF);
            reg_write(5, CTRL, 32'h405);
            reg_expect(5, CTRL, 32'h405, 32'hFFFFFFFF);
            reg_write(5, CTRL, 32'h425);

            // These targets move lane 5's error up to 16 words from lane 4's, beyond the join
            // limit, and pair 2 then ends at its next ordered set and decides solo until its lanes
            // join again. It is compared again from the first ordered set that both lanes adjust
            // alike by fewer than 4 symbols once the target is back at 32.
            pair_base[2] = FAR;
            pair_from[2] = FAR;
            reg_write(5, EB_TARGET, 5);
            reg_expect(5, EB_TARGET, 25, 32'hFFFFFFFF);
            reg_write(5, EB_TARGET, 60);
            reg_expect(5, EB_TARGET, 41, 32'hFFFFFFFF);
            reg_write(5, EB_TARGET, 32'hFFFFFF7F);
            reg_expect(5, EB_TARGET, 41, 32'hFFFFFFFF);
            reg_write(5, EB_TARGET, 32'h50);
            reg_expect(5, EB_TARGET, 25, 32'hFFFFFFFF);
            reg_write(5, EB_TARGET, 24);
            reg_expect(5, EB_TARGET, 25, 32'hFFFFFFFF);
            reg_write(5, EB_TARGET, 42);
            reg_expect(5, EB_TARGET, 41, 32'hFFFFFFFF);
            reg_write(5, EB_TARGET, 25);
            reg_expect(5, EB_TARGET, 25, 32'hFFFFFFFF);
            reg_write(5, EB_TARGET, 41);
            reg_expect(5, EB_TARGET, 41, 32'hFFFFFFFF);
            reg_write(5, EB_TARGET, 40);
            reg_expect(5, EB_TARGET, 40, 32'hFFFFFFFF);
            reg_write(5, EB_TARGET, 32);
            pair_from[2] = future_cw(2, 0);
            reg_write(5, ID, 32'h0);
            reg_write(5, STATUS, 32'h0);
            reg_write(5, LOG_STATUS, 32'hFF);
            reg_write(5, 8'h0B, 32'hFFFFFFFF);
            reg_write(5, 8'h3F, 32'hFFFFFFFF);
            reg_write(5, 8'h40, 32'hFFFFFFFF);
            reg_write(5, 8'hFF, 32'hFFFFFFFF);
            reg_expect(5, ID, 32'h534C0004, 32'hFFFFFFFF);
            reg_expect(5, STATUS, 32'h6, 32'h8007);
            reg_expect(5, 8'h0B, 32'h0, 32'hFFFFFFFF);
            reg_expect(5, 8'h3F, 32'h0, 32'hFFFFFFFF);
            reg_expect(5, 8'h40, 32'h0, 32'hFFFFFFFF);
            reg_expect(5, 8'hFF, 32'h0, 32'hFFFFFFFF);

            // counter clear against its increment: either order leaves a small count
            reg_write(5, CNT_CODEWORDS, 32'h0);
            reg_read(5, CNT_CODEWORDS, data);
            if (data > 3) begin
                $display("ERROR CNT_CODEWORDS %0d just after its clear", data);
                note_error;
            end
            cycles(20 * 32);
            reg_read(5, CNT_CODEWORDS, data);
            if (data < 18 || data > 24) begin
                $display("ERROR CNT_CODEWORDS %0d about 21 codewords after its clear", data);
                note_error;
            end

            // events, interrupt and W1C
            track_on[5] = 1'b1;
            force_err(5, gen_cw[5] + 2, E_DOUBLE);
            cycles(5 * 32);
            reg_expect(5, EVENTS, 32'h2, 32'h2F);
            reg_expect(T_TOP, EVENT_BASE + 5, 32'h2, 32'h7);
            reg_expect(T_TOP, EVENT_SUMMARY, 32'h20, 32'hFFF);
            expect_irq(1'b0);
            reg_write(T_TOP, IRQ_MASK, 32'h20);
            expect_irq(1'b1);
            reg_write(T_TOP, IRQ_MASK, 32'hFDF);
            expect_irq(1'b0);
            reg_write(T_TOP, IRQ_MASK, 32'h20);
            expect_irq(1'b1);
            reg_write(5, EVENTS, 32'h3D);
            reg_expect(5, EVENTS, 32'h2, 32'h2F);
            reg_write(5, EVENTS, 32'h2);
            reg_expect(5, EVENTS, 32'h0, 32'h2F);
            reg_write(T_TOP, EVENT_BASE + 5, 32'h5);
            reg_expect(T_TOP, EVENT_BASE + 5, 32'h2, 32'h7);
            expect_irq(1'b1);
            reg_write(T_TOP, EVENT_BASE + 5, 32'h2);
            reg_expect(T_TOP, EVENT_BASE + 5, 32'h0, 32'hFFFFFFFF);
            expect_irq(1'b0);
            reg_write(T_TOP, IRQ_MASK, 32'h0);
            reg_expect(5, CNT_UNCORRECTABLE, 32'h1, 32'hFFFF);
            reg_write(5, CNT_UNCORRECTABLE, 32'h0);
            reg_expect(5, CNT_UNCORRECTABLE, 32'h0, 32'hFFFF);

            // restarts by register: a second one while the first fills, then the lane held disabled
            rok[3] = 1'b1;
            reg_write(3, CTRL, 32'h427);
            reg_expect(3, CTRL, 32'h425, 32'hFFFFFFFF);
            cycles(40);
            reg_write(3, CTRL, 32'h427);
            cycles(100);
            reg_write(3, CTRL, 32'h424);
            cycles(200);
            reg_expect(3, STATUS, 32'h8, 32'hC);
            reg_expect(3, CTRL, 32'h424, 32'hFFFFFFFF);
            if (stat_lane_up[3]) begin
                $display("ERROR lane 3: stat_lane_up with lane_enable at 0");
                note_error;
            end
            reg_write(3, CTRL, 32'h425);
            wait_running(8'h08, 1500);
            rok[3] = 1'b0;
            reg_read(3, CNT_RESTARTS, value);
            if (value < 1 || value > 3 || cm_restarts[3] < 1) begin
                $display("ERROR lane 3: CNT_RESTARTS %0d, %0d restarts seen at the port, after restart writes", value, cm_restarts[3]);
                note_error;
            end
            reg_expect(3, EVENTS, 32'h40, 32'h7D);

            // refused packets, each followed by the stream staying in step
            refused(4'h0, 4'd2, 8'd1, 0, 4'd1);
            refused(4'h3, 4'd2, 8'd1, 0, 4'd1);
            refused(4'h4, 4'hF, 8'd3, 0, 4'd1);
            refused(4'h7, 4'd9, 8'd0, 0, 4'd1);
            refused(4'h8, 4'd2, 8'd1, 0, 4'd1);
            refused(4'hF, 4'd2, 8'd1, 0, 4'd1);
            reg_expect(T_TOP, ID, 32'h52544D52, 32'hFFFFFFFF);
            for (j = 9; j < 15; j = j + 1) begin
                refused(OP_WRITE, j, 8'd3, 3, 4'd2);
                refused(OP_READ, j, 8'd1, 0, 4'd2);
            end
            refused(OP_WRITE_FIXED, 4'hA, 8'd2, 2, 4'd2);
            refused(OP_WRITE, 4'd9, 8'd0, 0, 4'd2);
            refused(OP_WRITE, 4'd1, 8'd0, 0, 4'd3);
            refused(OP_WRITE, 4'd1, 8'd17, 17, 4'd3);
            refused(OP_WRITE, T_ALL, 8'd0, 0, 4'd3);
            refused(OP_READ, 4'd1, 8'd0, 0, 4'd3);
            refused(OP_READ, 4'd1, 8'd200, 0, 4'd3);
            refused(OP_READ, T_ALL, 8'd1, 0, 4'd4);
            refused(OP_READ_FIXED, T_ALL, 8'd4, 0, 4'd4);
            refused(OP_READ, T_ALL, 8'd0, 0, 4'd3);
            refused(OP_WRITE, 4'd9, 8'd20, 20, 4'd2);
            for (j = 0; j < NL; j = j + 1) begin
                reg_expect(j, EB_TARGET, 32, 32'hFFFFFFFF);
            end

            // bursts, fixed address and broadcast
            wr_data[0] = 32'h425;
            wr_data[1] = 36;
            send_packet(OP_WRITE, 4'd6, CTRL, 8'd2, 2);
            expect_response(OP_WRITE, 4'd0, CTRL, 8'd2, last_seq, 0);
            burst_fill(32'h0, 32'hFFFFFFFF);
            burst_value[0] = 32'h425;
            burst_value[1] = 36;
            burst_expect(OP_READ, 4'd6, CTRL, 2);
            wr_data[0] = 20;
            wr_data[1] = 30;
            wr_data[2] = 33;
            send_packet(OP_WRITE_FIXED, 4'd6, EB_TARGET, 8'd3, 3);
            expect_response(OP_WRITE_FIXED, 4'd0, EB_TARGET, 8'd3, last_seq, 0);
            burst_fill(33, 32'hFFFFFFFF);
            burst_expect(OP_READ_FIXED, 4'd6, EB_TARGET, 3);
            reg_write(T_ALL, EB_TARGET, 34);
            for (j = 0; j < NL; j = j + 1) begin
                reg_expect(j, EB_TARGET, 34, 32'hFFFFFFFF);
            end
            wr_data[0] = 32'h425;
            wr_data[1] = 32;
            send_packet(OP_WRITE, T_ALL, CTRL, 8'd2, 2);
            expect_response(OP_WRITE, 4'd0, CTRL, 8'd2, last_seq, 0);

            // three packets in flight, answered in order
            cfg_ready_pct = 20;
            send_packet(OP_READ, T_TOP, ID, 8'd1, 0);
            wr_data[0] = 35;
            send_packet(OP_WRITE, 4'd1, EB_TARGET, 8'd1, 1);
            send_packet(OP_READ, 4'd1, EB_TARGET, 8'd1, 0);
            expect_response(OP_READ, 4'd0, ID, 8'd1, last_seq - 8'd2, 1);
            if (rd_data[0] != 32'h52544D52) begin
                $display("ERROR top ID %h in pipelined packets", rd_data[0]);
                note_error;
            end
            expect_response(OP_WRITE, 4'd0, EB_TARGET, 8'd1, last_seq - 8'd1, 0);
            expect_response(OP_READ, 4'd0, EB_TARGET, 8'd1, last_seq, 1);
            if (rd_data[0] != 35) begin
                $display("ERROR EB_TARGET %0d read after a pipelined write of 35", rd_data[0]);
                note_error;
            end
            reg_write(4'd1, EB_TARGET, 32);
            cfg_ready_pct = 50;

            // log readout, and a log that overflowed
            while (gen_cw[7] < c + 40) begin
                cycles(32);
            end
            cycles(4 * 32);
            drain_log(6, 1);
            reg_read(7, LOG_STATUS, data);
            held = data[5:0];
            if (held < 8 || held > 32 || held >= log_put[7] - log_get[7]) begin
                $display("ERROR lane 7: LOG_STATUS %0d after %0d corrected codewords", held, log_put[7] - log_get[7]);
                note_error;
            end
            reg_expect(7, EVENTS, 32'h30, 32'h3F);
            while (held > 0) begin
                chunk = (held > 16) ? 16 : held;
                send_packet(OP_READ_FIXED, 4'd7, LOG_DATA, chunk, 0);
                expect_response(OP_READ_FIXED, 4'd0, LOG_DATA, chunk, last_seq, chunk);
                for (i = 0; i < chunk; i = i + 1) begin
                    e = 7 * LQ + log_get[7] % LQ;
                    if (log_offset[7] < 0) begin
                        log_offset[7] = (log_cw[e] - rd_data[i][30:16]) & 32'h7FFF;
                    end
                    if (!rd_data[i][31] || ((log_cw[e] - rd_data[i][30:16]) & 32'h7FFF) != log_offset[7]
                        || rd_data[i][15:8] != log_symbol[e] || rd_data[i][7:0] != log_value[e]) begin
                        $display("ERROR lane 7: log entry %h, expected codeword %0d symbol %0d value %h",
                                 rd_data[i], log_cw[e], log_symbol[e], log_value[e]);
                        note_error;
                    end
                    log_get[7] = log_get[7] + 1;
                end
                held = held - chunk;
            end
            log_get[7] = log_put[7];
            reg_expect(7, LOG_STATUS, 32'h0, 32'hFFFFFFFF);
            reg_expect(7, LOG_DATA, 32'h0, 32'hFFFFFFFF);
            reg_write(7, EVENTS, 32'h20);
            reg_expect(7, EVENTS, 32'h10, 32'h3F);
            reg_expect(6, CNT_CORRECTED, sent_corrected[6], 32'hFFFF);
            reg_expect(7, CNT_CORRECTED, sent_corrected[7], 32'hFFFF);
            quiet_all;
            cycles(300);
            for (j = 0; j < 5; j = j + 1) begin
                if (j != 3) begin
                    check_counters(j, 0);
                end
            end
            check_unpaired(4'b0000);
            check_lanes_up;

            meet_broadcast;
            meet_same_cycle;
            meet_window;
            meet_event_clear;
            meet_unpaired_clear;
            check_unpaired(4'b0000);
            check_lanes_up;
            report_lanes;
        end
    endtask

    function integer offsets_count;
        input integer k;
        integer i;
        integer count;
        begin
            count = 0;
            for (i = 0; i < 145; i = i + 1) begin
                if (offsets_seen[k][i]) begin
                    count = count + 1;
                end
            end
            offsets_count = count;
        end
    endfunction

    function integer offsets_least;
        input integer dummy;
        integer j;
        integer least;
        begin
            least = 145;
            for (j = 0; j < NL; j = j + 1) begin
                if (offsets_count(j) < least) begin
                    least = offsets_count(j);
                end
            end
            offsets_least = least;
        end
    endfunction

    task run_offsets;
        integer j;
        integer waited;
        integer fours [0:NL-1];
        begin
            for (p = 0; p < NP; p = p + 1) begin
                sc_gap_min[p] = 2;
                sc_gap_max[p] = 3;
                sc_len_min[p] = 12;
                sc_len_max[p] = 16;
            end
            setup_done = 1'b1;
            bring_up;

            // steps of one symbol with no dead band: deletes with the far end slightly fast, then inserts
            // with it slow, because a given offset and clock phase can land on the same step both times
            reg_write(T_TOP, COMP_CTRL, 32'h108);
            for (j = 0; j < 2; j = j + 1) begin
                for (p = 0; p < NP; p = p + 1) begin
                    pair_rate(p, (j == 0) ? 2200.0 : -2200.0);
                end
                waited = 0;
                while (waited < 560 && offsets_least(0) < 145) begin
                    cycles(32);
                    waited = waited + 1;
                end
            end
            for (p = 0; p < NP; p = p + 1) begin
                pair_rate(p, 0.0);
            end
            reg_write(T_TOP, COMP_CTRL, 32'h118);

            // deletes of 4 at many byte offsets: the target drops well below the occupancy, and the far
            // ends run 5,000 ppm fast, so that the lanes keep deleting near the most a set allows
            for (j = 0; j < NL; j = j + 1) begin
                fours[j] = cm_del[j];
            end
            // The first three sets of every pair have their heads on byte 0 of a word, so that a
            // delete of 4 takes the whole rest of the head's word.
            reg_write(T_ALL, EB_TARGET, 25);
            c = future_all(3);
            for (p = 0; p < NP; p = p + 1) begin
                pair_rate(p, 5000.0);
                for (j = 0; j < 3; j = j + 1) begin
                    force_os(p, c + 2 * j, 50 + 5 * j, 12);
                end
            end
            cycles(40 * 32);
            for (p = 0; p < NP; p = p + 1) begin
                pair_rate(p, 0.0);
            end
            for (j = 0; j < NL; j = j + 1) begin
                fours[j] = cm_del[j] - fours[j];
            end
            reg_write(T_ALL, EB_TARGET, 32);
            cycles(8 * 32);
            for (j = 0; j < NL; j = j + 1) begin
                $display("lane %0d: %0d of 145 realignment offsets seen, %0d symbols deleted at target 25", j, offsets_count(j), fours[j]);
                if (offsets_count(j) < 145) begin
                    $display("ERROR lane %0d: realignment offset took only %0d of 145 values", j, offsets_count(j));
                    note_error;
                end
                reg_expect(j, EVENTS, 32'h0, 32'h7F);
            end
            quiet_all;
            cycles(300);
            for (j = 0; j < NL; j = j + 1) begin
                check_counters(j, 0);
            end
            check_unpaired(4'b0000);
            check_lanes_up;
            check_pairs_compared(20);
            report_lanes;
        end
    endtask

    // a restart or a disabled lane written through the configuration stream
    task leave_by_write;
        input integer k;
        input [31:0] control;
        integer seen;
        integer waited;
        begin
            rok[k] = 1'b1;
            seen = cm_restarts[k];
            reg_write(k, CTRL, control);
            waited = 0;
            while (waited < 400 && cm_restarts[k] == seen) begin
                cycles(1);
                waited = waited + 1;
            end
            if (!control[0]) begin
                reg_expect(k, STATUS, 32'h8, 32'hC);
                reg_expect(k, EVENTS, 32'h40, 32'h7F);
                reg_write(k, CTRL, 32'h425);
            end
            wait_running(8'd1 << k, 1500);
            rok[k] = 1'b0;
        end
    endtask

    task broadcast_restart;
        integer j;
        integer waited;
        integer seen [0:NL-1];
        reg done;
        begin
            for (j = 0; j < NL; j = j + 1) begin
                seen[j] = cm_restarts[j];
            end
            rok = 8'hFF;
            reg_write(T_ALL, CTRL, 32'h427);
            waited = 0;
            done = 1'b0;
            while (waited < 400 && !done) begin
                cycles(1);
                waited = waited + 1;
                done = 1'b1;
                for (j = 0; j < NL; j = j + 1) begin
                    if (cm_restarts[j] == seen[j]) begin
                        done = 1'b0;
                    end
                end
            end
            wait_running(8'hFF, 2000);
            rok = 8'h00;
        end
    endtask

    task run_run_lost;
        integer j;
        begin
            setup_done = 1'b1;
            bring_up;
            cycles(4 * 32);
            burst_fill(32'h0, 32'hFFFFFFFF);
            burst_value[0] = 32'h534C0004;
            burst_value[1] = 32'h425;
            burst_value[2] = 32'h20;
            burst_value[3] = 32'h6;
            burst_mask[3] = 32'hF;
            burst_mask[7] = 32'h0;
            burst_mask[8] = 32'h0;
            burst_mask[10] = 32'h0;
            burst_expect(OP_READ, 4'd2, 8'h00, 12);
            for (j = 0; j < NL; j = j + 1) begin
                reg_expect(j, EVENTS, 32'h0, 32'h7F);
            end
            reg_write(T_TOP, IRQ_MASK, 32'hFF);

            // A restart of lane 2 sets its run_lost alone and gives the top no event. Bits 5:0
            // written with 1 leave it, bit 6 clears it.
            leave_by_write(2, 32'h427);
            reg_expect(2, EVENTS, 32'h40, 32'h7F);
            reg_expect(3, EVENTS, 32'h0, 32'h7F);
            reg_expect(T_TOP, EVENT_BASE + 2, 32'h0, 32'hFFFFFFFF);
            reg_expect(T_TOP, EVENT_SUMMARY, 32'h0, 32'hFF);
            expect_irq(1'b0);
            reg_write(2, EVENTS, 32'h3F);
            reg_expect(2, EVENTS, 32'h40, 32'h7F);
            reg_write(2, EVENTS, 32'h40);
            reg_expect(2, EVENTS, 32'h0, 32'h7F);

            // lane 5 held disabled, lane 6 through a PHY reset
            leave_by_write(5, 32'h424);
            reg_expect(5, EVENTS, 32'h40, 32'h7F);
            reg_expect(4, EVENTS, 32'h0, 32'h7F);
            rok[6] = 1'b1;
            phy_rst_n[6] = 1'b0;
            cycles(60);
            reg_expect(6, STATUS, 32'h1, 32'h7);
            phy_rst_n[6] = 1'b1;
            wait_running(8'h40, 1500);
            rok[6] = 1'b0;
            reg_expect(6, EVENTS, 32'h40, 32'h7F);
            reg_expect(T_TOP, EVENT_BASE + 6, 32'h0, 32'hFFFFFFFF);

            // lane 1 loses framing: the top sees framing lost, the slice also run_lost
            rok[1] = 1'b1;
            c = gen_cw[1] + 2;
            for (j = 0; j < 4; j = j + 1) begin
                force_align(1, c + j);
            end
            cycles(8 * 32);
            wait_running(8'h02, 2000);
            rok[1] = 1'b0;
            reg_expect(1, EVENTS, 32'h41, 32'h7F);
            reg_expect(T_TOP, EVENT_BASE + 1, 32'h1, 32'hFFFFFFFF);
            expect_irq(1'b1);
            reg_write(1, EVENTS, 32'h40);
            reg_expect(1, EVENTS, 32'h01, 32'h7F);
            reg_write(1, EVENTS, 32'h01);
            reg_write(T_TOP, EVENT_BASE + 1, 32'h1);
            reg_expect(T_TOP, EVENT_SUMMARY, 32'h0, 32'hFF);
            expect_irq(1'b0);

            // broadcast restart, then a broadcast W1C
            broadcast_restart;
            for (j = 0; j < NL; j = j + 1) begin
                reg_expect(j, EVENTS, 32'h40, 32'h7F);
            end
            reg_expect(T_TOP, EVENT_SUMMARY, 32'h0, 32'hFF);
            reg_write(T_ALL, EVENTS, 32'h40);
            for (j = 0; j < NL; j = j + 1) begin
                reg_expect(j, EVENTS, 32'h0, 32'h7F);
            end

            // rst_n with every lane in RUN and run_lost set: a packet presented from the first
            // cycle after it reads 0, and no lane sets the bit on its way back to RUN
            broadcast_restart;
            for (j = 0; j < NL; j = j + 1) begin
                reg_expect(j, EVENTS, 32'h40, 32'h7F);
            end
            rok = 8'hFF;
            cfg_gap_pct = 0;
            @(negedge tx_clk);
            apply_reset(7.0 * period_ns + 0.2);
            reset_bookkeeping;
            send_packet(OP_READ, 4'd0, EVENTS, 8'd1, 0);
            expect_response(OP_READ, 4'd0, EVENTS, 8'd1, last_seq, 1);
            if (rd_data[0] != 32'h0) begin
                $display("ERROR lane 0: EVENTS %h in the first packet after rst_n", rd_data[0]);
                note_error;
            end
            cfg_gap_pct = 25;
            check_first_alignment;
            wait_running(8'hFF, 1500);
            rok = 8'h00;
            cycles(4 * 32);
            for (j = 0; j < NL; j = j + 1) begin
                reg_expect(j, EVENTS, 32'h0, 32'h7F);
                reg_expect(j, CNT_RESTARTS, 32'h0, 32'hFFFF);
            end
            check_lanes_up;
            report_lanes;
        end
    endtask

    // watchdog

    initial begin
        wait (setup_done);
        #(watchdog_ns);
        $display("ERROR watchdog: run still going after %0d ns", watchdog_ns);
        errors = errors + 1;
        finish_run;
    end

    initial begin
        errors = 0;
        finished = 1'b0;
        setup_done = 1'b0;
        watchdog_ns = 50000;
        test_name = "workload";
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.0;
        end
        if (test_name == "rx_reset") begin
            watchdog_ns = 250000;
        end else if (test_name == "skp_range") begin
            watchdog_ns = 200000;
        end
        init_state;
        init_tables;
        check_known;
        default_lines;
        $display("run %0s, seed %0d, tx_clk period %.3f ns", test_name, seed, period_ns);
        if (test_name == "workload") begin
            run_workload;
        end else if (test_name == "latency") begin
            run_latency;
        end else if (test_name == "skp_range") begin
            run_skp_range;
        end else if (test_name == "pair_skew") begin
            run_pair_skew;
        end else if (test_name == "poison") begin
            run_poison;
        end else if (test_name == "rx_reset") begin
            run_rx_reset;
        end else if (test_name == "reset") begin
            run_reset;
        end else if (test_name == "framing") begin
            run_framing;
        end else if (test_name == "registers") begin
            run_registers;
        end else if (test_name == "buffer_limits") begin
            run_buffer_limits;
        end else if (test_name == "offsets") begin
            run_offsets;
        end else if (test_name == "run_lost") begin
            run_run_lost;
        end else begin
            $display("ERROR unknown run %0s", test_name);
            errors = errors + 1;
        end
        finish_run;
    end

endmodule
