module slice_counter #(
    parameter WIDTH = 16,
    parameter INCREMENT_BITS = 1,
    parameter SATURATE = 1
) (
    input                       clk,
    input                       rst_n,
    input                       scan_en,
    input                       clear,
    input  [INCREMENT_BITS-1:0] increment,
    output reg [WIDTH-1:0]      value
);

    wire [WIDTH:0] sum;
    wire           full;
    wire           load;
    wire           counter_clk;

    assign sum = {1'b0, value} + {{(WIDTH + 1 - INCREMENT_BITS){1'b0}}, increment};
    assign full = SATURATE != 0 && sum[WIDTH];
    assign load = !rst_n || clear || (increment != {INCREMENT_BITS{1'b0}} && !(SATURATE != 0 && &value));

    rtmr_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
    );

    // clear wins over a same-cycle increment
    always @(posedge counter_clk) begin
        if (!rst_n || clear) begin
            value <= {WIDTH{1'b0}};
        end else if (full) begin
            value <= {WIDTH{1'b1}};
        end else begin
            value <= sum[WIDTH-1:0];
        end
    end

endmodule
