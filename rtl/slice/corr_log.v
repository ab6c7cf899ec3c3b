module corr_log #(
    parameter LOG_DEPTH = 16
) (
    input             rx_clk,
    input             rx_reset_n,
    input             cw_done,
    input      [1:0]  cw_status,
    input      [14:0] cw_number,
    input      [7:0]  cw_symbol,
    input      [7:0]  cw_value,

    input             tx_clk,
    input             tx_rst_n,
    input             rx_in_reset_tx,
    input             scan_en,
    input             log_pop,
    output     [5:0]  log_count,
    output     [31:0] log_head,
    output            ev_corrected,
    output            ev_uncorrectable,
    output            ev_codeword,
    output            ev_log_overflow
);

    function integer bits_for;
        input integer value;
        integer remaining;
        begin
            bits_for = 0;
            for (remaining = value; remaining > 0; remaining = remaining >> 1) begin
                bits_for = bits_for + 1;
            end
        end
    endfunction

    localparam INDEX_BITS = bits_for(LOG_DEPTH - 1);
    localparam COUNT_BITS = bits_for(LOG_DEPTH);
    localparam [31:0] DEPTH = LOG_DEPTH;
    localparam [31:0] LAST = LOG_DEPTH - 1;
    localparam [INDEX_BITS-1:0] LAST_INDEX = LAST[INDEX_BITS-1:0];
    localparam [COUNT_BITS-1:0] FULL_COUNT = DEPTH[COUNT_BITS-1:0];

    localparam [1:0] STATUS_CORRECTED = 2'd1;
    localparam [1:0] STATUS_UNCORRECTABLE = 2'd2;

    reg         rx_request;
    reg  [32:0] rx_record;
    wire        rx_acknowledge;
    wire        rx_load;
    wire        rx_record_clk;

    reg         tx_acknowledge;
    reg         record_valid;
    reg  [32:0] tx_record;
    wire        tx_request;
    wire        capture;
    wire        tx_record_clk;

    // receive half
    rtmr_sync #(.WIDTH(1)) u_acknowledge_sync (
        .clk      (rx_clk),
        .data_in  (tx_acknowledge),
        .data_out (rx_acknowledge)
    );

    // a record that finds the previous one still in flight is dropped, which needs
    // codewords closer than the handshake round trip of about 12 cycles
    assign rx_load = cw_done & ~rx_request & ~rx_acknowledge;

    always @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            rx_request <= 1'b0;
        end else if (rx_load) begin
            rx_request <= 1'b1;
        end else if (rx_acknowledge) begin
            rx_request <= 1'b0;
        end
    end

    rtmr_clock_gate u_rx_record_gate (
        .clk         (rx_clk),
        .enable      (rx_load),
        .test_enable (scan_en),
        .gated_clk   (rx_record_clk)
    );

    always @(posedge rx_record_clk) begin
        rx_record <= {cw_status, cw_number, cw_symbol, cw_value};
    end

    // transmit half
    rtmr_sync #(.WIDTH(1)) u_request_sync (
        .clk      (tx_clk),
        .data_in  (rx_request),
        .data_out (tx_request)
    );

    // A receive side in reset may hold a request that no clock edge has cleared, or one
    // that powered up high, so nothing is taken until the transmit side sees it out of reset.
    assign capture = tx_request & ~tx_acknowledge & ~rx_in_reset_tx;

    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            tx_acknowledge <= 1'b0;
            record_valid <= 1'b0;
        end else begin
            tx_acknowledge <= tx_request;
            record_valid <= capture;
        end
    end

    // rx_record is held from before the request rose until the acknowledge returns
    rtmr_clock_gate u_tx_record_gate (
        .clk         (tx_clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (tx_record_clk)
    );

    always @(posedge tx_record_clk) begin
        tx_record <= rx_record;
    end

    assign ev_codeword = record_valid;
    assign ev_corrected = record_valid & (tx_record[32:31] == STATUS_CORRECTED);
    assign ev_uncorrectable = record_valid & (tx_record[32:31] == STATUS_UNCORRECTABLE);

    // log entries
    reg  [INDEX_BITS-1:0] write_index;
    reg  [INDEX_BITS-1:0] read_index;
    reg  [COUNT_BITS-1:0] count;
    wire [31*LOG_DEPTH-1:0] entries;
    wire                  empty;
    wire                  pop;
    wire                  push;

    assign empty = count == {COUNT_BITS{1'b0}};
    assign pop = log_pop & ~empty;
    assign push = ev_corrected & (count != FULL_COUNT || pop);
    assign ev_log_overflow = ev_corrected & ~push;

    genvar k;
    generate
        for (k = 0; k < LOG_DEPTH; k = k + 1) begin : g_entry
            localparam [INDEX_BITS-1:0] INDEX = k;
            reg  [30:0] value;
            wire        entry_clk;

            rtmr_clock_gate u_gate (
                .clk         (tx_clk),
                .enable      (push && write_index == INDEX),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= tx_record[30:0];
            end

            assign entries[31*k +: 31] = value;
        end
    endgenerate

    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            write_index <= {INDEX_BITS{1'b0}};
        end else if (push) begin
            write_index <= write_index == LAST_INDEX ? {INDEX_BITS{1'b0}} : write_index + 1'b1;
        end
    end

    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            read_index <= {INDEX_BITS{1'b0}};
        end else if (pop) begin
            read_index <= read_index == LAST_INDEX ? {INDEX_BITS{1'b0}} : read_index + 1'b1;
        end
    end

    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            count <= {COUNT_BITS{1'b0}};
        end else if (push && !pop) begin
            count <= count + 1'b1;
        end else if (pop && !push) begin
            count <= count - 1'b1;
        end
    end

    generate
        if (COUNT_BITS < 6) begin : g_count_narrow
            assign log_count = {{(6 - COUNT_BITS){1'b0}}, count};
        end else begin : g_count_full
            assign log_count = count;
        end
    endgenerate

    assign log_head = empty ? 32'd0 : {1'b1, entries[31*read_index +: 31]};

endmodule
