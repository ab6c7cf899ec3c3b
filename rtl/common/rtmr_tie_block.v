module rtmr_tie_block #(
    parameter             WIDTH = 16,
    parameter [WIDTH-1:0] VALUE = {WIDTH{1'b0}}
) (
    output [WIDTH-1:0] value
);

    // One tie-high and one tie-low cell per bit, side by side, with the bit on the cell
    // that its value names. A metal-only change moves one connection to flip a bit.
    genvar index;
    generate
        for (index = 0; index < WIDTH; index = index + 1) begin : g_bit
            wire high;
            wire low;

            (* keep *)
            TIEHIx1_ASAP7_75t_R u_high (
                .H (high)
            );

            (* keep *)
            TIELOx1_ASAP7_75t_R u_low (
                .L (low)
            );

            assign value[index] = VALUE[index] ? high : low;
        end
    endgenerate

endmodule
