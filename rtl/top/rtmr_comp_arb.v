module rtmr_comp_arb (
    input             clk,
    input             rst_n,

    input      [3:0]  cfg_window,
    input      [2:0]  cfg_band,
    input             cfg_enable,

    input      [1:0]  comp_req_valid,
    input      [1:0]  comp_req_poison,
    input      [15:0] comp_err,
    input      [1:0]  comp_active,

    input      [1:0]  reg_req_valid,
    input             reg_req_write,
    input      [5:0]  reg_req_addr,
    input      [5:0]  reg_req_wdata,

    output reg [1:0]  comp_dec_valid,
    output reg [7:0]  comp_dec_adj,
    output reg [3:0]  comp_dec_tag,
    output reg [1:0]  comp_rsp_valid,
    output reg [1:0]  comp_rsp_apply,
    output reg [3:0]  comp_rsp_tag,

    output reg        unpaired_event
);

    // window kinds: decided and waiting for the partner, poison offer, unpaired join
    localparam [1:0] WINDOW_NONE  = 2'd0;
    localparam [1:0] WINDOW_WAIT  = 2'd1;
    localparam [1:0] WINDOW_OFFER = 2'd2;
    localparam [1:0] WINDOW_JOIN  = 2'd3;

    localparam [5:0] ADDR_EB_TARGET = 6'h02;
    localparam [5:0] TARGET_LOWEST  = 6'd25;
    localparam [5:0] TARGET_HIGHEST = 6'd41;

    reg        in_valid_0;
    reg        in_valid_1;
    reg        in_poison_0;
    reg        in_poison_1;
    reg [7:0]  in_err_0;
    reg [7:0]  in_err_1;
    reg [1:0]  in_active;
    reg [1:0]  target_write_0;
    reg [1:0]  target_write_1;
    reg [1:0]  target_write_2;
    reg [5:0]  target_value_0;
    reg [5:0]  target_value_1;
    reg [5:0]  target_value_2;
    reg [5:0]  target_0;
    reg [5:0]  target_1;

    reg [3:0]  window_length;
    reg [2:0]  band;
    reg        enable;

    reg        paired;
    reg [1:0]  window;
    reg        owner;
    reg [3:0]  timer;
    reg [1:0]  stored_tag;
    reg [1:0]  tag_count;
    reg [7:0]  level_difference;

    reg        paired_next;
    reg [1:0]  window_next;
    reg        owner_next;
    reg [3:0]  timer_next;
    reg [1:0]  stored_tag_next;
    reg [1:0]  tag_count_next;
    reg [1:0]  dec_valid_next;
    reg        dec_paired_next;
    reg [3:0]  dec_tag_next;
    reg [1:0]  rsp_valid_next;
    reg [1:0]  rsp_apply_next;
    reg [3:0]  rsp_tag_next;
    reg        unpaired_next;

    reg [1:0]  pending;
    reg [1:0]  os;
    reg [1:0]  poison;
    reg        pair_ok;
    reg        owner_valid;
    reg        owner_poison;
    reg        partner_valid;
    reg        partner_poison;

    wire [1:0] req_valid;
    wire [1:0] req_poison;
    wire       both_active;
    wire       timer_last;
    wire [8:0] err_sum;
    wire [8:0] err_mean;
    wire [3:0] adj_pair;
    wire [3:0] adj_solo_0;
    wire [3:0] adj_solo_1;
    wire [8:0] err_difference;
    wire [8:0] err_distance;
    wire       errors_close;
    wire [6:0] target_difference;
    wire [8:0] pair_difference;
    wire [8:0] pair_distance;
    wire       pair_apart;

    // adjustment from a level in words, positive level means the buffer is too full
    function [3:0] adjust;
        input [8:0] level;
        input [2:0] limit;
        input       allow;
        reg   [9:0] above;
        reg   [9:0] below;
        begin
            above = {level[8], level} - {7'd0, limit};
            below = {level[8], level} + {7'd0, limit};
            adjust = 4'd0;
            if (allow && !above[9] && above != 10'd0) begin
                if (above[9:2] != 8'd0) begin
                    adjust = 4'b1100;
                end else begin
                    adjust = 4'd0 - above[3:0];
                end
            end else if (allow && below[9]) begin
                if (below[9:2] != 8'hFF) begin
                    adjust = 4'd4;
                end else begin
                    adjust = 4'd0 - below[3:0];
                end
            end
        end
    endfunction

    // input register
    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid_0 <= 1'b0;
            in_valid_1 <= 1'b0;
            in_active <= 2'b00;
        end else begin
            in_valid_0 <= comp_req_valid[0];
            in_valid_1 <= comp_req_valid[1];
            in_active <= comp_active;
        end
    end

    // Copy of both slices' EB_TARGET, held to its range as the slices hold it. A write is at
    // the slices' pins in the cycle that it leaves the hop, and their comp_err shows it at the
    // input register four cycles later, so the copy takes it through three stages to change
    // in that cycle too.
    always @(posedge clk) begin
        if (!rst_n) begin
            target_write_0 <= 2'b00;
            target_write_1 <= 2'b00;
            target_write_2 <= 2'b00;
        end else begin
            target_write_0 <= reg_req_write && reg_req_addr == ADDR_EB_TARGET ? reg_req_valid : 2'b00;
            target_write_1 <= target_write_0;
            target_write_2 <= target_write_1;
        end
    end

    always @(posedge clk) begin
        target_value_0 <= reg_req_wdata < TARGET_LOWEST ? TARGET_LOWEST
                        : reg_req_wdata > TARGET_HIGHEST ? TARGET_HIGHEST
                        : reg_req_wdata;
        target_value_1 <= target_value_0;
        target_value_2 <= target_value_1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            target_0 <= 6'd32;
            target_1 <= 6'd32;
        end else begin
            if (target_write_2[0]) begin
                target_0 <= target_value_2;
            end
            if (target_write_2[1]) begin
                target_1 <= target_value_2;
            end
        end
    end

    always @(posedge clk) begin
        in_poison_0 <= comp_req_poison[0];
        in_poison_1 <= comp_req_poison[1];
        in_err_0 <= comp_err[7:0];
        in_err_1 <= comp_err[15:8];
    end

    // local copy of the pair controls, which come from the north band
    always @(posedge clk) begin
        if (!rst_n) begin
            window_length <= 4'd8;
            band <= 3'd1;
            enable <= 1'b1;
        end else begin
            window_length <= cfg_window == 4'd0 ? 4'd1 : cfg_window;
            band <= cfg_band;
            enable <= cfg_enable;
        end
    end

    // candidate adjustments
    assign err_sum = {in_err_0[7], in_err_0} + {in_err_1[7], in_err_1};
    assign err_mean = $signed(err_sum) >>> 1;
    assign adj_pair = adjust(err_mean, band, enable);
    assign adj_solo_0 = adjust({in_err_0[7], in_err_0}, band, enable);
    assign adj_solo_1 = adjust({in_err_1[7], in_err_1}, band, enable);

    // Two lanes join only this close: 2 x band for where each may rest, 3 for the ripple
    // between a sample and the level.
    assign err_difference = {in_err_0[7], in_err_0} - {in_err_1[7], in_err_1};
    assign err_distance = err_difference[8] ? 9'd0 - err_difference : err_difference;
    assign errors_close = err_distance <= {5'd0, band, 1'b0} + 9'd3;

    // Identical decisions keep a joined pair's level difference, so its errors differ by
    // that less the targets' difference. The pair is held to the join distance on this
    // figure and not on fresh samples, whose ripple would part lanes that joined at the edge.
    assign target_difference = {1'b0, target_0} - {1'b0, target_1};
    assign pair_difference = {level_difference[7], level_difference} - {{2{target_difference[6]}}, target_difference};
    assign pair_distance = pair_difference[8] ? 9'd0 - pair_difference : pair_difference;
    assign pair_apart = pair_distance > {5'd0, band, 1'b0} + 9'd3;

    // followed while apart and held while joined, so a join keeps the figure of its
    // completing cycle
    always @(posedge clk) begin
        if (!paired) begin
            level_difference <= err_difference[7:0] + {target_difference[6], target_difference};
        end
    end

    assign req_valid = {in_valid_1, in_valid_0};
    assign req_poison = {in_poison_1, in_poison_0};
    assign both_active = in_active[0] & in_active[1];
    assign timer_last = timer == 4'd1;

    always @(*) begin
        paired_next = paired;
        window_next = window;
        owner_next = owner;
        // the timer runs on while no window is open, its value is only read inside one
        timer_next = timer - 4'd1;
        stored_tag_next = stored_tag;
        tag_count_next = tag_count;
        dec_valid_next = 2'b00;
        dec_paired_next = 1'b0;
        dec_tag_next = 4'd0;
        rsp_valid_next = 2'b00;
        rsp_apply_next = 2'b00;
        rsp_tag_next = 4'd0;
        unpaired_next = 1'b0;
        pending = req_valid;

        owner_valid = req_valid[owner];
        owner_poison = req_poison[owner];
        partner_valid = req_valid[~owner];
        partner_poison = req_poison[~owner];

        if (!both_active) begin
            paired_next = 1'b0;
        end

        // open window against this cycle's requests
        case (window)
            WINDOW_WAIT: begin
                if (!both_active) begin
                    window_next = WINDOW_NONE;
                end else if (partner_valid) begin
                    rsp_valid_next[~owner] = 1'b1;
                    rsp_apply_next[~owner] = 1'b1;
                    if (owner) begin
                        rsp_tag_next[1:0] = stored_tag;
                    end else begin
                        rsp_tag_next[3:2] = stored_tag;
                    end
                    pending[~owner] = 1'b0;
                    window_next = WINDOW_NONE;
                end else if ((owner_valid && !owner_poison) || timer_last) begin
                    unpaired_next = 1'b1;
                    paired_next = 1'b0;
                    window_next = WINDOW_NONE;
                end else if (owner_valid) begin
                    rsp_valid_next[owner] = 1'b1;
                    pending[owner] = 1'b0;
                end
            end

            WINDOW_OFFER: begin
                if (paired && both_active && partner_valid && (partner_poison || !pair_apart)) begin
                    rsp_valid_next = 2'b11;
                    pending[~owner] = 1'b0;
                    window_next = WINDOW_NONE;
                    if (!partner_poison) begin
                        dec_valid_next = 2'b11;
                        dec_paired_next = 1'b1;
                        dec_tag_next = {tag_count, tag_count};
                        rsp_apply_next = 2'b11;
                        rsp_tag_next = {tag_count, tag_count};
                        tag_count_next = tag_count + 2'd1;
                    end
                end else if (paired && both_active && partner_valid) begin
                    // The other lane's OS request with the pair too far apart ends the
                    // pair without an event: the offer gets apply = 0, and the OS request
                    // is decided solo below.
                    rsp_valid_next[owner] = 1'b1;
                    window_next = WINDOW_NONE;
                    paired_next = 1'b0;
                end else if (owner_valid || timer_last || !paired || !both_active) begin
                    rsp_valid_next[owner] = 1'b1;
                    window_next = WINDOW_NONE;
                end

                // the owner's new request cannot be answered in the cycle its offer closes,
                // so it is held as a new offer
                if (owner_valid) begin
                    pending[owner] = 1'b0;
                    window_next = WINDOW_OFFER;
                    timer_next = window_length;
                end
            end

            default: begin
            end
        endcase

        os = pending & ~req_poison;
        poison = pending & req_poison;

        // an OS request with the pair too far apart ends the pair without an event, and the
        // requests of this cycle are decided solo
        if (paired_next && both_active && os != 2'b00 && pair_apart) begin
            paired_next = 1'b0;
        end
        pair_ok = paired_next & both_active;

        // remaining requests
        if (pair_ok) begin
            if (os != 2'b00) begin
                dec_valid_next = 2'b11;
                dec_paired_next = 1'b1;
                dec_tag_next = {tag_count, tag_count};
                rsp_valid_next = rsp_valid_next | pending;
                rsp_apply_next = rsp_apply_next | pending;
                if (pending[0]) begin
                    rsp_tag_next[1:0] = tag_count;
                end
                if (pending[1]) begin
                    rsp_tag_next[3:2] = tag_count;
                end
                tag_count_next = tag_count + 2'd1;
                if (pending != 2'b11) begin
                    window_next = WINDOW_WAIT;
                    owner_next = pending[1];
                    timer_next = window_length;
                    stored_tag_next = tag_count;
                end
            end else if (poison == 2'b11) begin
                rsp_valid_next = 2'b11;
            end else if (poison != 2'b00) begin
                window_next = WINDOW_OFFER;
                owner_next = poison[1];
                timer_next = window_length;
            end
        end else begin
            rsp_valid_next = rsp_valid_next | pending;
            rsp_apply_next = rsp_apply_next | os;
            dec_valid_next = dec_valid_next | os;
            if (os[0]) begin
                dec_tag_next[1:0] = tag_count;
                rsp_tag_next[1:0] = tag_count;
            end
            if (os[1]) begin
                dec_tag_next[3:2] = tag_count + {1'b0, os[0]};
                rsp_tag_next[3:2] = tag_count + {1'b0, os[0]};
            end
            tag_count_next = tag_count + {1'b0, os[0]} + {1'b0, os[1]};

            // Joining, only while no offer is held. A pair that ends in this cycle does not
            // join again in it, because the level difference is taken only while apart.
            if (window == WINDOW_JOIN || window_next == WINDOW_NONE) begin
                if (!both_active) begin
                    window_next = WINDOW_NONE;
                end else if (!paired && errors_close && (os == 2'b11 || (window == WINDOW_JOIN && os[~owner]))) begin
                    paired_next = 1'b1;
                    window_next = WINDOW_NONE;
                end else if (os != 2'b00) begin
                    window_next = WINDOW_JOIN;
                    owner_next = os[1];
                    timer_next = window_length;
                end else if (window == WINDOW_JOIN && timer_last) begin
                    window_next = WINDOW_NONE;
                end
            end
        end
    end

    // pair state
    always @(posedge clk) begin
        if (!rst_n) begin
            paired <= 1'b0;
            window <= WINDOW_NONE;
            owner <= 1'b0;
            timer <= 4'd0;
            stored_tag <= 2'd0;
            tag_count <= 2'd0;
        end else begin
            paired <= paired_next;
            window <= window_next;
            owner <= owner_next;
            timer <= timer_next;
            stored_tag <= stored_tag_next;
            tag_count <= tag_count_next;
        end
    end

    // decision register
    always @(posedge clk) begin
        if (!rst_n) begin
            comp_dec_valid <= 2'b00;
            comp_dec_adj <= 8'd0;
            comp_dec_tag <= 4'd0;
            comp_rsp_valid <= 2'b00;
            comp_rsp_apply <= 2'b00;
            comp_rsp_tag <= 4'd0;
            unpaired_event <= 1'b0;
        end else begin
            comp_dec_valid <= dec_valid_next;
            comp_dec_adj[3:0] <= dec_paired_next ? adj_pair : adj_solo_0;
            comp_dec_adj[7:4] <= dec_paired_next ? adj_pair : adj_solo_1;
            comp_dec_tag <= dec_tag_next;
            comp_rsp_valid <= rsp_valid_next;
            comp_rsp_apply <= rsp_apply_next;
            comp_rsp_tag <= rsp_tag_next;
            unpaired_event <= unpaired_next;
        end
    end

endmodule
