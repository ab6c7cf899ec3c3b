module tx_realign (
    input             tx_clk,
    input             tx_rst_n,
    input      [4:0]  tx_word,
    input             running,

    input      [45:0] even_data,
    input      [45:0] odd_data,
    output     [4:0]  even_address,
    output     [4:0]  odd_address,
    output reg [6:0]  read_pointer,

    input             first_valid,
    input             first_poison,
    input             first_ready,
    input      [6:0]  first_word,
    input      [3:0]  first_adjust,
    input             second_valid,
    input             second_poison,
    input             second_ready,
    input      [6:0]  second_word,
    input      [3:0]  second_adjust,
    output     [1:0]  pop_count,

    output reg        realign_error,
    output reg [39:0] pay_data,
    output reg [4:0]  pay_os,
    output reg [4:0]  pay_poison,
    output reg        pay_fill,
    output reg [2:0]  skp_inserted,
    output reg [2:0]  skp_deleted
);

    // a byte travels as {poison, os flag, data}
    localparam [9:0] FIXED_SKP = {1'b1, 1'b0, 8'hB5};
    localparam [9:0] RUN_SKP   = {1'b0, 1'b1, 8'hB5};
    localparam [6:0] FIXED_PLACE_WORD = 7'd28;
    localparam [4:0] SEARCH_WORDS = 5'd28;

    integer k;
    integer b;

    // held bytes and the word at the read pointer

    reg  [79:0] held;
    reg  [3:0]  level;

    reg         armed;
    reg  [3:0]  armed_adjust;
    reg  [4:0]  armed_left;
    reg         carry_valid;
    reg  [2:0]  carry_amount;
    reg  [6:0]  carry_word;
    reg         follow_valid;
    reg  [2:0]  follow_amount;

    reg  [3:0]  word_length;
    reg  [2:0]  word_front_insert;
    reg  [2:0]  word_front_delete;
    reg  [2:0]  word_inserted;
    reg  [2:0]  word_deleted;
    reg  [2:0]  word_remainder;
    reg  [2:0]  word_carry_amount;
    reg  [3:0]  word_arm_adjust;
    reg         word_pop;
    reg         word_arm;
    reg         word_disarm;
    reg         word_tick;
    reg         word_carry_set;
    reg         word_carry_clear;
    reg         word_error;
    reg         word_following_blocked;
    reg         word_following_arm;
    reg         word_unknown;
    reg         word_searching;

    wire [45:0] current_entry;
    wire [45:0] following_entry;
    reg  [49:0] current_bytes;
    reg  [49:0] following_bytes;

    // bank mux
    assign current_entry = read_pointer[0] ? odd_data : even_data;
    assign following_entry = read_pointer[0] ? even_data : odd_data;

    always @(*) begin
        for (b = 0; b < 5; b = b + 1) begin
            current_bytes[b * 10 +: 10] = {current_entry[45], current_entry[40 + b], current_entry[b * 8 +: 8]};
            following_bytes[b * 10 +: 10] = {following_entry[45], following_entry[40 + b], following_entry[b * 8 +: 8]};
        end
    end

    // consumption

    wire        payload_next;
    wire        take;
    wire        short;
    wire [6:0]  pointer_plus1;
    wire [6:0]  pointer_plus2;
    wire        take_two;
    wire        starve;
    wire        following_arm;
    wire [3:0]  following_adjust;
    wire        following_ready;
    wire        following_carry;
    wire [2:0]  following_shift;
    wire [3:0]  following_length;
    wire [3:0]  added;
    wire [3:0]  level_next;

    assign payload_next = running && tx_word <= 5'd28;
    assign take = payload_next && level < 4'd5;
    assign short = {1'b0, level} + {1'b0, word_length} < 5'd5;
    assign pointer_plus1 = read_pointer + 7'd1;
    assign pointer_plus2 = read_pointer + 7'd2;

    // distance of each adjustment place from the read pointer
    wire [6:0]  first_distance;
    wire [6:0]  second_distance;
    wire [6:0]  carry_distance;

    assign first_distance = first_word - read_pointer;
    assign second_distance = second_word - read_pointer;
    assign carry_distance = carry_word - read_pointer;

    // a short word takes the next one along, unless that one has an adjustment of its own
    assign take_two = take && short && !word_following_blocked;
    assign starve = take && short && word_following_blocked;

    // an ordered-set mark word may follow a short word, and then only arms the search
    assign following_arm = take_two && word_following_arm;
    assign following_adjust = word_pop ? second_adjust : first_adjust;
    assign following_ready = word_pop ? second_ready : first_ready;

    assign pop_count = {1'b0, take && word_pop} + {1'b0, following_arm};

    // a delete left over at the end of the word continues into the next, unless that one is poisoned
    assign following_carry = word_remainder != 3'd0 && following_entry[45];
    assign following_shift = following_carry ? 3'd0 : word_remainder;
    assign following_length = 4'd5 - {1'b0, following_shift};

    assign added = !take ? 4'd0
                 : take_two ? word_length + following_length
                 : word_length;
    assign level_next = payload_next ? level + added - 4'd5 : level;

    // the word after its own adjustment, the next word after a continued delete, then both after the held bytes;
    // a next word follows only a short word, and a word is taken only with fewer than 5 bytes held
    reg  [89:0]  word_bytes;
    reg  [49:0]  following_shifted;
    reg  [99:0]  joined;
    reg  [129:0] stream;
    integer      j;

    wire [31:0]  insert_wide = {29'd0, word_front_insert};
    wire [31:0]  delete_wide = {29'd0, word_front_delete};
    wire [31:0]  shift_wide = {29'd0, following_shift};
    wire [31:0]  length_wide = {28'd0, word_length};
    wire [31:0]  level_wide = {28'd0, level};

    always @(*) begin
        for (k = 0; k < 9; k = k + 1) begin
            word_bytes[k * 10 +: 10] = RUN_SKP;
            for (j = 0; j < 5; j = j + 1) begin
                if (k + delete_wide == j + insert_wide) begin
                    word_bytes[k * 10 +: 10] = current_bytes[j * 10 +: 10];
                end
            end
            if (k < insert_wide) begin
                word_bytes[k * 10 +: 10] = FIXED_SKP;
            end
        end
    end

    always @(*) begin
        for (k = 0; k < 5; k = k + 1) begin
            following_shifted[k * 10 +: 10] = 10'd0;
            for (j = k; j < 5; j = j + 1) begin
                if (j - k == shift_wide) begin
                    following_shifted[k * 10 +: 10] = following_bytes[j * 10 +: 10];
                end
            end
        end
    end

    always @(*) begin
        for (k = 0; k < 10; k = k + 1) begin
            joined[k * 10 +: 10] = 10'd0;
            for (j = 0; j < 5; j = j + 1) begin
                if (k >= j && k - j == length_wide && k - j < 5) begin
                    joined[k * 10 +: 10] = following_shifted[j * 10 +: 10];
                end
            end
            if (k < 9 && k < length_wide) begin
                joined[k * 10 +: 10] = word_bytes[(k % 9) * 10 +: 10];
            end
        end
    end

    always @(*) begin
        for (k = 0; k < 13; k = k + 1) begin
            stream[k * 10 +: 10] = 10'd0;
            for (j = 0; j < 10; j = j + 1) begin
                if (k >= j && k - j == level_wide && k - j < 5) begin
                    stream[k * 10 +: 10] = joined[j * 10 +: 10];
                end
            end
            if (k < 8 && k < level_wide) begin
                stream[k * 10 +: 10] = held[(k % 8) * 10 +: 10];
            end
        end
    end

    always @(posedge tx_clk) begin
        if (!tx_rst_n || !running) begin
            level <= 4'd0;
        end else begin
            level <= level_next;
        end
    end

    always @(posedge tx_clk) begin
        if (payload_next) begin
            held <= stream[129:50];
        end
    end

    // payload word for the encoder, loaded the cycle before it is taken
    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            pay_fill <= 1'b1;
            pay_data <= 40'd0;
            pay_os <= 5'd0;
            pay_poison <= 5'd0;
        end else if (tx_word <= 5'd28) begin
            pay_fill <= !running;
            for (b = 0; b < 5; b = b + 1) begin
                pay_data[b * 8 +: 8] <= running ? stream[b * 10 +: 8] : 8'd0;
                pay_os[b] <= running && stream[b * 10 + 8];
                pay_poison[b] <= running && stream[b * 10 + 9];
            end
        end
    end

    // read pointer, and the bank addresses of its next value, since the banks register the address
    wire [4:0]  base;
    wire [4:0]  base_plus1;
    wire [4:0]  base_odd;
    wire [4:0]  base_plus1_odd;

    assign base = read_pointer[5:1];
    assign base_plus1 = base + 5'd1;
    assign base_odd = read_pointer[0] ? base_plus1 : base;
    assign base_plus1_odd = read_pointer[0] ? base + 5'd2 : base_plus1;

    assign even_address = !running ? 5'd0
                        : take_two ? base_plus1_odd
                        : take ? base_plus1
                        : base_odd;
    assign odd_address = !running ? 5'd0
                       : take_two ? base_plus1
                       : take ? base_odd
                       : base;

    always @(posedge tx_clk) begin
        if (!tx_rst_n || !running) begin
            read_pointer <= 7'd0;
        end else if (take_two) begin
            read_pointer <= pointer_plus2;
        end else if (take) begin
            read_pointer <= pointer_plus1;
        end
    end

    // adjustment state after this cycle

    reg         armed_next;
    reg  [3:0]  armed_adjust_next;
    reg  [4:0]  armed_left_next;
    reg         carry_valid_next;
    reg  [2:0]  carry_amount_next;
    reg  [6:0]  carry_word_next;
    reg         follow_valid_next;
    reg  [2:0]  follow_amount_next;

    always @(*) begin
        armed_next = armed;
        armed_adjust_next = armed_adjust;
        armed_left_next = armed_left;
        if (!running) begin
            armed_next = 1'b0;
        end else if (following_arm) begin
            armed_next = following_adjust != 4'd0;
            armed_adjust_next = following_adjust;
            armed_left_next = SEARCH_WORDS;
        end else if (take && word_arm) begin
            armed_next = 1'b1;
            armed_adjust_next = word_arm_adjust;
            armed_left_next = SEARCH_WORDS;
        end else if (take && word_disarm) begin
            armed_next = 1'b0;
        end else if (take && word_tick) begin
            armed_next = armed_left != 5'd1;
            armed_left_next = armed_left - 5'd1;
        end
    end

    wire [6:0]  carry_place;

    assign carry_place = (take_two ? pointer_plus1 : read_pointer) + FIXED_PLACE_WORD;

    always @(*) begin
        carry_valid_next = carry_valid;
        carry_amount_next = carry_amount;
        carry_word_next = carry_word;
        if (!running) begin
            carry_valid_next = 1'b0;
        end else if (take && word_carry_set) begin
            carry_valid_next = 1'b1;
            carry_amount_next = word_carry_amount;
            carry_word_next = carry_place;
        end else if (take_two && following_carry) begin
            carry_valid_next = 1'b1;
            carry_amount_next = word_remainder;
            carry_word_next = carry_place;
        end else if (take && word_carry_clear) begin
            carry_valid_next = 1'b0;
        end
    end

    always @(*) begin
        follow_valid_next = follow_valid;
        follow_amount_next = follow_amount;
        if (!running) begin
            follow_valid_next = 1'b0;
        end else if (take) begin
            follow_valid_next = !take_two && word_remainder != 3'd0;
            follow_amount_next = word_remainder;
        end
    end

    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            armed <= 1'b0;
            armed_adjust <= 4'd0;
            armed_left <= 5'd0;
            carry_valid <= 1'b0;
            carry_amount <= 3'd0;
            carry_word <= 7'd0;
            follow_valid <= 1'b0;
            follow_amount <= 3'd0;
        end else begin
            armed <= armed_next;
            armed_adjust <= armed_adjust_next;
            armed_left <= armed_left_next;
            carry_valid <= carry_valid_next;
            carry_amount <= carry_amount_next;
            carry_word <= carry_word_next;
            follow_valid <= follow_valid_next;
            follow_amount <= follow_amount_next;
        end
    end

    // the next word at the read pointer and what it will need

    reg  [4:0]  next_flags;
    reg         next_poison;
    reg         next_known;
    reg         match;
    reg         carry_hit;
    wire        popped;
    wire        entry_poison;
    wire        entry_ready;
    wire [3:0]  entry_adjust;

    assign popped = take && word_pop;
    assign entry_poison = popped ? second_poison : first_poison;
    assign entry_ready = popped ? second_ready : first_ready;
    assign entry_adjust = popped ? second_adjust : first_adjust;

    reg         next_following_blocked;
    reg         next_following_arm;
    reg         first_here;
    reg         second_here;
    reg         carry_here;
    reg         first_after;
    reg         second_after;
    reg         carry_after;

    always @(*) begin
        if (take_two) begin
            next_flags = 5'd0;
            next_poison = 1'b0;
            next_known = 1'b0;
        end else if (take) begin
            next_flags = following_entry[44:40];
            next_poison = following_entry[45];
            next_known = 1'b1;
        end else begin
            next_flags = current_entry[44:40];
            next_poison = current_entry[45];
            next_known = 1'b1;
        end
        if (take_two) begin
            first_here = first_distance == 7'd2;
            second_here = second_distance == 7'd2;
            carry_here = carry_distance == 7'd2;
            first_after = first_distance == 7'd3;
            second_after = second_distance == 7'd3;
            carry_after = carry_distance == 7'd3;
        end else if (take) begin
            first_here = first_distance == 7'd1;
            second_here = second_distance == 7'd1;
            carry_here = carry_distance == 7'd1;
            first_after = first_distance == 7'd2;
            second_after = second_distance == 7'd2;
            carry_after = carry_distance == 7'd2;
        end else begin
            first_here = first_distance == 7'd0;
            second_here = second_distance == 7'd0;
            carry_here = carry_distance == 7'd0;
            first_after = first_distance == 7'd1;
            second_after = second_distance == 7'd1;
            carry_after = carry_distance == 7'd1;
        end
        match = popped ? second_valid && second_here : first_valid && first_here;
        carry_hit = carry_valid && carry_here && !(take && word_carry_clear);
        next_following_arm = first_valid && !first_poison && first_after
                          || second_valid && !second_poison && second_after;
        next_following_blocked = first_valid && first_poison && first_after
                              || second_valid && second_poison && second_after
                              || carry_valid && carry_after;
    end

    reg         fix;
    reg         os_here;
    reg         head_found;
    reg  [3:0]  head_adjust;
    reg  [4:0]  fix_amount;
    reg  [2:0]  removal;
    reg  [2:0]  wanted;
    reg  [2:0]  room;
    reg  [2:0]  trimmed;

    reg  [3:0]  length_next;
    reg  [2:0]  front_insert_next;
    reg  [2:0]  front_delete_next;
    reg  [2:0]  inserted_next;
    reg  [2:0]  deleted_next;
    reg  [2:0]  remainder_next;
    reg  [2:0]  carry_amount_word;
    reg         arm_next;
    reg         disarm_next;
    reg         tick_next;
    reg         carry_set_next;
    reg         error_next;

    always @(*) begin
        fix = (match && entry_poison) || carry_hit;
        os_here = match && !entry_poison;
        head_adjust = os_here ? entry_adjust : armed_adjust_next;
        head_found = (os_here || armed_next) && next_known && next_flags != 5'd0;
        fix_amount = (match && entry_poison ? {entry_adjust[3], entry_adjust} : 5'd0)
                   - (carry_hit ? {2'd0, carry_amount} : 5'd0);
        removal = fix_amount[4] && fix_amount < 5'd27 ? 3'd5 : 3'd0 - fix_amount[2:0];
        wanted = 3'd0 - head_adjust[2:0];
        casez (next_flags)
            5'b????1: room = 3'd5;
            5'b???10: room = 3'd4;
            5'b??100: room = 3'd3;
            5'b?1000: room = 3'd2;
            default: room = 3'd1;
        endcase
        trimmed = wanted < room ? wanted : room;

        length_next = 4'd5;
        front_insert_next = 3'd0;
        front_delete_next = 3'd0;
        inserted_next = 3'd0;
        deleted_next = 3'd0;
        remainder_next = 3'd0;
        carry_amount_word = follow_amount_next;
        arm_next = 1'b0;
        disarm_next = 1'b0;
        tick_next = 1'b0;
        carry_set_next = 1'b0;
        error_next = match && !entry_ready;

        if (fix) begin
            if (fix_amount[4]) begin
                front_delete_next = removal;
                length_next = 4'd5 - {1'b0, removal};
                deleted_next = removal;
            end else if (fix_amount != 5'd0) begin
                front_insert_next = fix_amount[2:0];
                length_next = 4'd5 + fix_amount[3:0];
                inserted_next = fix_amount[2:0];
            end
        end else if (head_found) begin
            // every byte from the head to the end of its word is a SKP, so an insert is appended and a delete shortens the word
            disarm_next = 1'b1;
            if (head_adjust[3]) begin
                length_next = 4'd5 - {1'b0, trimmed};
                deleted_next = trimmed;
                remainder_next = wanted - trimmed;
            end else if (head_adjust != 4'd0) begin
                length_next = 4'd5 + head_adjust;
                inserted_next = head_adjust[2:0];
            end
        end else if (os_here) begin
            arm_next = head_adjust != 4'd0;
            disarm_next = head_adjust == 4'd0;
        end else if (armed_next) begin
            tick_next = 1'b1;
        end else if (follow_valid_next) begin
            if (next_poison) begin
                carry_set_next = 1'b1;
            end else begin
                front_delete_next = follow_amount_next;
                length_next = 4'd5 - {1'b0, follow_amount_next};
                deleted_next = follow_amount_next;
            end
        end
    end

    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            word_length <= 4'd5;
            word_front_insert <= 3'd0;
            word_front_delete <= 3'd0;
            word_inserted <= 3'd0;
            word_deleted <= 3'd0;
            word_remainder <= 3'd0;
            word_carry_amount <= 3'd0;
            word_arm_adjust <= 4'd0;
            word_pop <= 1'b0;
            word_arm <= 1'b0;
            word_disarm <= 1'b0;
            word_tick <= 1'b0;
            word_carry_set <= 1'b0;
            word_carry_clear <= 1'b0;
            word_error <= 1'b0;
            word_following_blocked <= 1'b0;
            word_following_arm <= 1'b0;
            word_unknown <= 1'b0;
            word_searching <= 1'b0;
        end else begin
            word_length <= length_next;
            word_front_insert <= front_insert_next;
            word_front_delete <= front_delete_next;
            word_inserted <= inserted_next;
            word_deleted <= deleted_next;
            word_remainder <= remainder_next;
            word_carry_amount <= carry_amount_word;
            word_arm_adjust <= head_adjust;
            word_pop <= match;
            word_arm <= arm_next;
            word_disarm <= disarm_next;
            word_tick <= tick_next;
            word_carry_set <= carry_set_next;
            word_carry_clear <= carry_hit;
            word_error <= error_next;
            word_following_blocked <= next_following_blocked;
            word_following_arm <= next_following_arm;
            word_unknown <= !next_known;
            word_searching <= os_here || armed_next;
        end
    end

    // counts and errors
    always @(posedge tx_clk) begin
        if (!tx_rst_n) begin
            skp_inserted <= 3'd0;
            skp_deleted <= 3'd0;
            realign_error <= 1'b0;
        end else begin
            skp_inserted <= take ? word_inserted : 3'd0;
            skp_deleted <= (take ? word_deleted : 3'd0) + (take_two && !following_carry ? word_remainder : 3'd0);
            realign_error <= take && (word_error || starve)
                          || following_arm && (!following_ready || following_entry[44:40] != 5'd0)
                          || take && word_unknown && word_searching && current_entry[44:40] != 5'd0;
        end
    end

endmodule
