module correction_read_proof (
    input         rx_clk,
    input         rx_reset_n,
    input  [39:0] align_data,
    input  [4:0]  align_word,
    input         align_process,
    input         decode_valid,
    input  [1:0]  decode_status,
    input  [7:0]  decode_symbol,
    input  [7:0]  decode_value,
    input  [4:0]  decode_word,
    input  [2:0]  decode_lane,
    input  [7:0]  decode_os_first,
    input  [7:0]  decode_os_count,
    input         decode_first
);

    wire        eb_wr_valid [0:1];
    wire [39:0] eb_wr_data [0:1];
    wire [4:0]  eb_wr_os [0:1];
    wire        eb_wr_poison [0:1];
    wire        eb_wr_mark [0:1];
    wire        eb_wr_mark_poison [0:1];
    wire        eb_wr_first [0:1];
    wire        cw_done [0:1];
    wire [1:0]  cw_status [0:1];
    wire [14:0] cw_number [0:1];
    wire [7:0]  cw_symbol [0:1];
    wire [7:0]  cw_value [0:1];

`define CORRECT_PORTS(k) \
        .rx_clk            (rx_clk), \
        .rx_reset_n        (rx_reset_n), \
        .align_data        (align_data), \
        .align_word        (align_word), \
        .align_process     (align_process), \
        .decode_valid      (decode_valid), \
        .decode_status     (decode_status), \
        .decode_symbol     (decode_symbol), \
        .decode_value      (decode_value), \
        .decode_word       (decode_word), \
        .decode_lane       (decode_lane), \
        .decode_os_first   (decode_os_first), \
        .decode_os_count   (decode_os_count), \
        .decode_first      (decode_first), \
        .eb_wr_valid       (eb_wr_valid[k]), \
        .eb_wr_data        (eb_wr_data[k]), \
        .eb_wr_os          (eb_wr_os[k]), \
        .eb_wr_poison      (eb_wr_poison[k]), \
        .eb_wr_mark        (eb_wr_mark[k]), \
        .eb_wr_mark_poison (eb_wr_mark_poison[k]), \
        .eb_wr_first       (eb_wr_first[k]), \
        .cw_done           (cw_done[k]), \
        .cw_status         (cw_status[k]), \
        .cw_number         (cw_number[k]), \
        .cw_symbol         (cw_symbol[k]), \
        .cw_value          (cw_value[k])

    rx_correct u_gold (
        `CORRECT_PORTS(0)
    );

    rx_correct_mutant u_mutant (
        `CORRECT_PORTS(1)
    );

    // eb_ctrl writes eb_wr_data into the buffer only with eb_wr_valid, so the data must agree then
    always @(*) begin
        assert (eb_wr_valid[0] == eb_wr_valid[1]);
        assert (!eb_wr_valid[0] || eb_wr_data[0] == eb_wr_data[1]);
        assert (eb_wr_os[0] == eb_wr_os[1]);
        assert (eb_wr_poison[0] == eb_wr_poison[1]);
        assert (eb_wr_mark[0] == eb_wr_mark[1]);
        assert (eb_wr_mark_poison[0] == eb_wr_mark_poison[1]);
        assert (eb_wr_first[0] == eb_wr_first[1]);
        assert (cw_done[0] == cw_done[1]);
        assert (cw_status[0] == cw_status[1]);
        assert (cw_number[0] == cw_number[1]);
        assert (cw_symbol[0] == cw_symbol[1]);
        assert (cw_value[0] == cw_value[1]);
    end

    // Lemmas: the two hold the same state and buffer contents, and their read data agree after a
    // cycle in which the design reads, which is every cycle that feeds a valid buffer word.
    reg prev_active;

    always @(posedge rx_clk) begin
        prev_active <= u_gold.read_active;
    end

`define SAME(name) assert (u_gold.name == u_mutant.name);

    integer i;

    always @(*) begin
        assert (!prev_active || u_gold.read_data == u_mutant.read_data);
        assert (!u_gold.pending_valid || u_gold.read_data == u_mutant.read_data);
        for (i = 0; i < 64; i = i + 1) begin
            assert (u_gold.u_buffer.u_macro.mem[i] == u_mutant.u_buffer.u_macro.mem[i]);
        end
        `SAME(write_enable)
        `SAME(write_address)
        `SAME(write_data)
        `SAME(write_half)
        `SAME(previous_clear)
        `SAME(previous_poisoned)
        `SAME(read_active)
        `SAME(read_half)
        `SAME(read_word)
        `SAME(read_stream)
        `SAME(read_poison)
        `SAME(read_head)
        `SAME(read_conditional)
        `SAME(read_fix_word)
        `SAME(read_fix_pattern)
        `SAME(read_to_first)
        `SAME(read_to_end)
        `SAME(pending_valid)
        `SAME(pending_os)
        `SAME(pending_poison)
        `SAME(pending_mark)
        `SAME(pending_kind)
        `SAME(pending_first)
        `SAME(pending_fix)
    end

endmodule
