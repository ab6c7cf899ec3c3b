module rx_correct (
    input             rx_clk,
    input             rx_reset_n,
    input      [39:0] align_data,
    input      [4:0]  align_word,
    input             align_process,
    input             decode_valid,
    input      [1:0]  decode_status,
    input      [7:0]  decode_symbol,
    input      [7:0]  decode_value,
    input      [4:0]  decode_word,
    input      [2:0]  decode_lane,
    input      [7:0]  decode_os_first,
    input      [7:0]  decode_os_count,
    input             decode_first,
    output reg        eb_wr_valid,
    output reg [39:0] eb_wr_data,
    output reg [4:0]  eb_wr_os,
    output reg        eb_wr_poison,
    output reg        eb_wr_mark,
    output reg        eb_wr_mark_poison,
    output reg        eb_wr_first,
    output reg        cw_done,
    output reg [1:0]  cw_status,
    output reg [14:0] cw_number,
    output reg [7:0]  cw_symbol,
    output reg [7:0]  cw_value
);

    localparam [1:0] UNCORRECTABLE = 2'd2;

    reg         write_enable;
    reg  [5:0]  write_address;
    reg  [39:0] write_data;
    reg         write_half;

    wire        good;
    wire        count_nonzero;
    wire [8:0]  os_end;
    wire        last_flagged;
    wire        head;
    wire        conditional;

    reg         previous_clear;
    reg         previous_poisoned;

    reg         read_active;
    reg         read_half;
    reg  [4:0]  read_word;
    reg         read_poison;
    reg         read_head;
    reg         read_conditional;
    reg  [4:0]  read_fix_word;
    reg  [39:0] read_fix_pattern;
    reg  [9:0]  read_to_first;
    reg  [10:0] read_to_end;

    // bits 63:40 of the buffer are written as zero
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [4:0]  flags;

    reg         pending_valid;
    reg  [4:0]  pending_os;
    reg         pending_poison;
    reg         pending_mark;
    reg         pending_kind;
    reg         pending_first;
    reg         pending_fix;

    integer b;

    // buffer write
    always @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            write_enable <= 1'b0;
            write_half <= 1'b0;
        end else begin
            write_enable <= align_process && align_word != 5'd0 && align_word <= 5'd29;
            if (align_process && align_word == 5'd31) begin
                write_half <= ~write_half;
            end
        end
    end

    always @(posedge rx_clk) begin
        write_address <= {write_half, align_word};
        write_data <= align_data;
    end

    rtmr_sram_64x64 u_buffer (
        .write_clk     (rx_clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    ({24'd0, write_data}),
        .read_clk      (rx_clk),
        .read_enable   (read_active),
        .read_address  ({read_half, read_word}),
        .read_data     (read_data)
    );

    // codeword verdict
    assign good = decode_status != UNCORRECTABLE;
    assign count_nonzero = decode_os_count != 8'd0;
    assign os_end = {1'b0, decode_os_first} + {1'b0, decode_os_count};
    assign last_flagged = count_nonzero && decode_os_first <= 8'd144 && os_end >= 9'd145;

    // a run at byte 0 is a new head only after a good codeword whose last byte was not flagged, or at lock
    assign head = good && count_nonzero && decode_os_first <= 8'd144 && (decode_os_first != 8'd0 || previous_clear || decode_first);

    // A part at byte 0 after a poisoned codeword is either the tail of a run that the
    // poisoned codeword hid or a new run. It gets a conditional mark, and the transmit
    // side requests for it only if the poisoned codeword's own request applied nothing.
    // A new run holds at least nine bytes; a part shorter than six is left unmarked
    // because the shifter places an insert after a first word that must be all SKP.
    assign conditional = good && decode_os_count >= 8'd6 && decode_os_first == 8'd0 && previous_poisoned && !decode_first;

    always @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            previous_clear <= 1'b0;
            previous_poisoned <= 1'b0;
        end else if (decode_valid) begin
            previous_clear <= good && !last_flagged;
            previous_poisoned <= !good;
        end
    end

    always @(posedge rx_clk) begin
        if (decode_valid) begin
            read_poison <= !good;
            read_head <= head;
            read_conditional <= conditional;
            read_fix_word <= decode_word;
            read_fix_pattern <= {32'd0, decode_value} << {decode_lane, 3'd0};
            read_to_first <= {2'd0, decode_os_first};
            read_to_end <= {2'd0, os_end};
        end else if (read_active) begin
            read_to_first <= read_to_first - 10'd5;
            read_to_end <= read_to_end - 11'd5;
        end
    end

    // readout
    always @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            read_active <= 1'b0;
            read_half <= 1'b0;
            read_word <= 5'd1;
        end else if (decode_valid) begin
            read_active <= 1'b1;
            read_word <= 5'd1;
        end else if (read_active) begin
            read_word <= read_word + 5'd1;
            if (read_word == 5'd29) begin
                read_active <= 1'b0;
                read_half <= ~read_half;
            end
        end
    end

    // ordered-set flags and marks
    always @(*) begin
        for (b = 0; b < 5; b = b + 1) begin
            flags[b] = !read_poison
                     && (read_to_first[9] || read_to_first[8:0] <= b[8:0])
                     && !read_to_end[10] && read_to_end[9:0] > b[9:0];
        end
    end

    always @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= read_active;
        end
    end

    always @(posedge rx_clk) begin
        pending_os <= flags;
        pending_poison <= read_poison;
        pending_mark <= read_word == 5'd1 && (read_poison || read_head);
        pending_kind <= read_word == 5'd1 && (read_poison || read_conditional);
        pending_first <= read_word == 5'd1;
        pending_fix <= read_word == read_fix_word;
    end

    // buffer stream
    always @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            eb_wr_valid <= 1'b0;
            eb_wr_os <= 5'd0;
            eb_wr_poison <= 1'b0;
            eb_wr_mark <= 1'b0;
            eb_wr_mark_poison <= 1'b0;
            eb_wr_first <= 1'b0;
        end else begin
            eb_wr_valid <= pending_valid;
            eb_wr_os <= pending_os & {5{pending_valid}};
            eb_wr_poison <= pending_valid && pending_poison;
            eb_wr_mark <= pending_valid && pending_mark;
            eb_wr_mark_poison <= pending_valid && pending_kind;
            eb_wr_first <= pending_valid && pending_first;
        end
    end

    always @(posedge rx_clk) begin
        eb_wr_data <= read_data[39:0] ^ (pending_fix ? read_fix_pattern : 40'd0);
    end

    // codeword record
    always @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            cw_done <= 1'b0;
            cw_status <= 2'd0;
            cw_number <= 15'd0;
            cw_symbol <= 8'd0;
            cw_value <= 8'd0;
        end else begin
            cw_done <= decode_valid;
            if (decode_valid) begin
                cw_status <= decode_status;
                cw_number <= decode_first ? 15'd0 : cw_number + 15'd1;
                cw_symbol <= decode_symbol;
                cw_value <= decode_value;
            end
        end
    end

endmodule
