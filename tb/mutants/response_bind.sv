module response_bind_proof (
    input         tx_clk,
    input         tx_rst_n,
    input         running,
    input         scanning,
    input  [6:0]  write_pointer,
    input  [6:0]  read_pointer,
    input  [6:0]  occupancy,
    input  [5:0]  eb_target,
    input         lookahead_mark,
    input         lookahead_kind,
    input         comp_dec_valid,
    input  [3:0]  comp_dec_adj,
    input  [1:0]  comp_dec_tag,
    input         comp_rsp_valid,
    input         comp_rsp_apply,
    input  [1:0]  comp_rsp_tag,
    input  [1:0]  pop_count
);

    // lane 0 is the design, lane 1 the slot 3 condition stuck at 1, lane 2 the bind forced
    wire [5:0]  lookahead_address [0:2];
    wire        comp_req_valid [0:2];
    wire        comp_req_poison [0:2];
    wire [7:0]  comp_err [0:2];
    wire        comp_active [0:2];
    wire        first_valid [0:2];
    wire        first_poison [0:2];
    wire        first_ready [0:2];
    wire [6:0]  first_word [0:2];
    wire [3:0]  first_adjust [0:2];
    wire        second_valid [0:2];
    wire        second_poison [0:2];
    wire        second_ready [0:2];
    wire [6:0]  second_word [0:2];
    wire [3:0]  second_adjust [0:2];
    wire        queue_error [0:2];

`define CLIENT_PORTS(k) \
        .tx_clk            (tx_clk), \
        .tx_rst_n          (tx_rst_n), \
        .running           (running), \
        .scanning          (scanning), \
        .write_pointer     (write_pointer), \
        .read_pointer      (read_pointer), \
        .occupancy         (occupancy), \
        .eb_target         (eb_target), \
        .lookahead_address (lookahead_address[k]), \
        .lookahead_mark    (lookahead_mark), \
        .lookahead_kind    (lookahead_kind), \
        .comp_req_valid    (comp_req_valid[k]), \
        .comp_req_poison   (comp_req_poison[k]), \
        .comp_err          (comp_err[k]), \
        .comp_active       (comp_active[k]), \
        .comp_dec_valid    (comp_dec_valid), \
        .comp_dec_adj      (comp_dec_adj), \
        .comp_dec_tag      (comp_dec_tag), \
        .comp_rsp_valid    (comp_rsp_valid), \
        .comp_rsp_apply    (comp_rsp_apply), \
        .comp_rsp_tag      (comp_rsp_tag), \
        .first_valid       (first_valid[k]), \
        .first_poison      (first_poison[k]), \
        .first_ready       (first_ready[k]), \
        .first_word        (first_word[k]), \
        .first_adjust      (first_adjust[k]), \
        .second_valid      (second_valid[k]), \
        .second_poison     (second_poison[k]), \
        .second_ready      (second_ready[k]), \
        .second_word       (second_word[k]), \
        .second_adjust     (second_adjust[k]), \
        .pop_count         (pop_count), \
        .queue_error       (queue_error[k])

    comp_client u_gold (
        `CLIENT_PORTS(0)
    );

    comp_client_slot3 u_slot3 (
        `CLIENT_PORTS(1)
    );

    comp_client_bind u_bind (
        `CLIENT_PORTS(2)
    );

    // the lane runs only while it scans, and every response answers a request whose entry waits
    always @(*) begin
        assume (scanning || !running);
        assume (!(running && u_gold.response_valid) || u_gold.response_binds);
    end

`define SAME(name) \
        assert (u_gold.name == u_slot3.name); \
        assert (u_gold.name == u_bind.name);

    // outputs, and every register as a lemma for the induction
    always @(*) begin
        `SAME(lookahead_address)
        `SAME(comp_req_valid)
        `SAME(comp_req_poison)
        `SAME(comp_err)
        `SAME(comp_active)
        `SAME(first_valid)
        `SAME(first_poison)
        `SAME(first_ready)
        `SAME(first_word)
        `SAME(first_adjust)
        `SAME(second_valid)
        `SAME(second_poison)
        `SAME(second_ready)
        `SAME(second_word)
        `SAME(second_adjust)
        `SAME(queue_error)
`define CLIENT(name) `SAME(name)
`include "client_registers.svh"
`undef CLIENT
    end

endmodule
