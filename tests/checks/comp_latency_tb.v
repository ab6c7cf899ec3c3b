`timescale 1ns/1ps
module comp_latency_tb;

    reg  [7:0]   rx_clk = 8'd0;
    reg          tx_clk = 1'b0;
    reg          rst_n = 1'b0;
    reg  [39:0]  lane_data_0 = 40'd0;
    reg  [39:0]  lane_data_1 = 40'd0;
    wire [319:0] tx_data;
    wire [31:0]  cfg_out_data;
    wire [11:0]  scan_out;
    wire [7:0]   stat_lane_up;
    wire         cfg_in_ready;
    wire         cfg_out_valid;
    wire         stat_irq;

    reg  [39:0]  stream [0:4095];
    integer      words;
    integer      skew;
    integer      index_0 = 0;
    integer      index_1 = 0;
    integer      cycle = 0;
    integer      log;

    // pair 0 is slices 0 and 1 on a_rx_*_00 and a_rx_*_01; the other lanes idle on zeros
    rtmr_top dut (
        .a_rx_clk_00 (rx_clk[0]), .a_rx_rst_n_00 (rst_n), .a_rx_data_00 (lane_data_0), .b_tx_data_00 (tx_data[39:0]),
        .a_rx_clk_01 (rx_clk[1]), .a_rx_rst_n_01 (rst_n), .a_rx_data_01 (lane_data_1), .b_tx_data_01 (tx_data[79:40]),
        .b_rx_clk_00 (rx_clk[2]), .b_rx_rst_n_00 (rst_n), .b_rx_data_00 (40'd0), .a_tx_data_00 (tx_data[119:80]),
        .b_rx_clk_01 (rx_clk[3]), .b_rx_rst_n_01 (rst_n), .b_rx_data_01 (40'd0), .a_tx_data_01 (tx_data[159:120]),
        .a_rx_clk_10 (rx_clk[4]), .a_rx_rst_n_10 (rst_n), .a_rx_data_10 (40'd0), .b_tx_data_10 (tx_data[199:160]),
        .a_rx_clk_11 (rx_clk[5]), .a_rx_rst_n_11 (rst_n), .a_rx_data_11 (40'd0), .b_tx_data_11 (tx_data[239:200]),
        .b_rx_clk_10 (rx_clk[6]), .b_rx_rst_n_10 (rst_n), .b_rx_data_10 (40'd0), .a_tx_data_10 (tx_data[279:240]),
        .b_rx_clk_11 (rx_clk[7]), .b_rx_rst_n_11 (rst_n), .b_rx_data_11 (40'd0), .a_tx_data_11 (tx_data[319:280]),
        .cfg_in_valid  (1'b0),
        .cfg_in_ready  (cfg_in_ready),
        .cfg_in_data   (32'd0),
        .cfg_out_valid (cfg_out_valid),
        .cfg_out_ready (1'b1),
        .cfg_out_data  (cfg_out_data),
        .tx_clk        (tx_clk),
        .rst_n         (rst_n),
        .stat_irq      (stat_irq),
        .stat_lane_up  (stat_lane_up),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (12'd0),
        .scan_out      (scan_out)
    );

    always #0.5 tx_clk = ~tx_clk;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_clock
            initial begin
                #(0.3 + 0.05 * k);
                forever #0.5 rx_clk[k] = ~rx_clk[k];
            end
        end
    endgenerate

    // lane 1 carries the same codewords as lane 0, skew words later
    always @(posedge rx_clk[0]) begin
        if (rst_n && index_0 < words) begin
            lane_data_0 <= stream[index_0];
            index_0 <= index_0 + 1;
        end
    end

    always @(posedge rx_clk[1]) begin
        if (rst_n && index_1 < words + skew) begin
            lane_data_1 <= index_1 < skew ? 40'd0 : stream[index_1 - skew];
            index_1 <= index_1 + 1;
        end
    end

    // the pair's messages as both slices see them at their ports
    always @(posedge tx_clk) begin
        cycle = cycle + 1;
        if (dut.u_slice_0.comp_req_valid)
            $fwrite(log, "req 0 %0d %b\n", cycle, dut.u_slice_0.comp_req_poison);
        if (dut.u_slice_1.comp_req_valid)
            $fwrite(log, "req 1 %0d %b\n", cycle, dut.u_slice_1.comp_req_poison);
        if (dut.u_slice_0.comp_rsp_valid)
            $fwrite(log, "rsp 0 %0d %b %0d\n", cycle, dut.u_slice_0.comp_rsp_apply, dut.u_slice_0.comp_rsp_tag);
        if (dut.u_slice_1.comp_rsp_valid)
            $fwrite(log, "rsp 1 %0d %b %0d\n", cycle, dut.u_slice_1.comp_rsp_apply, dut.u_slice_1.comp_rsp_tag);
        if (dut.u_slice_0.comp_dec_valid)
            $fwrite(log, "dec 0 %0d %h %0d\n", cycle, dut.u_slice_0.comp_dec_adj, dut.u_slice_0.comp_dec_tag);
        if (dut.u_slice_1.comp_dec_valid)
            $fwrite(log, "dec 1 %0d %h %0d\n", cycle, dut.u_slice_1.comp_dec_adj, dut.u_slice_1.comp_dec_tag);
    end

    initial begin
        if (!$value$plusargs("skew=%d", skew)) skew = 3;
        if (!$value$plusargs("words=%d", words)) words = 0;
        $readmemh("stream.hex", stream);
        log = $fopen("messages.log", "w");
        repeat (20) @(posedge tx_clk);
        #0.2;
        rst_n = 1'b1;
        repeat (words + skew + 200) @(posedge tx_clk);
        $fclose(log);
        $finish;
    end

endmodule
