`timescale 1ns/1ps
module four_state_top_tb;

    localparam [39:0] ALIGN_WORD = 40'hE2960F5CA3;

    reg  [7:0]   rx_clk = 8'd0;
    reg          tx_clk = 1'b0;
    reg          rst_n = 1'b0;
    reg  [7:0]   rx_rst_n = 8'd0;
    reg  [319:0] rx_data = 320'd0;
    wire [319:0] tx_data;
    wire [31:0]  cfg_out_data;
    wire [11:0]  scan_out;
    wire [7:0]   stat_lane_up;
    wire         cfg_in_ready;
    wire         cfg_out_valid;
    wire         stat_irq;

    integer seed = 7;
    integer cycle = 0;
    integer unknown = 0;
    integer frames [0:7];
    integer i;
    reg [15:0] flagged = 16'd0;

    // slice k takes rx_clk[k] and drives tx_data[40k+39:40k]
    rtmr_top dut (
        .a_rx_clk_00 (rx_clk[0]), .a_rx_rst_n_00 (rx_rst_n[0]), .a_rx_data_00 (rx_data[39:0]),    .b_tx_data_00 (tx_data[39:0]),
        .a_rx_clk_01 (rx_clk[1]), .a_rx_rst_n_01 (rx_rst_n[1]), .a_rx_data_01 (rx_data[79:40]),   .b_tx_data_01 (tx_data[79:40]),
        .b_rx_clk_00 (rx_clk[2]), .b_rx_rst_n_00 (rx_rst_n[2]), .b_rx_data_00 (rx_data[119:80]),  .a_tx_data_00 (tx_data[119:80]),
        .b_rx_clk_01 (rx_clk[3]), .b_rx_rst_n_01 (rx_rst_n[3]), .b_rx_data_01 (rx_data[159:120]), .a_tx_data_01 (tx_data[159:120]),
        .a_rx_clk_10 (rx_clk[4]), .a_rx_rst_n_10 (rx_rst_n[4]), .a_rx_data_10 (rx_data[199:160]), .b_tx_data_10 (tx_data[199:160]),
        .a_rx_clk_11 (rx_clk[5]), .a_rx_rst_n_11 (rx_rst_n[5]), .a_rx_data_11 (rx_data[239:200]), .b_tx_data_11 (tx_data[239:200]),
        .b_rx_clk_10 (rx_clk[6]), .b_rx_rst_n_10 (rx_rst_n[6]), .b_rx_data_10 (rx_data[279:240]), .a_tx_data_10 (tx_data[279:240]),
        .b_rx_clk_11 (rx_clk[7]), .b_rx_rst_n_11 (rx_rst_n[7]), .b_rx_data_11 (rx_data[319:280]), .a_tx_data_11 (tx_data[319:280]),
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
        for (k = 0; k < 8; k = k + 1) begin : g_lane
            initial begin
                #(0.1 * (k + 1));
                forever #0.5 rx_clk[k] = ~rx_clk[k];
            end

            always @(posedge rx_clk[k]) rx_data[40 * k +: 40] <= {$random(seed), $random(seed)};
        end
    endgenerate

    task watch;
        input integer id;
        input [8*16-1:0] name;
        input value;
        begin
            if (value === 1'bx && !flagged[id]) begin
                flagged[id] = 1'b1;
                unknown = unknown + 1;
                $display("unknown %0s (watch %0d) in cycle %0d after reset", name, id, cycle);
            end
        end
    endtask

    // each lane's output framing counts once its second alignment word is out
    always @(negedge tx_clk) begin
        if (rst_n) begin
            cycle = cycle + 1;
            watch(0, "cfg_in_ready", ^cfg_in_ready);
            watch(1, "cfg_out_valid", ^cfg_out_valid);
            watch(2, "stat_irq", ^stat_irq);
            watch(3, "stat_lane_up", ^stat_lane_up);
            watch(4, "scan_out", ^scan_out);
            for (i = 0; i < 8; i = i + 1) begin
                if (frames[i] >= 2) begin
                    watch(8 + i, "tx_data", ^tx_data[40 * i +: 40]);
                end
                if (tx_data[40 * i +: 40] === ALIGN_WORD) begin
                    frames[i] = frames[i] + 1;
                end
            end
        end
    end

    initial begin
        for (i = 0; i < 8; i = i + 1) begin
            frames[i] = 0;
        end
        repeat (20) @(posedge tx_clk);
        #0.2;
        rst_n = 1'b1;
        rx_rst_n = 8'hFF;
        repeat (300) @(posedge tx_clk);
        for (i = 0; i < 8; i = i + 1) begin
            if (frames[i] < 2) begin
                unknown = unknown + 1;
                $display("slice %0d sent %0d alignment words in 300 cycles", i, frames[i]);
            end
        end
        $display("RESULT rtmr_top %0d", unknown);
        $finish;
    end

endmodule
