// ============================================================================
// npu_prefix_adder.v : Kogge-Stone parallel-prefix adder
// ============================================================================

module npu_prefix_adder #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    output wire [WIDTH-1:0] sum
);

    localparam LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

    // Group generate and propagate after each level
    wire [WIDTH-1:0] generate_bits  [0:LEVELS];
    wire [WIDTH-1:0] propagate_bits [0:LEVELS];

    wire [WIDTH-1:0] half_sum;
    wire [WIDTH-1:0] carry_in;

    assign half_sum          = a ^ b;
    assign generate_bits[0]  = a & b;
    assign propagate_bits[0] = half_sum;

    genvar level;
    genvar bit_index;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam SPAN = 1 << level;

            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
                if (bit_index >= SPAN) begin : g_merge
                    assign generate_bits[level+1][bit_index]  = generate_bits[level][bit_index]
                                                              | (propagate_bits[level][bit_index] & generate_bits[level][bit_index-SPAN]);
                    assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index]
                                                              & propagate_bits[level][bit_index-SPAN];
                end else begin : g_pass
                    assign generate_bits[level+1][bit_index]  = generate_bits[level][bit_index];
                    assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index];
                end
            end
        end
    endgenerate

    // Carry into each column is the group generate of the columns below
    assign carry_in = {generate_bits[LEVELS][WIDTH-2:0], 1'b0};
    assign sum      = half_sum ^ carry_in;

endmodule
