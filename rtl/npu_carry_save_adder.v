// ============================================================================
// npu_carry_save_adder.v : word-wide 3:2 carry-save adder
// ============================================================================

module npu_carry_save_adder #(
    parameter WIDTH = 16
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire [WIDTH-1:0] c,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry
);

    wire [WIDTH-1:0] majority;

    assign sum      = a ^ b ^ c;
    assign majority = (a & b) | (a & c) | (b & c);

    // Carries move one column up, and the top one is dropped
    assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
