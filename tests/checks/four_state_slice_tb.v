`timescale 1ns/1ps
module four_state_slice_tb;

    localparam [39:0] ALIGN_WORD = 40'hE2960F5CA3;

    reg         rx_clk = 1'b0;
    reg         tx_clk = 1'b0;
    reg         rx_rst_n = 1'b0;
    reg         tx_rst_n = 1'b0;
    reg  [39:0] rx_data = 40'd0;
    wire [39:0] tx_data;
    wire [31:0] reg_rsp_rdata;
    wire [7:0]  comp_err;
    wire [2:0]  stat_event;
    wire [1:0]  scan_out;
    wire        reg_rsp_valid;
    wire        comp_req_valid;
    wire        comp_req_poison;
    wire        comp_active;
    wire        stat_lane_up;

    integer seed = 5;
    integer cycle = 0;
    integer frames = 0;
    integer unknown = 0;
    reg [15:0] flagged = 16'd0;

    rtmr_slice dut (
        .rx_clk          (rx_clk),
        .rx_rst_n        (rx_rst_n),
        .rx_data         (rx_data),
        .tx_clk          (tx_clk),
        .tx_rst_n        (tx_rst_n),
        .tx_data         (tx_data),
        .reg_req_valid   (1'b0),
        .reg_req_write   (1'b0),
        .reg_req_addr    (6'd0),
        .reg_req_wdata   (32'd0),
        .reg_rsp_valid   (reg_rsp_valid),
        .reg_rsp_rdata   (reg_rsp_rdata),
        .comp_req_valid  (comp_req_valid),
        .comp_req_poison (comp_req_poison),
        .comp_err        (comp_err),
        .comp_active     (comp_active),
        .comp_dec_valid  (1'b0),
        .comp_dec_adj    (4'd0),
        .comp_dec_tag    (2'd0),
        .comp_rsp_valid  (1'b0),
        .comp_rsp_apply  (1'b0),
        .comp_rsp_tag    (2'd0),
        .stat_lane_up    (stat_lane_up),
        .stat_event      (stat_event),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (2'b00),
        .scan_out        (scan_out)
    );

    always #0.5 tx_clk = ~tx_clk;

    initial begin
        #0.3;
        forever #0.5 rx_clk = ~rx_clk;
    end

    always @(posedge rx_clk) rx_data <= {$random(seed), $random(seed)};

    task watch;
        input integer id;
        input [8*16-1:0] name;
        input value;
        begin
            if (value === 1'bx && !flagged[id]) begin
                flagged[id] = 1'b1;
                unknown = unknown + 1;
                $display("unknown %0s in cycle %0d after reset", name, cycle);
            end
        end
    endtask

    // output framing counts once its second alignment word is out
    always @(negedge tx_clk) begin
        if (tx_rst_n) begin
            cycle = cycle + 1;
            watch(0, "reg_rsp_valid", ^reg_rsp_valid);
            watch(1, "comp_req_valid", ^comp_req_valid);
            watch(2, "comp_active", ^comp_active);
            watch(3, "stat_lane_up", ^stat_lane_up);
            watch(4, "stat_event", ^stat_event);
            watch(5, "scan_out", ^scan_out);
            if (frames >= 2) begin
                watch(6, "tx_data", ^tx_data);
            end
            if (tx_data === ALIGN_WORD) begin
                frames = frames + 1;
            end
        end
    end

    initial begin
        repeat (20) @(posedge tx_clk);
        #0.2;
        rx_rst_n = 1'b1;
        tx_rst_n = 1'b1;
        repeat (300) @(posedge tx_clk);
        if (frames < 2) begin
            unknown = unknown + 1;
            $display("tx_data sent %0d alignment words in 300 cycles", frames);
        end
        $display("RESULT rtmr_slice %0d", unknown);
        $finish;
    end

endmodule
