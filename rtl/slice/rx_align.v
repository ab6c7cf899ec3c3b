module rx_align (
    input             rx_clk,
    input             rx_reset_n,
    input      [39:0] rx_data,
    input      [1:0]  ctl_confirm_count,
    input      [2:0]  ctl_loss_limit,
    output reg [39:0] align_data,
    output reg [4:0]  align_word,
    output reg        align_process,
    output reg        align_first,
    output reg        rx_locked
);

    localparam [39:0] ALIGNMENT_WORD = 40'hE2_96_0F_5C_A3;

    localparam [1:0] HUNT = 2'd0;
    localparam [1:0] CONFIRM = 2'd1;
    localparam [1:0] LOCKED = 2'd2;

    reg [39:0] line_word;
    reg [39:0] line_previous;
    reg [2:0]  fill;
    reg [39:0] match;

    reg [1:0]  state;
    reg [5:0]  offset;
    reg [1:0]  confirm_seen;
    reg [2:0]  miss_count;

    reg [5:0]  hunt_offset;

    wire [79:0] window;
    wire        hunt_hit;
    wire        frame_hit;
    wire        boundary;
    wire [1:0]  confirm_target;
    wire [2:0]  loss_target;
    wire        confirm_done;
    wire        loss_done;

    integer k;

    // input register and window
    always @(posedge rx_clk) begin
        line_word <= rx_data;
        line_previous <= line_word;
    end

    assign window = {line_word, line_previous};

    // the match vector is ignored until both window halves hold received data
    always @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            fill <= 3'd0;
        end else begin
            fill <= {fill[1:0], 1'b1};
        end
    end

    // frame search at every offset
    genvar o;
    generate
        for (o = 0; o < 40; o = o + 1) begin : g_search
            always @(posedge rx_clk) begin
                match[o] <= window[o+39:o] == ALIGNMENT_WORD;
            end
        end
    endgenerate

    // barrel shift
    always @(posedge rx_clk) begin
        align_data <= window[{1'b0, offset} +: 40];
    end

    // lowest matching offset
    always @(*) begin
        hunt_offset = 6'd0;
        for (k = 39; k >= 0; k = k - 1) begin
            if (match[k]) begin
                hunt_offset = k[5:0];
            end
        end
    end

    // lock state machine
    assign hunt_hit = fill[2] & |match;
    assign frame_hit = match[offset];
    assign boundary = align_word == 5'd0;
    assign confirm_target = ctl_confirm_count == 2'd0 ? 2'd1 : ctl_confirm_count;
    assign loss_target = ctl_loss_limit == 3'd0 ? 3'd1 : ctl_loss_limit;
    assign confirm_done = confirm_seen + 2'd1 >= confirm_target;
    assign loss_done = miss_count + 3'd1 >= loss_target;

    always @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            state <= HUNT;
            offset <= 6'd0;
            align_word <= 5'd0;
            confirm_seen <= 2'd0;
            miss_count <= 3'd0;
            align_process <= 1'b0;
            align_first <= 1'b0;
            rx_locked <= 1'b0;
        end else begin
            align_word <= align_word + 5'd1;
            case (state)
                HUNT: begin
                    if (hunt_hit) begin
                        state <= CONFIRM;
                        offset <= hunt_offset;
                        align_word <= 5'd1;
                        confirm_seen <= 2'd0;
                    end
                end
                CONFIRM: begin
                    if (boundary && !frame_hit) begin
                        state <= HUNT;
                    end else if (boundary && confirm_done) begin
                        state <= LOCKED;
                        miss_count <= 3'd0;
                        align_process <= 1'b1;
                        align_first <= 1'b1;
                        rx_locked <= 1'b1;
                    end else if (boundary) begin
                        confirm_seen <= confirm_seen + 2'd1;
                    end
                end
                default: begin
                    if (boundary) begin
                        align_first <= 1'b0;
                        if (frame_hit) begin
                            miss_count <= 3'd0;
                        end else if (loss_done) begin
                            state <= HUNT;
                            align_process <= 1'b0;
                            rx_locked <= 1'b0;
                        end else begin
                            miss_count <= miss_count + 3'd1;
                        end
                    end
                end
            endcase
        end
    end

endmodule
