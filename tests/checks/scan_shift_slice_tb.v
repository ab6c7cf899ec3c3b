`timescale 1ns/10ps
module scan_shift_slice_tb;

    reg        rx_clk = 1'b0;
    reg        tx_clk = 1'b0;
    reg  [1:0] scan_in = 2'b00;
    wire [1:0] scan_out;
    wire [39:0] tx_data;
    wire [31:0] reg_rsp_rdata;
    wire [7:0] comp_err;
    wire [2:0] stat_event;
    wire       reg_rsp_valid;
    wire       comp_req_valid;
    wire       comp_req_poison;
    wire       comp_active;
    wire       stat_lane_up;

    integer cycles;
    integer log;
    integer seed_rx;
    integer seed_tx;
    integer count_rx = 0;
    integer count_tx = 0;

    rtmr_slice dut (
        .rx_clk          (rx_clk),
        .rx_rst_n        (1'b1),
        .rx_data         (40'd0),
        .tx_clk          (tx_clk),
        .tx_rst_n        (1'b1),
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
        .scan_en         (1'b1),
        .test_mode       (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // shift clocks at 100 MHz, the receive clock 3 ns behind
    always #5 tx_clk = ~tx_clk;

    initial begin
        #3;
        forever #5 rx_clk = ~rx_clk;
    end

    // new scan data at the falling edge, sampled with the output at the rising edge
    always @(negedge rx_clk) scan_in[0] <= $random(seed_rx);
    always @(negedge tx_clk) scan_in[1] <= $random(seed_tx);

    always @(posedge rx_clk) begin
        $fwrite(log, "0 %0d %b %b\n", count_rx, scan_in[0], scan_out[0]);
        count_rx = count_rx + 1;
    end

    always @(posedge tx_clk) begin
        $fwrite(log, "1 %0d %b %b\n", count_tx, scan_in[1], scan_out[1]);
        count_tx = count_tx + 1;
        if (count_tx > cycles) begin
            $fclose(log);
            $finish;
        end
    end

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
        seed_rx = 1;
        seed_tx = 2;
        log = $fopen("shift.log", "w");
    end

endmodule
