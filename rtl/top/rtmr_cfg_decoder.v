module rtmr_cfg_decoder (
    input             clk,
    input             rst_n,

    input             cfg_in_valid,
    output reg        cfg_in_ready,
    input      [31:0] cfg_in_data,
    output reg        cfg_out_valid,
    input             cfg_out_ready,
    output reg [31:0] cfg_out_data,

    output reg [7:0]  slice_req_valid,
    output reg        top_req_valid,
    output            req_write,
    output     [7:0]  req_addr,
    output     [31:0] req_wdata,
    input      [7:0]  slice_rsp_valid,
    input      [127:0] slice_rsp_rdata,
    input             top_rsp_valid,
    input      [31:0] top_rsp_rdata
);

    localparam [2:0] STATE_HEADER  = 3'd0;
    localparam [2:0] STATE_CHECK   = 3'd1;
    localparam [2:0] STATE_DISCARD = 3'd2;
    localparam [2:0] STATE_DATA    = 3'd3;
    localparam [2:0] STATE_ISSUE   = 3'd4;
    localparam [2:0] STATE_WAIT    = 3'd5;
    localparam [2:0] STATE_SEND    = 3'd6;

    localparam [3:0] STATUS_OK         = 4'd0;
    localparam [3:0] STATUS_BAD_OP     = 4'd1;
    localparam [3:0] STATUS_BAD_TARGET = 4'd2;
    localparam [3:0] STATUS_BAD_COUNT  = 4'd3;
    localparam [3:0] STATUS_BCAST_READ = 4'd4;

    reg [2:0]  state;
    reg [2:0]  state_next;
    reg [31:0] in_word;
    reg        in_taken;

    reg [3:0]  target;
    reg        fixed;
    reg        reading;
    reg [7:0]  remaining;
    reg [7:0]  access_addr;
    reg [8:0]  waiting;

    reg [8:0]  rsp_valid_in;
    reg [31:0] rsp_rdata_in;

    reg [3:0]  check_status;

    wire       in_accept;
    wire       out_accept;
    wire       op_write;
    wire       op_read;
    wire       target_slice;
    wire       target_all;
    wire       target_top;
    wire       slice_space;
    wire [8:0] waiting_left;
    wire       access_done;

    assign in_accept = cfg_in_valid & cfg_in_ready;
    assign out_accept = cfg_out_valid & cfg_out_ready;

    // a taken word is acted on one cycle later, because the port's input delay leaves
    // little of the cycle for the packet logic
    always @(posedge clk) begin
        if (!rst_n) begin
            in_taken <= 1'b0;
        end else begin
            in_taken <= in_accept;
        end
    end

    always @(posedge clk) begin
        if (in_accept) begin
            in_word <= cfg_in_data;
        end
    end

    // header check
    assign op_write = in_word[31:28] == 4'h1 || in_word[31:28] == 4'h5;
    assign op_read = in_word[31:28] == 4'h2 || in_word[31:28] == 4'h6;
    assign target_slice = !in_word[27];
    assign target_all = in_word[27:24] == 4'h8;
    assign target_top = in_word[27:24] == 4'hF;

    always @(*) begin
        if (!op_write && !op_read) begin
            check_status = STATUS_BAD_OP;
        end else if (!target_slice && !target_all && !target_top) begin
            check_status = STATUS_BAD_TARGET;
        end else if (in_word[15:8] == 8'd0 || in_word[15:8] > 8'd16) begin
            check_status = STATUS_BAD_COUNT;
        end else if (op_read && target_all) begin
            check_status = STATUS_BCAST_READ;
        end else begin
            check_status = STATUS_OK;
        end
    end

    always @(posedge clk) begin
        if (state == STATE_CHECK) begin
            target <= in_word[27:24];
            fixed <= in_word[30];
        end
    end

    // register access
    assign slice_space = access_addr[7:6] == 2'b00;
    assign waiting_left = waiting & ~rsp_valid_in;
    assign access_done = state == STATE_WAIT && waiting_left == 9'd0;

    always @(posedge clk) begin
        if (state == STATE_CHECK) begin
            access_addr <= in_word[23:16];
        end else if (access_done && !fixed) begin
            access_addr <= access_addr + 8'd1;
        end
    end

    always @(posedge clk) begin
        if (state == STATE_CHECK) begin
            remaining <= in_word[15:8];
        end else if (access_done || (state == STATE_DISCARD && in_taken)) begin
            remaining <= remaining - 8'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
        end else if (state == STATE_CHECK) begin
            reading <= op_read && check_status == STATUS_OK;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            slice_req_valid <= 8'd0;
            top_req_valid <= 1'b0;
            waiting <= 9'd0;
        end else if (state == STATE_ISSUE) begin
            if (target == 4'hF) begin
                top_req_valid <= 1'b1;
                waiting <= 9'h100;
            end else if (!slice_space) begin
                waiting <= 9'd0;
            end else if (target[3]) begin
                slice_req_valid <= 8'hFF;
                waiting <= 9'h0FF;
            end else begin
                slice_req_valid <= 8'd1 << target[2:0];
                waiting <= 9'd1 << target[2:0];
            end
        end else begin
            slice_req_valid <= 8'd0;
            top_req_valid <= 1'b0;
            waiting <= waiting_left;
        end
    end

    // the data word, address and direction stay put until the access is done
    assign req_write = !reading;
    assign req_addr = access_addr;
    assign req_wdata = in_word;

    // response input register, every source drives zero data when idle
    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid_in <= 9'd0;
            rsp_rdata_in <= 32'd0;
        end else begin
            rsp_valid_in <= {top_rsp_valid, slice_rsp_valid};
            rsp_rdata_in <= slice_rsp_rdata[31:0] | slice_rsp_rdata[63:32] | slice_rsp_rdata[95:64] | slice_rsp_rdata[127:96] | top_rsp_rdata;
        end
    end

    // packet sequence
    always @(*) begin
        state_next = state;
        case (state)
            STATE_HEADER: begin
                if (in_taken) begin
                    state_next = STATE_CHECK;
                end
            end

            STATE_CHECK: begin
                if (check_status == STATUS_OK) begin
                    state_next = op_write ? STATE_DATA : STATE_SEND;
                end else if (check_status != STATUS_BAD_OP && op_write && in_word[15:8] != 8'd0) begin
                    state_next = STATE_DISCARD;
                end else begin
                    state_next = STATE_SEND;
                end
            end

            STATE_DISCARD: begin
                if (in_taken && remaining == 8'd1) begin
                    state_next = STATE_SEND;
                end
            end

            STATE_DATA: begin
                if (in_taken) begin
                    state_next = STATE_ISSUE;
                end
            end

            STATE_ISSUE: begin
                state_next = STATE_WAIT;
            end

            STATE_WAIT: begin
                if (access_done) begin
                    if (reading || remaining == 8'd1) begin
                        state_next = STATE_SEND;
                    end else begin
                        state_next = STATE_DATA;
                    end
                end
            end

            STATE_SEND: begin
                if (out_accept) begin
                    state_next = reading && remaining != 8'd0 ? STATE_ISSUE : STATE_HEADER;
                end
            end

            default: begin
                state_next = STATE_HEADER;
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_HEADER;
            cfg_in_ready <= 1'b0;
            cfg_out_valid <= 1'b0;
        end else begin
            state <= state_next;
            cfg_in_ready <= (state_next == STATE_HEADER || state_next == STATE_DATA || state_next == STATE_DISCARD) && !in_accept;
            cfg_out_valid <= state_next == STATE_SEND;
        end
    end

    // outgoing word, a write's header stays here until its last access is done
    always @(posedge clk) begin
        if (state == STATE_CHECK) begin
            cfg_out_data <= {in_word[31:28], check_status, in_word[23:0]};
        end else if (access_done && reading) begin
            cfg_out_data <= rsp_rdata_in;
        end
    end

endmodule
