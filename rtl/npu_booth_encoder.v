// ============================================================================
// npu_booth_encoder.v : radix-4 Booth recoding of a signed multiplier
// ============================================================================

module npu_booth_encoder #(
    parameter WIDTH  = 8,
    parameter DIGITS = (WIDTH + 1) / 2
) (
    input  wire [WIDTH-1:0]  multiplier,
    output wire [DIGITS-1:0] one,
    output wire [DIGITS-1:0] two,
    output wire [DIGITS-1:0] negative
);

    // Multiplier with a zero below bit 0 and its sign repeated above
    wire [2*DIGITS+WIDTH+1:0] extended;
    wire [2*DIGITS:0]         padded;

    assign extended = {{(2 * DIGITS + 1){multiplier[WIDTH-1]}}, multiplier, 1'b0};
    assign padded   = extended[2*DIGITS:0];

    genvar digit;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_digit
            wire [2:0] window;

            assign window = padded[2*digit+2 : 2*digit];

            assign one[digit]      = window[1] ^ window[0];
            assign two[digit]      = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
            assign negative[digit] = window[2];
        end
    endgenerate

endmodule
