module tx_encode (
    input             tx_clk,
    input             tx_rst_n,
    output     [4:0]  tx_word,
    input      [39:0] pay_data,
    input      [4:0]  pay_os,
    input      [4:0]  pay_poison,
    input             pay_fill,
    output reg [39:0] tx_data
);

    localparam [39:0] ALIGNMENT_WORD = 40'hE2_96_0F_5C_A3;

    reg [4:0] word_count;

    reg        encode_boundary;
    reg        encode_first;
    reg        encode_payload;
    reg        encode_descriptor;
    reg        encode_trailer;
    reg [39:0] encode_data;
    reg [4:0]  encode_os;
    reg [4:0]  encode_poison;
    reg        encode_fill;

    reg        idle;
    reg        cut;
    reg        poisoned;
    reg        os_seen;
    reg [7:0]  os_first;
    reg [7:0]  os_count;
    reg [7:0]  byte_base;
    reg [31:0] crc;
    reg [31:0] parity;

    reg        select_alignment;
    reg        select_payload;
    reg        select_descriptor;
    reg        select_trailer;
    reg [39:0] select_data;

    reg [2:0]  os_lowest;
    reg [2:0]  os_number;

    wire        blank;
    wire        cut_now;
    wire [39:0] data_sent;
    wire [4:0]  os_sent;
    wire        any_os;
    wire [7:0]  first_byte;
    wire [31:0] crc_sent;
    wire [31:0] crc_payload;
    wire [31:0] crc_descriptor;
    wire [31:0] parity_payload;
    wire [31:0] parity_trailer;

    // output word counter
    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            word_count <= 5'd0;
        end else begin
            word_count <= word_count + 5'd1;
        end
    end

    assign tx_word = word_count;

    // input register
    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            encode_boundary <= 1'b0;
            encode_first <= 1'b0;
            encode_payload <= 1'b0;
            encode_descriptor <= 1'b0;
            encode_trailer <= 1'b0;
        end else begin
            encode_boundary <= word_count == 5'd0;
            encode_first <= word_count == 5'd1;
            encode_payload <= word_count != 5'd0 && word_count <= 5'd29;
            encode_descriptor <= word_count == 5'd30;
            encode_trailer <= word_count == 5'd31;
        end
    end

    always @(posedge tx_clk) begin
        encode_data <= pay_data;
        encode_os <= pay_os;
        encode_poison <= pay_poison;
        encode_fill <= pay_fill;
    end

    // idle and cut-off payload
    assign blank = encode_fill | cut | (idle & ~encode_first);
    assign cut_now = (cut | encode_fill) & ~(encode_first | idle);
    assign data_sent = blank ? 40'd0 : encode_data;
    assign os_sent = blank ? 5'd0 : encode_os;
    assign any_os = |os_sent;

    always @(*) begin
        casez (os_sent)
            5'b????1: os_lowest = 3'd0;
            5'b???10: os_lowest = 3'd1;
            5'b??100: os_lowest = 3'd2;
            5'b?1000: os_lowest = 3'd3;
            default: os_lowest = 3'd4;
        endcase
    end

    always @(*) begin
        os_number = {2'd0, os_sent[0]} + {2'd0, os_sent[1]} + {2'd0, os_sent[2]} + {2'd0, os_sent[3]} + {2'd0, os_sent[4]};
    end

    // codeword state
    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            idle <= 1'b0;
        end else if (encode_first) begin
            idle <= encode_fill;
        end
    end

    always @(posedge tx_clk) begin
        if (!tx_rst_n || encode_boundary) begin
            cut <= 1'b0;
            poisoned <= 1'b0;
            os_seen <= 1'b0;
            os_first <= 8'd0;
            os_count <= 8'd0;
            byte_base <= 8'd0;
        end else if (encode_payload) begin
            cut <= cut_now;
            poisoned <= poisoned | cut_now | (~blank & |encode_poison);
            os_seen <= os_seen | any_os;
            if (!os_seen && any_os) begin
                os_first <= byte_base + {5'd0, os_lowest};
            end
            os_count <= os_count + {5'd0, os_number};
            byte_base <= byte_base + 8'd5;
        end
    end

    // descriptor and check bytes
    assign first_byte = idle ? 8'hFF : os_first;
    assign crc_sent = crc ^ {32{poisoned}};

    crc32_next_40 u_crc_payload (
        .state      (crc),
        .data       (data_sent),
        .next_state (crc_payload)
    );

    crc32_next_16 u_crc_descriptor (
        .state      (crc),
        .data       ({os_count, first_byte}),
        .next_state (crc_descriptor)
    );

    rs_parity_next_40 u_parity_payload (
        .state      (parity),
        .data       (data_sent),
        .next_state (parity_payload)
    );

    rs_parity_next_48 u_parity_trailer (
        .state      (parity),
        .data       ({crc_sent[7:0], crc_sent[15:8], crc_sent[23:16], crc_sent[31:24], os_count, first_byte}),
        .next_state (parity_trailer)
    );

    always @(posedge tx_clk) begin
        if (!tx_rst_n || encode_boundary) begin
            crc <= 32'hFFFF_FFFF;
        end else if (encode_payload) begin
            crc <= crc_payload;
        end else if (encode_descriptor) begin
            crc <= crc_descriptor;
        end
    end

    always @(posedge tx_clk) begin
        if (!tx_rst_n || encode_boundary) begin
            parity <= 32'd0;
        end else if (encode_payload) begin
            parity <= parity_payload;
        end else if (encode_trailer) begin
            parity <= parity_trailer;
        end
    end

    // output select
    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            select_alignment <= 1'b0;
            select_payload <= 1'b0;
            select_descriptor <= 1'b0;
            select_trailer <= 1'b0;
        end else begin
            select_alignment <= encode_boundary;
            select_payload <= encode_payload;
            select_descriptor <= encode_descriptor;
            select_trailer <= encode_trailer;
        end
    end

    always @(posedge tx_clk) begin
        select_data <= data_sent;
    end

    // output register
    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            tx_data <= 40'd0;
        end else begin
            tx_data <= ({40{select_alignment}} & ALIGNMENT_WORD)
                     | ({40{select_payload}} & select_data)
                     | ({40{select_descriptor}} & {crc_sent[15:8], crc_sent[23:16], crc_sent[31:24], os_count, first_byte})
                     | ({40{select_trailer}} & {parity[7:0], parity[15:8], parity[23:16], parity[31:24], crc_sent[7:0]});
        end
    end

endmodule
