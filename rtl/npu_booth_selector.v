// ============================================================================
// npu_booth_selector.v : one Booth partial product row
// ============================================================================

// The row is two bits wider than the multiplicand, so that twice the most
// negative multiplicand can still be negated. Its sign bit is inverted: the
// caller adds the matching constant correction instead of extending the sign.
// A negative digit gives the one's complement here, and the caller adds the
// digit's negative bit at the row's least significant column.
module npu_booth_selector #(
    parameter WIDTH = 9
) (
    input  wire [WIDTH-1:0] multiplicand,
    input  wire             one,
    input  wire             two,
    input  wire             negative,
    output wire [WIDTH+1:0] row
);

    wire [WIDTH+1:0] single;
    wire [WIDTH+1:0] double;
    wire [WIDTH+1:0] magnitude;
    wire [WIDTH+1:0] selected;

    assign single = {{2{multiplicand[WIDTH-1]}}, multiplicand};
    assign double = {multiplicand[WIDTH-1], multiplicand, 1'b0};

    assign magnitude = ({(WIDTH + 2){one}} & single) | ({(WIDTH + 2){two}} & double);
    assign selected  = magnitude ^ {(WIDTH + 2){negative}};

    assign row = {~selected[WIDTH+1], selected[WIDTH:0]};

endmodule
