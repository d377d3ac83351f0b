// ============================================================================
// npu_compressor_4to2.v : word-wide 4:2 carry-save compressor
// ============================================================================

// The transfer bit of each column feeds the column above and never depends
// on the transfer from below, so no carry ripples across the word.
module npu_compressor_4to2 #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire [WIDTH-1:0] c,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry
);

    wire [WIDTH-1:0] partial;
    wire [WIDTH-1:0] transfer;
    wire [WIDTH-1:0] transfer_in;
    wire [WIDTH-1:0] majority;

    // First full adder of each column
    assign partial  = a ^ b ^ c;
    assign transfer = (a & b) | (a & c) | (b & c);

    assign transfer_in = {transfer[WIDTH-2:0], 1'b0};

    // Second full adder of each column
    assign sum      = partial ^ d ^ transfer_in;
    assign majority = (partial & d) | (partial & transfer_in) | (d & transfer_in);

    assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
