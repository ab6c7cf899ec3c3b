module even_bank_proof (
    input         tx_clk,
    input         tx_rst_n,
    input  [1:0]  state_choice,
    input  [4:0]  tx_word,
    input  [45:0] even_value,
    input  [45:0] even_idle_value,
    input  [45:0] odd_value,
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

    localparam [1:0] FLUSH = 2'd0;
    localparam [1:0] CLEAR = 2'd1;
    localparam [1:0] FILL  = 2'd2;
    localparam [1:0] RUN   = 2'd3;

    // restart state machine of eb_ctrl, free to take any of its moves
    reg  [1:0]  state;
    wire        scanning = state[1];
    wire        running = state == RUN;

    always @(*) begin
        case (state)
            FLUSH: assume (state_choice == FLUSH || state_choice == CLEAR);
            CLEAR: assume (state_choice != RUN);
            FILL: assume (state_choice != CLEAR);
            default: assume (state_choice == RUN || state_choice == FLUSH);
        endcase
    end

    always @(posedge tx_clk) begin
        state <= tx_rst_n ? state_choice : FLUSH;
    end

    // bank read registers: both lanes read the same entry while scanning, and the mutant also
    // reads while not scanning
    reg  [45:0] even_gold;
    reg  [45:0] even_mutant;
    reg  [45:0] odd_data;

    always @(posedge tx_clk) begin
        if (scanning) begin
            even_gold <= even_value;
            odd_data <= odd_value;
        end
        even_mutant <= scanning ? even_value : even_idle_value;
    end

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
    wire [5:0]  lookahead_address [0:1];
    wire        comp_req_valid [0:1];
    wire        comp_req_poison [0:1];
    wire [7:0]  comp_err [0:1];
    wire        comp_active [0:1];
    wire        queue_error [0:1];
    wire        first_valid [0:1];
    wire        first_poison [0:1];
    wire        first_ready [0:1];
    wire [6:0]  first_word [0:1];
    wire [3:0]  first_adjust [0:1];
    wire        second_valid [0:1];
    wire        second_poison [0:1];
    wire        second_ready [0:1];
    wire [6:0]  second_word [0:1];
    wire [3:0]  second_adjust [0:1];

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : lane
            comp_client u_comp_client (
                .tx_clk            (tx_clk),
                .tx_rst_n          (tx_rst_n),
                .running           (running),
                .scanning          (scanning),
                .write_pointer     (write_pointer),
                .read_pointer      (read_pointer[k]),
                .occupancy         (occupancy),
                .eb_target         (eb_target),
                .lookahead_address (lookahead_address[k]),
                .lookahead_mark    (lookahead_mark),
                .lookahead_kind    (lookahead_kind),
                .comp_req_valid    (comp_req_valid[k]),
                .comp_req_poison   (comp_req_poison[k]),
                .comp_err          (comp_err[k]),
                .comp_active       (comp_active[k]),
                .comp_dec_valid    (comp_dec_valid),
                .comp_dec_adj      (comp_dec_adj),
                .comp_dec_tag      (comp_dec_tag),
                .comp_rsp_valid    (comp_rsp_valid),
                .comp_rsp_apply    (comp_rsp_apply),
                .comp_rsp_tag      (comp_rsp_tag),
                .first_valid       (first_valid[k]),
                .first_poison      (first_poison[k]),
                .first_ready       (first_ready[k]),
                .first_word        (first_word[k]),
                .first_adjust      (first_adjust[k]),
                .second_valid      (second_valid[k]),
                .second_poison     (second_poison[k]),
                .second_ready      (second_ready[k]),
                .second_word       (second_word[k]),
                .second_adjust     (second_adjust[k]),
                .pop_count         (pop_count[k]),
                .queue_error       (queue_error[k])
            );

            tx_realign u_tx_realign (
                .tx_clk        (tx_clk),
                .tx_rst_n      (tx_rst_n),
                .tx_word       (tx_word),
                .running       (running),
                .even_data     (k == 0 ? even_gold : even_mutant),
                .odd_data      (odd_data),
                .even_address  (even_address[k]),
                .odd_address   (odd_address[k]),
                .read_pointer  (read_pointer[k]),
                .first_valid   (first_valid[k]),
                .first_poison  (first_poison[k]),
                .first_ready   (first_ready[k]),
                .first_word    (first_word[k]),
                .first_adjust  (first_adjust[k]),
                .second_valid  (second_valid[k]),
                .second_poison (second_poison[k]),
                .second_ready  (second_ready[k]),
                .second_word   (second_word[k]),
                .second_adjust (second_adjust[k]),
                .pop_count     (pop_count[k]),
                .realign_error (realign_error[k]),
                .pay_data      (pay_data[k]),
                .pay_os        (pay_os[k]),
                .pay_poison    (pay_poison[k]),
                .pay_fill      (pay_fill[k]),
                .skp_inserted  (skp_inserted[k]),
                .skp_deleted   (skp_deleted[k])
            );
        end
    endgenerate

    // The lemmas below make the proof inductive: the two lanes hold the same state throughout,
    // and their even words differ only after a cycle out of FILL and RUN, when the lanes are not
    // running, hold no request and no carried delete.
    reg prev_scanning;

    always @(posedge tx_clk) begin
        prev_scanning <= scanning;
    end

`define SAME_REALIGN(name) assert (lane[0].u_tx_realign.name == lane[1].u_tx_realign.name);
`define SAME_CLIENT(name) assert (lane[0].u_comp_client.name == lane[1].u_comp_client.name);

    always @(*) begin
        assert (!prev_scanning || even_gold == even_mutant);
        assert (prev_scanning || state != RUN);
        assert (prev_scanning || lane[0].u_comp_client.count == 3'd0);
        assert (prev_scanning || !lane[0].u_tx_realign.carry_valid);
        assert (prev_scanning || !lane[0].u_tx_realign.armed);
        assert (prev_scanning || !lane[0].u_tx_realign.follow_valid);
`define REALIGN(name) `SAME_REALIGN(name)
`include "realign_registers.svh"
`undef REALIGN
        `SAME_REALIGN(read_pointer)
        `SAME_REALIGN(pay_data)
        `SAME_REALIGN(pay_os)
        `SAME_REALIGN(pay_poison)
        `SAME_REALIGN(pay_fill)
        `SAME_REALIGN(skp_inserted)
        `SAME_REALIGN(skp_deleted)
        `SAME_REALIGN(realign_error)
`define CLIENT(name) `SAME_CLIENT(name)
`include "client_registers.svh"
`undef CLIENT
    end

    // everything the pair drives towards the buffer, the encoder, the registers and the pins
    always @(*) begin
        assert (even_address[0] == even_address[1]);
        assert (odd_address[0] == odd_address[1]);
        assert (read_pointer[0] == read_pointer[1]);
        assert (realign_error[0] == realign_error[1]);
        assert (pay_data[0] == pay_data[1]);
        assert (pay_os[0] == pay_os[1]);
        assert (pay_poison[0] == pay_poison[1]);
        assert (pay_fill[0] == pay_fill[1]);
        assert (skp_inserted[0] == skp_inserted[1]);
        assert (skp_deleted[0] == skp_deleted[1]);
        assert (lookahead_address[0] == lookahead_address[1]);
        assert (comp_req_valid[0] == comp_req_valid[1]);
        assert (comp_req_poison[0] == comp_req_poison[1]);
        assert (comp_err[0] == comp_err[1]);
        assert (comp_active[0] == comp_active[1]);
        assert (queue_error[0] == queue_error[1]);
    end

endmodule
