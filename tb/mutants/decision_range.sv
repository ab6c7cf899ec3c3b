module decision_range_proof (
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

    // both lanes' adjustments, decided or not
    always @(*) begin
        assert ($signed(dec_adj[3:0]) >= -4 && $signed(dec_adj[3:0]) <= 4);
        assert ($signed(dec_adj[7:4]) >= -4 && $signed(dec_adj[7:4]) <= 4);
    end

endmodule
