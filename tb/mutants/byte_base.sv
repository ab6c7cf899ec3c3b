module byte_base_proof (
    input         tx_clk,
    input         tx_rst_n,
    input  [39:0] pay_data,
    input  [4:0]  pay_os,
    input  [4:0]  pay_poison,
    input         pay_fill
);

    wire [4:0]  word_gold;
    wire [4:0]  word_mutant;
    wire [39:0] data_gold;
    wire [39:0] data_mutant;

    tx_encode u_gold (
        .tx_clk     (tx_clk),
        .tx_rst_n   (tx_rst_n),
        .tx_word    (word_gold),
        .pay_data   (pay_data),
        .pay_os     (pay_os),
        .pay_poison (pay_poison),
        .pay_fill   (pay_fill),
        .tx_data    (data_gold)
    );

    tx_encode_mutant u_mutant (
        .tx_clk     (tx_clk),
        .tx_rst_n   (tx_rst_n),
        .tx_word    (word_mutant),
        .pay_data   (pay_data),
        .pay_os     (pay_os),
        .pay_poison (pay_poison),
        .pay_fill   (pay_fill),
        .tx_data    (data_mutant)
    );

    always @(*) begin
        assert (word_gold == word_mutant);
        assert (data_gold == data_mutant);
    end

    // The two differ only in byte_base, from a transmit reset up to the codeword boundary that
    // clears it, and in those cycles no payload word is encoded. These lemmas make the proof
    // inductive.
    wire first_words = !u_gold.encode_payload
                    && (u_gold.word_count == 5'd0 && !u_gold.encode_boundary
                        || u_gold.word_count == 5'd1 && u_gold.encode_boundary);

    always @(*) begin
        assert (u_gold.byte_base == u_mutant.byte_base || first_words);
        assert (u_gold.word_count == u_mutant.word_count);
        assert (u_gold.encode_boundary == u_mutant.encode_boundary);
        assert (u_gold.encode_first == u_mutant.encode_first);
        assert (u_gold.encode_payload == u_mutant.encode_payload);
        assert (u_gold.encode_descriptor == u_mutant.encode_descriptor);
        assert (u_gold.encode_trailer == u_mutant.encode_trailer);
        assert (u_gold.encode_data == u_mutant.encode_data);
        assert (u_gold.encode_os == u_mutant.encode_os);
        assert (u_gold.encode_poison == u_mutant.encode_poison);
        assert (u_gold.encode_fill == u_mutant.encode_fill);
        assert (u_gold.idle == u_mutant.idle);
        assert (u_gold.cut == u_mutant.cut);
        assert (u_gold.poisoned == u_mutant.poisoned);
        assert (u_gold.os_seen == u_mutant.os_seen);
        assert (u_gold.os_first == u_mutant.os_first);
        assert (u_gold.os_count == u_mutant.os_count);
        assert (u_gold.crc == u_mutant.crc);
        assert (u_gold.parity == u_mutant.parity);
        assert (u_gold.select_alignment == u_mutant.select_alignment);
        assert (u_gold.select_payload == u_mutant.select_payload);
        assert (u_gold.select_descriptor == u_mutant.select_descriptor);
        assert (u_gold.select_trailer == u_mutant.select_trailer);
        assert (u_gold.select_data == u_mutant.select_data);
    end

endmodule
