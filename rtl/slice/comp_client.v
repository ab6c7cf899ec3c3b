module comp_client (
    input             tx_clk,
    input             tx_rst_n,
    input             running,
    input             scanning,
    input      [6:0]  write_pointer,
    input      [6:0]  read_pointer,
    input      [6:0]  occupancy,
    input      [5:0]  eb_target,

    output     [5:0]  lookahead_address,
    input             lookahead_mark,
    input             lookahead_kind,

    output            comp_req_valid,
    output            comp_req_poison,
    output reg [7:0]  comp_err,
    output            comp_active,
    input             comp_dec_valid,
    input      [3:0]  comp_dec_adj,
    input      [1:0]  comp_dec_tag,
    input             comp_rsp_valid,
    input             comp_rsp_apply,
    input      [1:0]  comp_rsp_tag,

    output            first_valid,
    output            first_poison,
    output            first_ready,
    output     [6:0]  first_word,
    output     [3:0]  first_adjust,
    output            second_valid,
    output            second_poison,
    output            second_ready,
    output     [6:0]  second_word,
    output     [3:0]  second_adjust,
    input      [1:0]  pop_count,

    output reg        queue_error
);

    localparam [6:0] FIXED_PLACE_WORD = 7'd28;

    reg  [6:0]  scan_pointer;

    reg  [3:0]  entry_poison;
    reg  [6:0]  entry_word [0:3];
    reg  [3:0]  entry_ready;
    reg  [3:0]  entry_apply;
    reg  [1:0]  entry_tag [0:3];
    reg  [1:0]  head;
    reg  [2:0]  count;

    reg  [3:0]  decision_adjust [0:3];

    reg         request_valid;
    reg         request_poison;
    reg         decision_valid;
    reg  [3:0]  decision_value;
    reg  [1:0]  decision_tag;
    reg         response_valid;
    reg         response_apply;
    reg  [1:0]  response_tag;

    wire        scan_pending;
    wire        room;
    wire        conditional;
    wire        request_mark;
    wire        push_poison;
    reg         poison_waiting;
    reg         poison_applied;
    wire        scan_step;
    wire        push;
    wire [6:0]  scan_lead;
    wire [1:0]  push_slot;
    wire [6:0]  push_word;
    wire [1:0]  second_slot;

    reg         response_binds;
    reg  [1:0]  response_slot;
    reg  [1:0]  slot;
    reg  [1:0]  poison_slot;
    integer     i;
    integer     k;

    // cycle 3 registers
    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            decision_valid <= 1'b0;
            response_valid <= 1'b0;
        end else begin
            decision_valid <= comp_dec_valid;
            response_valid <= comp_rsp_valid;
        end
    end

    always @(posedge tx_clk) begin
        decision_value <= comp_dec_adj;
        decision_tag <= comp_dec_tag;
        response_apply <= comp_rsp_apply;
        response_tag <= comp_rsp_tag;
    end

    // decisions by tag
    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            for (i = 0; i < 4; i = i + 1) begin
                decision_adjust[i] <= 4'd0;
            end
        end else if (running && decision_valid) begin
            decision_adjust[decision_tag] <= decision_value;
        end
    end

    // lookahead over written entries; a full queue holds the scan back
    assign scan_pending = scanning && scan_pointer != write_pointer;
    assign room = count != 3'd4;

    // A conditional mark follows a poisoned codeword. It requests only when that codeword's
    // own request applied nothing, so the scan waits for its response.
    assign conditional = lookahead_kind && !lookahead_mark;
    assign request_mark = lookahead_mark || (conditional && !poison_applied);
    assign scan_step = scan_pending && !(conditional && poison_waiting) && (room || !request_mark);
    assign push = scan_step && request_mark;
    assign push_poison = lookahead_mark && lookahead_kind;
    assign lookahead_address = scan_pointer[5:0];
    assign scan_lead = scan_pointer - read_pointer;

    always @(posedge tx_clk) begin
        if (!tx_rst_n || !scanning) begin
            scan_pointer <= 7'd0;
        end else if (scan_step) begin
            scan_pointer <= scan_pointer + 7'd1;
        end
    end

    // requests only from RUN, and every entry found before RUN is settled here without one
    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            request_valid <= 1'b0;
            request_poison <= 1'b0;
            queue_error <= 1'b0;
        end else begin
            request_valid <= push && running;
            request_poison <= push && running && push_poison;
            queue_error <= running && scan_pending && scan_lead < 7'd4;
        end
    end

    // A restart cause in the push cycle leaves RUN at the same edge that registers the
    // request, so the pins take it only while the lane still runs.
    assign comp_req_valid = request_valid && running;
    assign comp_req_poison = request_poison && running;

    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            comp_err <= 8'd0;
        end else begin
            comp_err <= {1'b0, occupancy} - {2'b00, eb_target};
        end
    end

    assign comp_active = running;

    // a response binds the oldest entry still without one
    always @(*) begin
        response_binds = 1'b0;
        response_slot = head;
        for (i = 3; i >= 0; i = i - 1) begin
            slot = head + i[1:0];
            if (i < count && !entry_ready[slot]) begin
                response_binds = running && response_valid;
                response_slot = slot;
            end
        end
    end

    // newest poisoned codeword's outcome
    always @(*) begin
        poison_waiting = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
            poison_slot = head + k[1:0];
            if (k < count && entry_poison[poison_slot] && !entry_ready[poison_slot]) begin
                poison_waiting = 1'b1;
            end
        end
    end

    always @(posedge tx_clk) begin
        if (!tx_rst_n || !scanning) begin
            poison_applied <= 1'b0;
        end else if (push && push_poison) begin
            poison_applied <= 1'b0;
        end else if (response_binds && entry_poison[response_slot]) begin
            poison_applied <= response_apply;
        end
    end

    // request queue
    assign push_slot = head + count[1:0];
    assign push_word = scan_pointer + (push_poison ? FIXED_PLACE_WORD : 7'd0);

    always @(posedge tx_clk) begin
        if (!tx_rst_n || !scanning) begin
            head <= 2'd0;
            count <= 3'd0;
        end else begin
            head <= head + pop_count;
            count <= count + {2'd0, push} - {1'b0, pop_count};
        end
    end

    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            entry_ready <= 4'd0;
            entry_apply <= 4'd0;
        end else begin
            if (response_binds) begin
                entry_ready[response_slot] <= 1'b1;
                entry_apply[response_slot] <= response_apply;
            end
            if (push) begin
                entry_ready[push_slot] <= !running;
                entry_apply[push_slot] <= 1'b0;
            end
        end
    end

    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            entry_poison <= 4'd0;
            for (i = 0; i < 4; i = i + 1) begin
                entry_tag[i] <= 2'd0;
                entry_word[i] <= 7'd0;
            end
        end else begin
            if (response_binds) begin
                entry_tag[response_slot] <= response_tag;
            end
            if (push) begin
                entry_poison[push_slot] <= push_poison;
                entry_word[push_slot] <= push_word;
            end
        end
    end

    // oldest two entries for the shifter
    assign second_slot = head + 2'd1;

    assign first_valid = count != 3'd0;
    assign first_poison = entry_poison[head];
    assign first_ready = entry_ready[head];
    assign first_word = entry_word[head];
    assign first_adjust = entry_apply[head] ? decision_adjust[entry_tag[head]] : 4'd0;

    assign second_valid = count[2] || count[1];
    assign second_poison = entry_poison[second_slot];
    assign second_ready = entry_ready[second_slot];
    assign second_word = entry_word[second_slot];
    assign second_adjust = entry_apply[second_slot] ? decision_adjust[entry_tag[second_slot]] : 4'd0;

endmodule
