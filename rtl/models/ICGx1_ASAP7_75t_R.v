module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latched;

    // transparent while CLK is low
    /* verilator lint_off LATCH */
    always @(*) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latched;

endmodule
