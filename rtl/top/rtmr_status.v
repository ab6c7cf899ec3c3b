module rtmr_status (
    input             clk,
    input             rst_n,

    input      [7:0]  lane_up,
    input      [23:0] lane_event,
    input      [3:0]  unpaired_event,

    input             reg_req_valid,
    input             reg_req_write,
    input      [7:0]  reg_req_addr,
    input      [11:0] reg_req_wdata,
    output reg        reg_rsp_valid,
    output reg [31:0] reg_rsp_rdata,

    output reg [3:0]  comp_window,
    output reg [2:0]  comp_band,
    output reg        comp_enable,

    output reg        stat_irq,
    output reg [7:0]  stat_lane_up
);

    localparam [7:0] ADDR_ID            = 8'h00;
    localparam [7:0] ADDR_COMP_CTRL     = 8'h01;
    localparam [7:0] ADDR_EVENT_SUMMARY = 8'h02;
    localparam [7:0] ADDR_IRQ_MASK      = 8'h03;
    localparam [7:0] ADDR_LANE_UP       = 8'h04;

    localparam [31:0] TOP_ID = 32'h5254_4D52;

    reg  [23:0]  event_in;
    reg  [3:0]   unpaired_in;
    reg  [23:0]  events;
    reg  [63:0]  unpaired_count;
    reg  [11:0]  irq_mask;
    reg  [31:0]  read_value;

    wire         write;
    wire         read;
    wire         write_event;
    wire         write_unpaired;
    wire [11:0]  summary;
    wire [3:0]   unpaired_nonzero;

    // input register, the slices and pair channels are far from the north band
    always @(posedge clk) begin
        if (!rst_n) begin
            stat_lane_up <= 8'd0;
            event_in <= 24'd0;
            unpaired_in <= 4'd0;
        end else begin
            stat_lane_up <= lane_up;
            event_in <= lane_event;
            unpaired_in <= unpaired_event;
        end
    end

    assign write = reg_req_valid & reg_req_write;
    assign read = reg_req_valid & ~reg_req_write;
    assign write_event = write && reg_req_addr[7:3] == 5'b00001;
    assign write_unpaired = write && reg_req_addr[7:2] == 6'b000100;

    // controls
    always @(posedge clk) begin
        if (!rst_n) begin
            comp_window <= 4'd8;
            comp_band <= 3'd1;
            comp_enable <= 1'b1;
        end else if (write && reg_req_addr == ADDR_COMP_CTRL) begin
            comp_window <= reg_req_wdata[3:0];
            comp_band <= reg_req_wdata[6] ? 3'd3 : reg_req_wdata[6:4];
            comp_enable <= reg_req_wdata[8];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            irq_mask <= 12'd0;
        end else if (write && reg_req_addr == ADDR_IRQ_MASK) begin
            irq_mask <= reg_req_wdata[11:0];
        end
    end

    genvar k;

    // sticky lane events, a set wins over the clear
    generate
        for (k = 0; k < 8; k = k + 1) begin : gen_lane
            always @(posedge clk) begin
                if (!rst_n) begin
                    events[3 * k +: 3] <= 3'd0;
                end else if (write_event && reg_req_addr[2:0] == k) begin
                    events[3 * k +: 3] <= (events[3 * k +: 3] & ~reg_req_wdata[2:0]) | event_in[3 * k +: 3];
                end else begin
                    events[3 * k +: 3] <= events[3 * k +: 3] | event_in[3 * k +: 3];
                end
            end

            assign summary[k] = events[3 * k +: 3] != 3'd0;
        end
    endgenerate

    // unpaired counters, a clear wins over the increment
    generate
        for (k = 0; k < 4; k = k + 1) begin : gen_pair
            always @(posedge clk) begin
                if (!rst_n) begin
                    unpaired_count[16 * k +: 16] <= 16'd0;
                end else if (write_unpaired && reg_req_addr[1:0] == k) begin
                    unpaired_count[16 * k +: 16] <= 16'd0;
                end else if (unpaired_in[k] && unpaired_count[16 * k +: 16] != 16'hFFFF) begin
                    unpaired_count[16 * k +: 16] <= unpaired_count[16 * k +: 16] + 16'd1;
                end
            end

            assign unpaired_nonzero[k] = unpaired_count[16 * k +: 16] != 16'd0;
        end
    endgenerate

    // summary and interrupt
    assign summary[11:8] = unpaired_nonzero;

    always @(posedge clk) begin
        if (!rst_n) begin
            stat_irq <= 1'b0;
        end else begin
            stat_irq <= (summary & irq_mask) != 12'd0;
        end
    end

    // read data
    always @(*) begin
        read_value = 32'd0;
        case (reg_req_addr)
            ADDR_ID:            read_value = TOP_ID;
            ADDR_COMP_CTRL:     read_value = {23'd0, comp_enable, 1'b0, comp_band, comp_window};
            ADDR_EVENT_SUMMARY: read_value = {20'd0, summary};
            ADDR_IRQ_MASK:      read_value = {20'd0, irq_mask};
            ADDR_LANE_UP:       read_value = {24'd0, stat_lane_up};
            default: begin
                if (reg_req_addr[7:3] == 5'b00001) begin
                    read_value = {29'd0, events[3 * reg_req_addr[2:0] +: 3]};
                end else if (reg_req_addr[7:2] == 6'b000100) begin
                    read_value = {16'd0, unpaired_count[16 * reg_req_addr[1:0] +: 16]};
                end
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            reg_rsp_valid <= 1'b0;
            reg_rsp_rdata <= 32'd0;
        end else begin
            reg_rsp_valid <= reg_req_valid;
            reg_rsp_rdata <= read ? read_value : 32'd0;
        end
    end

endmodule
