module follow_delete_proof (
    input         tx_clk,
    input         tx_rst_n,
    input         running,
    input         scanning,
    input  [4:0]  tx_word,
    input  [45:0] even_data,
    input  [45:0] odd_data,
    input  [6:0]  write_pointer,
    input  [6:0]  occupancy,
    input  [5:0]  eb_target,
    input         lookahead_mark,
    input         lookahead_kind,
    input         comp_dec_valid,
    input  [3:0]  comp_dec_adj,
    input  [1:0]  comp_dec_tag,
    input         comp_rsp_valid,
    input         comp_rsp_apply,
    input  [1:0]  comp_rsp_tag
);

// a macro rather than a function, because read_slang joined the nets passed to one function
// (here comp_dec_adj and u_gold.word_arm_adjust) into one multiply driven net.
`define IN_RANGE(value) ($signed(value) >= -4 && $signed(value) <= 4)

    // the arbiter's side of the claim
    always @(*) begin
        assume (!comp_dec_valid || `IN_RANGE(comp_dec_adj));
    end

    wire [5:0]  lookahead_address;
    wire        comp_req_valid;
    wire        comp_req_poison;
    wire [7:0]  comp_err;
    wire        comp_active;
    wire        queue_error;
    wire        first_valid;
    wire        first_poison;
    wire        first_ready;
    wire [6:0]  first_word;
    wire [3:0]  first_adjust;
    wire        second_valid;
    wire        second_poison;
    wire        second_ready;
    wire [6:0]  second_word;
    wire [3:0]  second_adjust;

    wire [4:0]  even_address [0:1];
    wire [4:0]  odd_address [0:1];
    wire [6:0]  read_pointer [0:1];
    wire [1:0]  pop_count [0:1];
    wire        realign_error [0:1];
    wire [39:0] pay_data [0:1];
    wire [4:0]  pay_os [0:1];
    wire [4:0]  pay_poison [0:1];
    wire        pay_fill [0:1];
    wire [2:0]  skp_inserted [0:1];
    wire [2:0]  skp_deleted [0:1];

    // one client feeds both copies, as they see the same queue until some output of theirs
    // differs, and every output is compared below.
    comp_client u_client (
        .tx_clk            (tx_clk),
        .tx_rst_n          (tx_rst_n),
        .running           (running),
        .scanning          (scanning),
        .write_pointer     (write_pointer),
        .read_pointer      (read_pointer[0]),
        .occupancy         (occupancy),
        .eb_target         (eb_target),
        .lookahead_address (lookahead_address),
        .lookahead_mark    (lookahead_mark),
        .lookahead_kind    (lookahead_kind),
        .comp_req_valid    (comp_req_valid),
        .comp_req_poison   (comp_req_poison),
        .comp_err          (comp_err),
        .comp_active       (comp_active),
        .comp_dec_valid    (comp_dec_valid),
        .comp_dec_adj      (comp_dec_adj),
        .comp_dec_tag      (comp_dec_tag),
        .comp_rsp_valid    (comp_rsp_valid),
        .comp_rsp_apply    (comp_rsp_apply),
        .comp_rsp_tag      (comp_rsp_tag),
        .first_valid       (first_valid),
        .first_poison      (first_poison),
        .first_ready       (first_ready),
        .first_word        (first_word),
        .first_adjust      (first_adjust),
        .second_valid      (second_valid),
        .second_poison     (second_poison),
        .second_ready      (second_ready),
        .second_word       (second_word),
        .second_adjust     (second_adjust),
        .pop_count         (pop_count[0]),
        .queue_error       (queue_error)
    );

`define REALIGN_PORTS(k) \
        .tx_clk        (tx_clk), \
        .tx_rst_n      (tx_rst_n), \
        .tx_word       (tx_word), \
        .running       (running), \
        .even_data     (even_data), \
        .odd_data      (odd_data), \
        .even_address  (even_address[k]), \
        .odd_address   (odd_address[k]), \
        .read_pointer  (read_pointer[k]), \
        .first_valid   (first_valid), \
        .first_poison  (first_poison), \
        .first_ready   (first_ready), \
        .first_word    (first_word), \
        .first_adjust  (first_adjust), \
        .second_valid  (second_valid), \
        .second_poison (second_poison), \
        .second_ready  (second_ready), \
        .second_word   (second_word), \
        .second_adjust (second_adjust), \
        .pop_count     (pop_count[k]), \
        .realign_error (realign_error[k]), \
        .pay_data      (pay_data[k]), \
        .pay_os        (pay_os[k]), \
        .pay_poison    (pay_poison[k]), \
        .pay_fill      (pay_fill[k]), \
        .skp_inserted  (skp_inserted[k]), \
        .skp_deleted   (skp_deleted[k])

    tx_realign u_gold (
        `REALIGN_PORTS(0)
    );

    tx_realign_mutant u_mutant (
        `REALIGN_PORTS(1)
    );

    always @(*) begin
        assert (even_address[0] == even_address[1]);
        assert (odd_address[0] == odd_address[1]);
        assert (read_pointer[0] == read_pointer[1]);
        assert (pop_count[0] == pop_count[1]);
        assert (realign_error[0] == realign_error[1]);
        assert (pay_data[0] == pay_data[1]);
        assert (pay_os[0] == pay_os[1]);
        assert (pay_poison[0] == pay_poison[1]);
        assert (pay_fill[0] == pay_fill[1]);
        assert (skp_inserted[0] == skp_inserted[1]);
        assert (skp_deleted[0] == skp_deleted[1]);
    end

    // lemmas: the client holds only decided adjustments, the search keeps one of them, and so a
    // delete left over from a head is at most 3
    always @(*) begin
        assert (!u_client.decision_valid || `IN_RANGE(u_client.decision_value));
        assert (`IN_RANGE(u_client.decision_adjust[0]));
        assert (`IN_RANGE(u_client.decision_adjust[1]));
        assert (`IN_RANGE(u_client.decision_adjust[2]));
        assert (`IN_RANGE(u_client.decision_adjust[3]));
        assert (`IN_RANGE(first_adjust));
        assert (`IN_RANGE(second_adjust));
        assert (`IN_RANGE(u_gold.armed_adjust));
        assert (`IN_RANGE(u_gold.word_arm_adjust));
        assert (!u_gold.word_remainder[2]);
        assert (!u_gold.follow_amount[2]);
    end

`define SAME(name) assert (u_gold.name == u_mutant.name);

    // every register, as lemmas for the induction
    always @(*) begin
`define REALIGN(name) `SAME(name)
`include "realign_registers.svh"
`undef REALIGN
    end

endmodule
