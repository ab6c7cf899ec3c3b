module rtmr_reg_hop (
    input             clk,
    input             rst_n,

    input      [1:0]  up_req_valid,
    input             up_req_write,
    input      [5:0]  up_req_addr,
    input      [31:0] up_req_wdata,
    output reg [1:0]  up_rsp_valid,
    output reg [31:0] up_rsp_rdata,

    output reg [1:0]  reg_req_valid,
    output reg        reg_req_write,
    output reg [5:0]  reg_req_addr,
    output reg [31:0] reg_req_wdata,
    input      [1:0]  reg_rsp_valid,
    input      [63:0] reg_rsp_rdata
);

    // request towards the pair
    always @(posedge clk) begin
        if (!rst_n) begin
            reg_req_valid <= 2'b00;
        end else begin
            reg_req_valid <= up_req_valid;
        end
    end

    always @(posedge clk) begin
        if (up_req_valid != 2'b00) begin
            reg_req_write <= up_req_write;
            reg_req_addr <= up_req_addr;
            reg_req_wdata <= up_req_wdata;
        end
    end

    // response towards the decoder, zero when idle so the hops can be ORed
    always @(posedge clk) begin
        if (!rst_n) begin
            up_rsp_valid <= 2'b00;
            up_rsp_rdata <= 32'd0;
        end else begin
            up_rsp_valid <= reg_rsp_valid;
            up_rsp_rdata <= ({32{reg_rsp_valid[0]}} & reg_rsp_rdata[31:0]) | ({32{reg_rsp_valid[1]}} & reg_rsp_rdata[63:32]);
        end
    end

endmodule
