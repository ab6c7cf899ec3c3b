module eb_ctrl (
    input             rx_clk,
    input             rx_rst_n,
    input             rx_reset_n,
    input             eb_wr_valid,
    input      [39:0] eb_wr_data,
    input      [4:0]  eb_wr_os,
    input             eb_wr_poison,
    input             eb_wr_mark,
    input             eb_wr_mark_poison,
    input             eb_wr_first,
    input             rx_locked,

    input             tx_clk,
    input             tx_rst_n,
    input             test_mode,
    input      [4:0]  tx_word,
    input      [5:0]  eb_target,
    input             lane_enable,
    input             restart_pulse,

    input      [6:0]  read_pointer,
    input      [4:0]  even_address,
    input      [4:0]  odd_address,
    output     [45:0] even_data,
    output     [45:0] odd_data,
    input             realign_error,
    input             queue_error,

    input      [5:0]  lookahead_address,
    output            lookahead_mark,
    output            lookahead_kind,
    output reg [6:0]  write_pointer,

    output            running,
    output            scanning,
    output            restarting,
    output reg [6:0]  occupancy,
    output            rx_in_reset_tx,
    output            locked_tx,
    output reg        ev_framing_lost,
    output reg        ev_overflow,
    output reg        ev_underflow,
    output reg        ev_restart
);

    localparam [1:0] FLUSH = 2'd0;
    localparam [1:0] CLEAR = 2'd1;
    localparam [1:0] FILL  = 2'd2;
    localparam [1:0] RUN   = 2'd3;

    localparam [6:0] OVERFLOW_LEVEL  = 7'd60;
    localparam [6:0] UNDERFLOW_LEVEL = 7'd8;
    localparam [6:0] START_LOWEST    = 7'd12;
    localparam [6:0] START_HIGHEST   = 7'd26;

    function [6:0] gray_to_binary;
        input [6:0] gray;
        integer i;
        begin
            gray_to_binary[6] = gray[6];
            for (i = 5; i >= 0; i = i - 1) begin
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
            end
        end
    endfunction

    reg         restart_request;
    reg  [6:0]  released;
    reg  [6:0]  released_gray;

    // receive side

    wire        request_rx;
    wire [6:0]  released_gray_rx;
    reg  [6:0]  released_rx;
    reg         acknowledge_rx;
    reg         armed;
    reg         writing;
    reg  [6:0]  write_binary;
    reg  [6:0]  write_gray;
    reg  [63:0] mark_valid;
    reg  [63:0] mark_kind;
    reg         blocked;

    wire        full;
    wire        write_start;
    wire        write_enable;
    wire        write_stop;
    wire [6:0]  write_next;
    wire [45:0] write_entry;

    rtmr_sync #(.WIDTH(1)) u_request_sync (
        .clk      (rx_clk),
        .data_in  (restart_request),
        .data_out (request_rx)
    );

    rtmr_sync #(.WIDTH(7)) u_released_sync (
        .clk      (rx_clk),
        .data_in  (released_gray),
        .data_out (released_gray_rx)
    );

    // the acknowledge, pointer and marks ignore the receive reset, so a reset alone never moves the pointer
    always @(posedge rx_clk) begin
        acknowledge_rx <= request_rx;
        released_rx <= gray_to_binary(released_gray_rx);
    end

    // a word may only be written over once the transmit side has released it
    assign full = write_binary[6] != released_rx[6] && write_binary[5:0] == released_rx[5:0];

    assign write_start = eb_wr_first && rx_locked && armed;
    assign write_enable = eb_wr_valid && !request_rx && !full && (writing || write_start);
    assign write_stop = writing && (!rx_locked || (eb_wr_valid && full));
    assign write_next = write_binary + 7'd1;

    always @(posedge rx_clk) begin
        if (!rx_reset_n || request_rx) begin
            armed <= 1'b0;
        end else if (acknowledge_rx) begin
            armed <= 1'b1;
        end else if (write_stop) begin
            armed <= 1'b0;
        end
    end

    always @(posedge rx_clk) begin
        if (!rx_reset_n || request_rx || write_stop) begin
            writing <= 1'b0;
        end else if (write_enable) begin
            writing <= 1'b1;
        end
    end

    // the synchronizer lags make the writer meet a full buffer before the transmit side sees 60 words
    always @(posedge rx_clk) begin
        if (request_rx) begin
            blocked <= 1'b0;
        end else if (writing && eb_wr_valid && full) begin
            blocked <= 1'b1;
        end
    end

    always @(posedge rx_clk) begin
        if (request_rx) begin
            write_binary <= 7'd0;
            write_gray <= 7'd0;
        end else if (write_enable) begin
            write_binary <= write_next;
            write_gray <= write_next ^ {1'b0, write_next[6:1]};
        end
    end

    always @(posedge rx_clk) begin
        if (request_rx) begin
            mark_valid <= 64'd0;
        end else if (write_enable) begin
            mark_valid[write_binary[5:0]] <= eb_wr_mark;
        end
    end

    always @(posedge rx_clk) begin
        if (write_enable) begin
            mark_kind[write_binary[5:0]] <= eb_wr_mark_poison;
        end
    end

    // buffer banks
    assign write_entry = {eb_wr_poison, eb_wr_os, eb_wr_data};

    rtmr_sram_32x46 u_even_bank (
        .write_clk     (rx_clk),
        .write_enable  (write_enable && !write_binary[0]),
        .write_address (write_binary[5:1]),
        .write_data    (write_entry),
        .read_clk      (tx_clk),
        .read_enable   (scanning),
        .read_address  (even_address),
        .read_data     (even_data)
    );

    rtmr_sram_32x46 u_odd_bank (
        .write_clk     (rx_clk),
        .write_enable  (write_enable && write_binary[0]),
        .write_address (write_binary[5:1]),
        .write_data    (write_entry),
        .read_clk      (tx_clk),
        .read_enable   (scanning),
        .read_address  (odd_address),
        .read_data     (odd_data)
    );

    // marks are read only below the synchronized write pointer, where they no longer change
    assign lookahead_mark = mark_valid[lookahead_address];
    assign lookahead_kind = mark_kind[lookahead_address];

    // transmit side crossings

    wire        rx_reset_tx_n;
    wire        rx_released_tx;
    reg         rx_reset_stage1;
    reg         rx_reset_stage2;
    wire [6:0]  write_gray_tx;
    wire        acknowledge_tx;
    wire        locked_sync;
    wire        blocked_tx;
    reg         locked_delayed;
    reg         locked_previous;

    rtmr_reset_sync u_rx_reset_tx_sync (
        .clk         (tx_clk),
        .async_rst_n (rx_rst_n),
        .test_mode   (test_mode),
        .rst_n_out   (rx_reset_tx_n)
    );

    // The end of the reset is taken from the receive side's own synchronizer, so it waits for
    // an rx_clk edge. The first edge after the release clears the lock and the log request one
    // receive cycle earlier, so both have crossed before the transmit side sees the reset end.
    rtmr_sync #(.WIDTH(1)) u_rx_released_sync (
        .clk      (tx_clk),
        .data_in  (rx_reset_n),
        .data_out (rx_released_tx)
    );

    always @(posedge tx_clk) begin
        rx_reset_stage1 <= rx_reset_tx_n & rx_released_tx;
        rx_reset_stage2 <= rx_reset_stage1;
    end

    assign rx_in_reset_tx = !rx_reset_stage2;

    rtmr_sync #(.WIDTH(7)) u_write_sync (
        .clk      (tx_clk),
        .data_in  (write_gray),
        .data_out (write_gray_tx)
    );

    rtmr_sync #(.WIDTH(1)) u_acknowledge_sync (
        .clk      (tx_clk),
        .data_in  (acknowledge_rx),
        .data_out (acknowledge_tx)
    );

    rtmr_sync #(.WIDTH(1)) u_blocked_sync (
        .clk      (tx_clk),
        .data_in  (blocked),
        .data_out (blocked_tx)
    );

    rtmr_sync #(.WIDTH(1)) u_locked_sync (
        .clk      (tx_clk),
        .data_in  (rx_locked),
        .data_out (locked_sync)
    );

    always @(posedge tx_clk) begin
        locked_delayed <= locked_sync;
        write_pointer <= gray_to_binary(write_gray_tx);
    end

    assign locked_tx = locked_delayed && !rx_in_reset_tx;

    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            locked_previous <= 1'b0;
        end else begin
            locked_previous <= locked_tx;
        end
    end

    // restart state machine

    reg  [1:0]  state;
    reg  [1:0]  state_next;
    reg         again;

    wire        hold;
    wire        framing_lost;
    wire        overflow;
    wire        underflow;
    wire        cause;
    wire [6:0]  target_less;
    wire [6:0]  start_level;
    wire [6:0]  fill_level;
    wire [6:0]  released_next;

    assign running = state == RUN;
    assign scanning = state[1];
    assign restarting = !running;

    assign hold = !lane_enable || rx_in_reset_tx;
    assign framing_lost = locked_previous && !locked_delayed && !rx_in_reset_tx;
    assign overflow = scanning && (occupancy >= OVERFLOW_LEVEL || blocked_tx || queue_error);
    assign underflow = running && (occupancy <= UNDERFLOW_LEVEL || realign_error);
    assign cause = restart_pulse || hold || framing_lost || overflow || underflow;

    // start within half a codeword of the target, because the buffer gains 29 words a codeword while waiting
    assign target_less = {1'b0, eb_target} - 7'd14;
    assign start_level = target_less < START_LOWEST ? START_LOWEST
                       : target_less > START_HIGHEST ? START_HIGHEST
                       : target_less;

    always @(*) begin
        state_next = state;
        case (state)
            FLUSH: begin
                if (acknowledge_tx && !hold) begin
                    state_next = CLEAR;
                end
            end
            CLEAR: begin
                if (!acknowledge_tx) begin
                    state_next = again || cause ? FLUSH : FILL;
                end
            end
            FILL: begin
                if (cause) begin
                    state_next = FLUSH;
                end else if (tx_word == 5'd31 && occupancy >= start_level) begin
                    state_next = RUN;
                end
            end
            default: begin
                if (cause) begin
                    state_next = FLUSH;
                end
            end
        endcase
    end

    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            state <= FLUSH;
            restart_request <= 1'b1;
            again <= 1'b0;
        end else begin
            state <= state_next;
            restart_request <= state_next == FLUSH;
            again <= state == CLEAR && acknowledge_tx && (again || cause);
        end
    end

    // released pointer, one word a cycle at most
    assign released_next = released + 7'd1;

    always @(posedge tx_clk) begin
        if (!tx_rst_n || !scanning) begin
            released <= 7'd0;
            released_gray <= 7'd0;
        end else if (released != read_pointer) begin
            released <= released_next;
            released_gray <= released_next ^ {1'b0, released_next[6:1]};
        end
    end

    // occupancy and events
    assign fill_level = write_pointer - read_pointer;

    // cleared from the next state, so it reads 0 from the first cycle of FLUSH
    always @(posedge tx_clk) begin
        if (!tx_rst_n || !state_next[1]) begin
            occupancy <= 7'd0;
        end else begin
            occupancy <= fill_level;
        end
    end

    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            ev_framing_lost <= 1'b0;
            ev_overflow <= 1'b0;
            ev_underflow <= 1'b0;
            ev_restart <= 1'b0;
        end else begin
            ev_framing_lost <= framing_lost;
            ev_overflow <= overflow;
            ev_underflow <= underflow;
            ev_restart <= scanning && cause;
        end
    end

endmodule
