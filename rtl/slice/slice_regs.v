module slice_regs (
    input             tx_clk,
    input             tx_rst_n,
    input             scan_en,

    input             reg_req_valid,
    input             reg_req_write,
    input      [5:0]  reg_req_addr,
    // no register field in bits 31:11 and 7
    /* verilator lint_off UNUSEDSIGNAL */
    input      [31:0] reg_req_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg        reg_rsp_valid,
    output reg [31:0] reg_rsp_rdata,

    input      [6:0]  occupancy,
    input             running,
    input             restarting,
    input             rx_in_reset_tx,
    input             locked_tx,
    input             ev_framing_lost,
    input             ev_overflow,
    input             ev_underflow,
    input             ev_restart,
    input      [2:0]  skp_inserted,
    input      [2:0]  skp_deleted,

    input      [5:0]  log_count,
    input      [31:0] log_head,
    output            log_pop,
    input             ev_corrected,
    input             ev_uncorrectable,
    input             ev_codeword,
    input             ev_log_overflow,

    output reg [5:0]  eb_target,
    output reg        lane_enable,
    output            restart_pulse,
    output            ctl_correct_en,
    output     [1:0]  ctl_confirm_count,
    output     [2:0]  ctl_loss_limit,

    output reg        stat_lane_up,
    output reg [2:0]  stat_event
);

    localparam [5:0] ADDR_ID                = 6'h00;
    localparam [5:0] ADDR_CTRL              = 6'h01;
    localparam [5:0] ADDR_EB_TARGET         = 6'h02;
    localparam [5:0] ADDR_STATUS            = 6'h03;
    localparam [5:0] ADDR_EVENTS            = 6'h04;
    localparam [5:0] ADDR_CNT_CORRECTED     = 6'h05;
    localparam [5:0] ADDR_CNT_UNCORRECTABLE = 6'h06;
    localparam [5:0] ADDR_CNT_SKP_INSERTED  = 6'h07;
    localparam [5:0] ADDR_CNT_SKP_DELETED   = 6'h08;
    localparam [5:0] ADDR_CNT_RESTARTS      = 6'h09;
    localparam [5:0] ADDR_CNT_CODEWORDS     = 6'h0A;
    localparam [5:0] ADDR_LOG_STATUS        = 6'h10;
    localparam [5:0] ADDR_LOG_DATA          = 6'h11;

    localparam [15:0] SLICE_ID_HIGH = 16'h534C;
    localparam [15:0] SLICE_REVISION = 16'h0004;

    reg        access_valid;
    reg        access_write;
    reg [5:0]  access_addr;
    reg [6:0]  access_wdata;
    reg [2:0]  access_limit;

    reg        correct_en;
    reg [1:0]  confirm_count;
    reg [2:0]  loss_limit;
    reg        running_last;
    reg [6:0]  events;
    reg [31:0] read_value;

    wire        write;
    wire        read;
    wire [5:0]  target_field;
    wire        run_lost;
    wire [6:0]  event_set;
    wire [15:0] revision;
    wire [15:0] count_corrected;
    wire [15:0] count_uncorrectable;
    wire [15:0] count_skp_inserted;
    wire [15:0] count_skp_deleted;
    wire [15:0] count_restarts;
    wire [31:0] count_codewords;

    // request register
    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            access_valid <= 1'b0;
        end else begin
            access_valid <= reg_req_valid;
        end
    end

    // only looked at behind access_valid, so no enable
    always @(posedge tx_clk) begin
        access_write <= reg_req_write;
        access_addr <= reg_req_addr;
        access_wdata <= reg_req_wdata[6:0];
        access_limit <= reg_req_wdata[10:8];
    end

    assign write = access_valid & access_write;
    assign read = access_valid & ~access_write;

    // controls
    assign target_field = access_wdata[5:0];

    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            lane_enable <= 1'b1;
            correct_en <= 1'b1;
            confirm_count <= 2'd2;
            loss_limit <= 3'd4;
        end else if (write && access_addr == ADDR_CTRL) begin
            lane_enable <= access_wdata[0];
            correct_en <= access_wdata[2];
            confirm_count <= access_wdata[5:4];
            loss_limit <= access_limit;
        end
    end

    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            eb_target <= 6'd32;
        end else if (write && access_addr == ADDR_EB_TARGET) begin
            if (target_field < 6'd25) begin
                eb_target <= 6'd25;
            end else if (target_field > 6'd41) begin
                eb_target <= 6'd41;
            end else begin
                eb_target <= target_field;
            end
        end
    end

    assign restart_pulse = write && access_addr == ADDR_CTRL && access_wdata[1];
    assign ctl_correct_en = correct_en;
    assign ctl_confirm_count = confirm_count == 2'd0 ? 2'd1 : confirm_count;
    assign ctl_loss_limit = loss_limit == 3'd0 ? 3'd1 : loss_limit;

    // leaving RUN, whatever the cause; the reset clears running_last with running, so
    // a transmit reset never sets run_lost
    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            running_last <= 1'b0;
        end else begin
            running_last <= running;
        end
    end

    assign run_lost = running_last & ~running;

    // sticky events, a hardware set wins over the clear
    assign event_set = {run_lost, ev_log_overflow, ev_corrected, ev_underflow, ev_overflow, ev_uncorrectable, ev_framing_lost};

    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            events <= 7'd0;
        end else if (write && access_addr == ADDR_EVENTS) begin
            events <= (events & ~access_wdata) | event_set;
        end else begin
            events <= events | event_set;
        end
    end

    // counters
    slice_counter #(.WIDTH(16), .INCREMENT_BITS(1), .SATURATE(1)) u_count_corrected (
        .clk       (tx_clk),
        .rst_n     (tx_rst_n),
        .scan_en   (scan_en),
        .clear     (write && access_addr == ADDR_CNT_CORRECTED),
        .increment (ev_corrected),
        .value     (count_corrected)
    );

    slice_counter #(.WIDTH(16), .INCREMENT_BITS(1), .SATURATE(1)) u_count_uncorrectable (
        .clk       (tx_clk),
        .rst_n     (tx_rst_n),
        .scan_en   (scan_en),
        .clear     (write && access_addr == ADDR_CNT_UNCORRECTABLE),
        .increment (ev_uncorrectable),
        .value     (count_uncorrectable)
    );

    slice_counter #(.WIDTH(16), .INCREMENT_BITS(3), .SATURATE(1)) u_count_skp_inserted (
        .clk       (tx_clk),
        .rst_n     (tx_rst_n),
        .scan_en   (scan_en),
        .clear     (write && access_addr == ADDR_CNT_SKP_INSERTED),
        .increment (skp_inserted),
        .value     (count_skp_inserted)
    );

    slice_counter #(.WIDTH(16), .INCREMENT_BITS(3), .SATURATE(1)) u_count_skp_deleted (
        .clk       (tx_clk),
        .rst_n     (tx_rst_n),
        .scan_en   (scan_en),
        .clear     (write && access_addr == ADDR_CNT_SKP_DELETED),
        .increment (skp_deleted),
        .value     (count_skp_deleted)
    );

    slice_counter #(.WIDTH(16), .INCREMENT_BITS(1), .SATURATE(1)) u_count_restarts (
        .clk       (tx_clk),
        .rst_n     (tx_rst_n),
        .scan_en   (scan_en),
        .clear     (write && access_addr == ADDR_CNT_RESTARTS),
        .increment (ev_restart),
        .value     (count_restarts)
    );

    slice_counter #(.WIDTH(32), .INCREMENT_BITS(1), .SATURATE(0)) u_count_codewords (
        .clk       (tx_clk),
        .rst_n     (tx_rst_n),
        .scan_en   (scan_en),
        .clear     (write && access_addr == ADDR_CNT_CODEWORDS),
        .increment (ev_codeword),
        .value     (count_codewords)
    );

    // revision in tie cells, so that a metal-only change can rewrite it
    rtmr_tie_block #(.WIDTH(16), .VALUE(SLICE_REVISION)) u_revision (
        .value (revision)
    );

    // read data and log pop
    assign log_pop = read && access_addr == ADDR_LOG_DATA;

    always @(*) begin
        case (access_addr)
            ADDR_ID:                read_value = {SLICE_ID_HIGH, revision};
            ADDR_CTRL:              read_value = {21'd0, loss_limit, 2'd0, confirm_count, 1'b0, correct_en, 1'b0, lane_enable};
            ADDR_EB_TARGET:         read_value = {26'd0, eb_target};
            ADDR_STATUS:            read_value = {17'd0, occupancy, 4'd0, restarting, running, locked_tx & ~rx_in_reset_tx, rx_in_reset_tx};
            ADDR_EVENTS:            read_value = {25'd0, events};
            ADDR_CNT_CORRECTED:     read_value = {16'd0, count_corrected};
            ADDR_CNT_UNCORRECTABLE: read_value = {16'd0, count_uncorrectable};
            ADDR_CNT_SKP_INSERTED:  read_value = {16'd0, count_skp_inserted};
            ADDR_CNT_SKP_DELETED:   read_value = {16'd0, count_skp_deleted};
            ADDR_CNT_RESTARTS:      read_value = {16'd0, count_restarts};
            ADDR_CNT_CODEWORDS:     read_value = count_codewords;
            ADDR_LOG_STATUS:        read_value = {26'd0, log_count};
            ADDR_LOG_DATA:          read_value = log_head;
            default:                read_value = 32'd0;
        endcase
    end

    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            reg_rsp_valid <= 1'b0;
            reg_rsp_rdata <= 32'd0;
        end else begin
            reg_rsp_valid <= access_valid;
            reg_rsp_rdata <= read ? read_value : 32'd0;
        end
    end

    // status port
    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            stat_lane_up <= 1'b0;
            stat_event <= 3'd0;
        end else begin
            stat_lane_up <= running & locked_tx & ~rx_in_reset_tx;
            stat_event <= {ev_overflow | ev_underflow, ev_uncorrectable, ev_framing_lost};
        end
    end

endmodule
