module rx_decode (
    input             rx_clk,
    input             rx_reset_n,
    input             ctl_correct_en,
    input             check_valid,
    input      [31:0] check_syndromes,
    input      [31:0] check_crc,
    input      [31:0] check_crc_received,
    input      [15:0] check_descriptor,
    input             check_first,
    output reg        decode_valid,
    output reg [1:0]  decode_status,
    output reg [7:0]  decode_symbol,
    output reg [7:0]  decode_value,
    output reg [4:0]  decode_word,
    output reg [2:0]  decode_lane,
    output reg [7:0]  decode_os_first,
    output reg [7:0]  decode_os_count,
    output reg        decode_first
);

    localparam [1:0] CLEAN = 2'd0;
    localparam [1:0] CORRECTED = 2'd1;
    localparam [1:0] UNCORRECTABLE = 2'd2;

    wire [7:0]  syndrome0;
    wire [7:0]  syndrome1;
    wire [7:0]  syndrome2;
    wire [7:0]  syndrome3;
    wire [7:0]  log_input;
    wire [7:0]  log_output;
    wire [7:0]  square1;
    wire [7:0]  square2;
    wire [7:0]  product02;
    wire [7:0]  product13;

    reg         test_valid;
    reg  [7:0]  test_log0;
    reg  [7:0]  test_syndrome1;
    reg         test_single;
    reg         test_any_nonzero;
    reg  [31:0] test_crc_difference;
    reg  [7:0]  test_value;
    reg  [15:0] test_descriptor;
    reg         test_first;

    wire [8:0]  log_difference;

    reg         locate_valid;
    reg  [7:0]  locate_symbol;
    reg         locate_single;
    reg         locate_any_nonzero;
    reg         locate_crc_clean;
    reg  [31:0] locate_crc_difference;
    reg  [7:0]  locate_value;
    reg  [15:0] locate_descriptor;
    reg         locate_first;

    wire [4:0]  rom_word;
    wire [2:0]  rom_lane;
    wire [31:0] rom_factor;

    reg         place_valid;
    reg  [7:0]  place_symbol;
    reg  [4:0]  place_word;
    reg  [2:0]  place_lane;
    reg  [31:0] place_factor;
    reg         place_fixable;
    reg         place_data_byte;
    reg         place_any_nonzero;
    reg         place_crc_clean;
    reg  [31:0] place_crc_difference;
    reg  [7:0]  place_value;
    reg  [15:0] place_descriptor;
    reg         place_first;

    wire [31:0] crc_delta;
    reg  [31:0] received_fix;
    wire [31:0] residue;

    reg         fix_valid;
    reg  [7:0]  fix_symbol;
    reg  [4:0]  fix_word;
    reg  [2:0]  fix_lane;
    reg         fix_payload;
    reg         fix_fixable;
    reg         fix_crc_ok;
    reg         fix_any_nonzero;
    reg         fix_crc_clean;
    reg  [7:0]  fix_value;
    reg  [15:0] fix_descriptor;
    reg         fix_first;

    reg  [1:0]  status;

    // syndrome tests
    assign syndrome0 = check_syndromes[7:0];
    assign syndrome1 = check_syndromes[15:8];
    assign syndrome2 = check_syndromes[23:16];
    assign syndrome3 = check_syndromes[31:24];

    // one log table serves S0 in this stage and S1 in the next
    assign log_input = check_valid ? syndrome0 : test_syndrome1;

    gf_log_rom u_log (
        .value (log_input),
        .log   (log_output)
    );

    gf_square u_square1 (
        .value  (syndrome1),
        .square (square1)
    );

    gf_square u_square2 (
        .value  (syndrome2),
        .square (square2)
    );

    gf_mul u_product02 (
        .a       (syndrome0),
        .b       (syndrome2),
        .product (product02)
    );

    gf_mul u_product13 (
        .a       (syndrome1),
        .b       (syndrome3),
        .product (product13)
    );

    // hold the tests between codewords so the later stages stay quiet
    always @(posedge rx_clk) begin
        if (check_valid) begin
            test_log0 <= log_output;
            test_syndrome1 <= syndrome1;
            test_single <= syndrome0 != 8'd0 && syndrome1 != 8'd0 && syndrome2 != 8'd0 && syndrome3 != 8'd0
                         && square1 == product02 && square2 == product13;
            test_any_nonzero <= check_syndromes != 32'd0;
            test_crc_difference <= check_crc ^ check_crc_received;
            test_value <= syndrome0;
            test_descriptor <= check_descriptor;
            test_first <= check_first;
        end
    end

    // error location as log(S1) - log(S0) modulo 255
    assign log_difference = {1'b0, log_output} - {1'b0, test_log0};

    always @(posedge rx_clk) begin
        locate_symbol <= log_difference[8] ? log_difference[7:0] - 8'd1 : log_difference[7:0];
        locate_single <= test_single;
        locate_any_nonzero <= test_any_nonzero;
        locate_crc_clean <= test_crc_difference == 32'd0;
        locate_crc_difference <= test_crc_difference;
        locate_value <= test_value;
        locate_descriptor <= test_descriptor;
        locate_first <= test_first;
    end

    // symbol place and crc factor
    rx_symbol_rom u_symbol_rom (
        .symbol     (locate_symbol),
        .word       (rom_word),
        .lane       (rom_lane),
        .crc_factor (rom_factor)
    );

    always @(posedge rx_clk) begin
        place_symbol <= locate_symbol;
        place_word <= rom_word;
        place_lane <= rom_lane;
        place_factor <= rom_factor;
        place_fixable <= locate_single && locate_symbol <= 8'd154 && ctl_correct_en;
        place_data_byte <= locate_symbol >= 8'd8;
        place_any_nonzero <= locate_any_nonzero;
        place_crc_clean <= locate_crc_clean;
        place_crc_difference <= locate_crc_difference;
        place_value <= locate_value;
        place_descriptor <= locate_descriptor;
        place_first <= locate_first;
    end

    // crc fix-up
    rx_crc_delta u_crc_delta (
        .value  (place_value),
        .factor (place_factor),
        .delta  (crc_delta)
    );

    // an error in a received crc byte changes the reference, not the computed crc
    always @(*) begin
        if (place_symbol[7:2] == 6'd1) begin
            received_fix = {24'd0, place_value} << {place_symbol[1:0], 3'd0};
        end else begin
            received_fix = 32'd0;
        end
    end

    assign residue = place_crc_difference ^ (place_data_byte ? crc_delta : 32'd0) ^ received_fix;

    always @(posedge rx_clk) begin
        fix_symbol <= place_symbol;
        fix_word <= place_word;
        fix_lane <= place_lane;
        fix_payload <= place_word <= 5'd29;
        fix_fixable <= place_fixable;
        fix_crc_ok <= residue == 32'd0;
        fix_any_nonzero <= place_any_nonzero;
        fix_crc_clean <= place_crc_clean;
        fix_value <= place_value;
        fix_first <= place_first;
        fix_descriptor[7:0] <= place_descriptor[7:0] ^ (place_fixable && place_symbol == 8'd9 ? place_value : 8'd0);
        fix_descriptor[15:8] <= place_descriptor[15:8] ^ (place_fixable && place_symbol == 8'd8 ? place_value : 8'd0);
    end

    // verdict
    always @(*) begin
        if (!fix_any_nonzero) begin
            status = fix_crc_clean ? CLEAN : UNCORRECTABLE;
        end else if (fix_fixable && fix_crc_ok) begin
            status = CORRECTED;
        end else begin
            status = UNCORRECTABLE;
        end
    end

    always @(posedge rx_clk) begin
        decode_status <= status;
        decode_symbol <= status == CORRECTED ? fix_symbol : 8'd0;
        decode_value <= status == CORRECTED ? fix_value : 8'd0;
        decode_word <= status == CORRECTED && fix_payload ? fix_word : 5'd0;
        decode_lane <= fix_lane;
        decode_os_first <= fix_descriptor[7:0];
        decode_os_count <= fix_descriptor[15:8];
        decode_first <= fix_first;
    end

    // valid pipeline
    always @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            test_valid <= 1'b0;
            locate_valid <= 1'b0;
            place_valid <= 1'b0;
            fix_valid <= 1'b0;
            decode_valid <= 1'b0;
        end else begin
            test_valid <= check_valid;
            locate_valid <= test_valid;
            place_valid <= locate_valid;
            fix_valid <= place_valid;
            decode_valid <= fix_valid;
        end
    end

endmodule
