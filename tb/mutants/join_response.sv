module join_response_proof (
    input         clk,
    input         rst_n,
    input  [3:0]  cfg_window,
    input  [2:0]  cfg_band,
    input         cfg_enable,
    input  [1:0]  comp_req_valid,
    input  [1:0]  comp_req_poison,
    input  [15:0] comp_err,
    input  [1:0]  comp_active
);

    wire [1:0]  dec_valid [0:1];
    wire [7:0]  dec_adj [0:1];
    wire [3:0]  dec_tag [0:1];
    wire [1:0]  rsp_valid [0:1];
    wire [1:0]  rsp_apply [0:1];
    wire [3:0]  rsp_tag [0:1];
    wire        unpaired [0:1];

`define ARBITER_PORTS(k) \
        .clk             (clk), \
        .rst_n           (rst_n), \
        .cfg_window      (cfg_window), \
        .cfg_band        (cfg_band), \
        .cfg_enable      (cfg_enable), \
        .comp_req_valid  (comp_req_valid), \
        .comp_req_poison (comp_req_poison), \
        .comp_err        (comp_err), \
        .comp_active     (comp_active), \
        .comp_dec_valid  (dec_valid[k]), \
        .comp_dec_adj    (dec_adj[k]), \
        .comp_dec_tag    (dec_tag[k]), \
        .comp_rsp_valid  (rsp_valid[k]), \
        .comp_rsp_apply  (rsp_apply[k]), \
        .comp_rsp_tag    (rsp_tag[k]), \
        .unpaired_event  (unpaired[k])

    rtmr_comp_arb u_gold (
        `ARBITER_PORTS(0)
    );

    rtmr_comp_arb_mutant u_mutant (
        `ARBITER_PORTS(1)
    );

    // Cycles since each lane's last request, and its requests that the design has not answered.
    // A slice requests only at marks on the first payload word of a codeword, 29 buffer words
    // apart, and its scan steps one word a cycle, so its requests are at least 29 cycles apart.
    reg  [5:0]  since [0:1];
    reg  [2:0]  open [0:1];
    wire [5:0]  since_now [0:1];

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : lane
            assign since_now[k] = comp_req_valid[k] ? 6'd0 : since[k];

            always @(posedge clk) begin
                if (!rst_n) begin
                    since[k] <= 6'd63;
                    open[k] <= 3'd0;
                end else begin
                    since[k] <= since_now[k] == 6'd63 ? 6'd63 : since_now[k] + 6'd1;
                    open[k] <= open[k] + {2'd0, comp_req_valid[k]} - {2'd0, rsp_valid[0][k]};
                end
            end

            // lemmas: a request waits in the input register, in an offer of its own lane, or in
            // the response register
            always @(*) begin
                if (rst_n && started) begin
                    assert (open[k] == {2'd0, k == 0 ? u_gold.in_valid_0 : u_gold.in_valid_1}
                                       + {2'd0, u_gold.window == 2'd2 && u_gold.owner == k}
                                       + {2'd0, rsp_valid[0][k]});
                end
            end

            always @(*) begin
                assume (!comp_req_valid[k] || rst_n && since[k] >= 6'd29);
                assert (rsp_valid[0][k] == rsp_valid[1][k]
                        || rsp_valid[1][k] && since_now[k] >= 6'd3 && since_now[k] <= 6'd17 && open[k] == 3'd0);
            end
        end
    endgenerate

    // the arbiter starts in reset
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        assume (started || !rst_n);
    end

    // lemma: a join window is open out of pair, from the cycle after its owner's request for
    // at most 15 cycles
    always @(*) begin
        if (u_gold.window == 2'd3) begin
            assert (!u_gold.paired);
            assert (u_gold.timer != 4'd0);
            assert (since_now[u_gold.owner] >= 6'd2 && since_now[u_gold.owner] + {2'd0, u_gold.timer} <= 6'd17);
        end
    end

    always @(*) begin
        assert (dec_valid[0] == dec_valid[1]);
        assert (dec_adj[0] == dec_adj[1]);
        assert (dec_tag[0] == dec_tag[1]);
        assert (rsp_apply[0] == rsp_apply[1]);
        assert (rsp_tag[0] == rsp_tag[1]);
        assert (unpaired[0] == unpaired[1]);
    end

`define SAME(name) assert (u_gold.name == u_mutant.name);

    // every register but the responses, as lemmas for the induction
    always @(*) begin
        `SAME(in_valid_0)
        `SAME(in_valid_1)
        `SAME(in_poison_0)
        `SAME(in_poison_1)
        `SAME(in_err_0)
        `SAME(in_err_1)
        `SAME(in_active)
        `SAME(window_length)
        `SAME(band)
        `SAME(enable)
        `SAME(paired)
        `SAME(window)
        `SAME(owner)
        `SAME(timer)
        `SAME(stored_tag)
        `SAME(tag_count)
    end

endmodule
