`timescale 1ns/10ps
module scan_shift_top_tb;

    reg  [7:0]  rx_clk = 8'd0;
    reg         tx_clk = 1'b0;
    reg  [11:0] scan_in = 12'd0;
    wire [11:0] scan_out;
    wire [11:0] chain_clock = {{4{tx_clk}}, rx_clk};
    wire [319:0] tx_data;
    wire [31:0] cfg_out_data;
    wire [7:0]  stat_lane_up;
    wire        cfg_in_ready;
    wire        cfg_out_valid;
    wire        stat_irq;

    integer cycles;
    integer log;
    integer count [0:11];
    integer i;

    // slice k takes rx_clk[k]: a side for direction 0, b side for direction 1
    rtmr_top dut (
        .a_rx_clk_00 (rx_clk[0]), .a_rx_rst_n_00 (1'b1), .a_rx_data_00 (40'd0), .b_tx_data_00 (tx_data[39:0]),
        .a_rx_clk_01 (rx_clk[1]), .a_rx_rst_n_01 (1'b1), .a_rx_data_01 (40'd0), .b_tx_data_01 (tx_data[79:40]),
        .b_rx_clk_00 (rx_clk[2]), .b_rx_rst_n_00 (1'b1), .b_rx_data_00 (40'd0), .a_tx_data_00 (tx_data[119:80]),
        .b_rx_clk_01 (rx_clk[3]), .b_rx_rst_n_01 (1'b1), .b_rx_data_01 (40'd0), .a_tx_data_01 (tx_data[159:120]),
        .a_rx_clk_10 (rx_clk[4]), .a_rx_rst_n_10 (1'b1), .a_rx_data_10 (40'd0), .b_tx_data_10 (tx_data[199:160]),
        .a_rx_clk_11 (rx_clk[5]), .a_rx_rst_n_11 (1'b1), .a_rx_data_11 (40'd0), .b_tx_data_11 (tx_data[239:200]),
        .b_rx_clk_10 (rx_clk[6]), .b_rx_rst_n_10 (1'b1), .b_rx_data_10 (40'd0), .a_tx_data_10 (tx_data[279:240]),
        .b_rx_clk_11 (rx_clk[7]), .b_rx_rst_n_11 (1'b1), .b_rx_data_11 (40'd0), .a_tx_data_11 (tx_data[319:280]),
        .cfg_in_valid  (1'b0),
        .cfg_in_ready  (cfg_in_ready),
        .cfg_in_data   (32'd0),
        .cfg_out_valid (cfg_out_valid),
        .cfg_out_ready (1'b1),
        .cfg_out_data  (cfg_out_data),
        .tx_clk        (tx_clk),
        .rst_n         (1'b1),
        .stat_irq      (stat_irq),
        .stat_lane_up  (stat_lane_up),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // every clock at 100 MHz from its own port, receive clocks staggered by 0.5 ns
    always #5 tx_clk = ~tx_clk;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_rx
            initial begin
                #(0.5 * (k + 1));
                forever #5 rx_clk[k] = ~rx_clk[k];
            end
        end

        for (k = 0; k < 12; k = k + 1) begin : g_chain
            integer seed = k + 1;

            always @(negedge chain_clock[k]) scan_in[k] <= $random(seed);

            always @(posedge chain_clock[k]) begin
                $fwrite(log, "%0d %0d %b %b\n", k, count[k], scan_in[k], scan_out[k]);
                count[k] = count[k] + 1;
                if (k == 8 && count[k] > cycles) begin
                    $fclose(log);
                    $finish;
                end
            end
        end
    endgenerate

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
        for (i = 0; i < 12; i = i + 1) begin
            count[i] = 0;
        end
        log = $fopen("shift.log", "w");
    end

endmodule
