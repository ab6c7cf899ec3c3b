module response_latency_proof (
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

    wire [1:0]  dec_valid;
    wire [7:0]  dec_adj;
    wire [3:0]  dec_tag;
    wire [1:0]  rsp_valid;
    wire [1:0]  rsp_apply;
    wire [3:0]  rsp_tag;
    wire        unpaired;

    rtmr_comp_arb u_arbiter (
        .clk             (clk),
        .rst_n           (rst_n),
        .cfg_window      (cfg_window),
        .cfg_band        (cfg_band),
        .cfg_enable      (cfg_enable),
        .comp_req_valid  (comp_req_valid),
        .comp_req_poison (comp_req_poison),
        .comp_err        (comp_err),
        .comp_active     (comp_active),
        .comp_dec_valid  (dec_valid),
        .comp_dec_adj    (dec_adj),
        .comp_dec_tag    (dec_tag),
        .comp_rsp_valid  (rsp_valid),
        .comp_rsp_apply  (rsp_apply),
        .comp_rsp_tag    (rsp_tag),
        .unpaired_event  (unpaired)
    );

    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        assume (started || !rst_n);
    end

    // requests of a lane come at least 29 cycles apart, as the marks do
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
                    open[k] <= open[k] + {2'd0, comp_req_valid[k]} - {2'd0, rsp_valid[k]};
                end
            end

            always @(*) begin
                assume (!comp_req_valid[k] || rst_n && since[k] >= 6'd29);

                // every request is answered at most 17 cycles after it
                assert (open[k] == 3'd0 || since_now[k] <= 6'd17);

                // lemma: a request waits in the input register, in an offer of its own lane, or in
                // the response register
                if (rst_n && started) begin
                    assert (open[k] == {2'd0, k == 0 ? u_arbiter.in_valid_0 : u_arbiter.in_valid_1}
                                       + {2'd0, u_arbiter.window == 2'd2 && u_arbiter.owner == k}
                                       + {2'd0, rsp_valid[k]});
                end
            end
        end
    endgenerate

    // lemma: an offer is answered by the cycle its timer runs out
    always @(*) begin
        if (u_arbiter.window == 2'd2) begin
            assert (u_arbiter.timer != 4'd0);
            assert (since_now[u_arbiter.owner] >= 6'd2 && since_now[u_arbiter.owner] + {2'd0, u_arbiter.timer} <= 6'd17);
        end
    end

endmodule
