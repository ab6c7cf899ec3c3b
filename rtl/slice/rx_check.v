module rx_check (
    input             rx_clk,
    input             rx_reset_n,
    input      [39:0] align_data,
    input      [4:0]  align_word,
    input             align_process,
    input             align_first,
    output reg        check_valid,
    output reg [31:0] check_syndromes,
    output reg [31:0] check_crc,
    output reg [31:0] check_crc_received,
    output reg [15:0] check_descriptor,
    output reg        check_first
);

    wire        first_word;
    wire        payload_word;
    wire        descriptor_word;
    wire        last_word;
    wire [31:0] syndrome_state;
    wire [31:0] syndrome_next;
    wire [31:0] crc_state;
    wire [31:0] crc_payload;
    wire [31:0] crc_descriptor;

    assign first_word = align_word == 5'd1;
    assign payload_word = align_word != 5'd0 && align_word <= 5'd29;
    assign descriptor_word = align_word == 5'd30;
    assign last_word = align_word == 5'd31;

    // syndromes over words 1 to 31
    assign syndrome_state = first_word ? 32'd0 : check_syndromes;

    rx_syndrome_next u_syndrome (
        .syndromes      (syndrome_state),
        .data           (align_data),
        .next_syndromes (syndrome_next)
    );

    always @(posedge rx_clk) begin
        if (align_process && align_word != 5'd0) begin
            check_syndromes <= syndrome_next;
        end
    end

    // crc over payload and descriptor
    assign crc_state = first_word ? 32'hFFFF_FFFF : check_crc;

    crc32_next_40 u_crc_payload (
        .state      (crc_state),
        .data       (align_data),
        .next_state (crc_payload)
    );

    crc32_next_16 u_crc_descriptor (
        .state      (check_crc),
        .data       (align_data[15:0]),
        .next_state (crc_descriptor)
    );

    always @(posedge rx_clk) begin
        if (align_process && payload_word) begin
            check_crc <= crc_payload;
        end else if (align_process && descriptor_word) begin
            check_crc <= crc_descriptor;
        end
    end

    // received descriptor and crc
    always @(posedge rx_clk) begin
        if (align_process && descriptor_word) begin
            check_descriptor <= align_data[15:0];
            check_crc_received[31:8] <= {align_data[23:16], align_data[31:24], align_data[39:32]};
        end
        if (align_process && last_word) begin
            check_crc_received[7:0] <= align_data[7:0];
            check_first <= align_first;
        end
    end

    always @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= align_process && last_word;
        end
    end

endmodule
