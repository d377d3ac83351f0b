// ============================================================================
// npu_csa_tree.v : pipelined Wallace tree of 3:2 carry-save adders
// ============================================================================

// Each level takes the rows in groups of three, in order, and passes the one
// or two rows left over to the next level, down to two rows. All rows are
// WIDTH bits and carries out of the top column are dropped, so the two
// outputs add up to the inputs modulo 2^WIDTH.
//
// FIXED marks the input bits that are constant, with their values in
// FIXED_VALUE. The tree follows these constants through every level, so that
// the pipeline registers (after MIDDLE_LEVEL levels, if above 0, and at the
// output, if REGISTER_OUTPUT) get flip-flops only for bits that can change.
module npu_csa_tree #(
    parameter                 ROWS            = 9,
    parameter                 WIDTH           = 16,
    parameter [ROWS*WIDTH-1:0] FIXED          = {(ROWS * WIDTH){1'b0}},
    parameter [ROWS*WIDTH-1:0] FIXED_VALUE    = {(ROWS * WIDTH){1'b0}},
    parameter                 MIDDLE_LEVEL    = 0,
    parameter                 REGISTER_OUTPUT = 0
) (
    input  wire                  clk,
    input  wire [ROWS*WIDTH-1:0] rows,
    output wire [2*WIDTH-1:0]    reduced
);

    // ------------------------------------------------------------------------
    // Level sizes
    // ------------------------------------------------------------------------

    function integer next_count(input integer count);
        next_count = 2 * (count / 3) + count % 3;
    endfunction

    function integer level_count(input integer level);
        integer index;
        begin
            level_count = ROWS;
            for (index = 0; index < level; index = index + 1)
                level_count = next_count(level_count);
        end
    endfunction

    function integer level_base(input integer level);
        integer index;
        begin
            level_base = 0;
            for (index = 0; index < level; index = index + 1)
                level_base = level_base + level_count(index);
        end
    endfunction

    function integer level_total(input integer first);
        integer count;
        begin
            level_total = 0;
            count       = first;
            while (count > 2) begin
                count       = next_count(count);
                level_total = level_total + 1;
            end
        end
    endfunction

    localparam LEVELS    = level_total(ROWS);
    localparam LAST_BASE = level_base(LEVELS);
    localparam NODES     = LAST_BASE + level_count(LEVELS);

    // ------------------------------------------------------------------------
    // Constant bits of every row
    // ------------------------------------------------------------------------

    // Returns the fixed mask of all rows, or their values when want_value is
    // set. A sum bit is fixed where all three inputs are. A carry bit is
    // fixed where two inputs are fixed to the same value, or all three are.
    function [NODES*WIDTH-1:0] fixed_map(input want_value);
        reg     [NODES*WIDTH-1:0] fixed;
        reg     [NODES*WIDTH-1:0] value;
        reg     [WIDTH-1:0]       fixed_a;
        reg     [WIDTH-1:0]       fixed_b;
        reg     [WIDTH-1:0]       fixed_c;
        reg     [WIDTH-1:0]       value_a;
        reg     [WIDTH-1:0]       value_b;
        reg     [WIDTH-1:0]       value_c;
        reg     [WIDTH-1:0]       carry_fixed;
        reg     [WIDTH-1:0]       carry_value;
        integer                   level;
        integer                   group;
        integer                   base;
        integer                   next;
        integer                   count;
        integer                   source;
        integer                   target;
        begin
            fixed = {(NODES * WIDTH){1'b0}};
            value = {(NODES * WIDTH){1'b0}};
            fixed[ROWS*WIDTH-1:0] = FIXED;
            value[ROWS*WIDTH-1:0] = FIXED_VALUE & FIXED;

            for (level = 0; level < LEVELS; level = level + 1) begin
                base  = level_base(level);
                next  = level_base(level + 1);
                count = level_count(level);

                for (group = 0; group < count / 3; group = group + 1) begin
                    source  = base + 3 * group;
                    target  = next + 2 * group;
                    fixed_a = fixed[source*WIDTH +: WIDTH];
                    fixed_b = fixed[(source+1)*WIDTH +: WIDTH];
                    fixed_c = fixed[(source+2)*WIDTH +: WIDTH];
                    value_a = value[source*WIDTH +: WIDTH];
                    value_b = value[(source+1)*WIDTH +: WIDTH];
                    value_c = value[(source+2)*WIDTH +: WIDTH];

                    fixed[target*WIDTH +: WIDTH] = fixed_a & fixed_b & fixed_c;
                    value[target*WIDTH +: WIDTH] = value_a ^ value_b ^ value_c;

                    carry_fixed = (fixed_a & fixed_b & ~(value_a ^ value_b))
                                | (fixed_a & fixed_c & ~(value_a ^ value_c))
                                | (fixed_b & fixed_c & ~(value_b ^ value_c))
                                | (fixed_a & fixed_b & fixed_c);
                    carry_value = (value_a & value_b) | (value_a & value_c) | (value_b & value_c);

                    fixed[(target+1)*WIDTH +: WIDTH] = {carry_fixed[WIDTH-2:0], 1'b1};
                    value[(target+1)*WIDTH +: WIDTH] = {carry_value[WIDTH-2:0] & carry_fixed[WIDTH-2:0], 1'b0};
                end

                for (group = 0; group < count % 3; group = group + 1) begin
                    source = base + 3 * (count / 3) + group;
                    target = next + 2 * (count / 3) + group;
                    fixed[target*WIDTH +: WIDTH] = fixed[source*WIDTH +: WIDTH];
                    value[target*WIDTH +: WIDTH] = value[source*WIDTH +: WIDTH];
                end
            end

            fixed_map = want_value ? value : fixed;
        end
    endfunction

    localparam [NODES*WIDTH-1:0] NODE_FIXED = fixed_map(0);
    localparam [NODES*WIDTH-1:0] NODE_VALUE = fixed_map(1);

    // ------------------------------------------------------------------------
    // Rows and registers
    // ------------------------------------------------------------------------

    // node holds each row as computed, ready the row as the next level sees
    // it, after the pipeline register where there is one
    wire [WIDTH-1:0] node  [0:NODES-1];
    wire [WIDTH-1:0] ready [0:NODES-1];

    genvar level;
    genvar index;
    genvar column;
    generate
        for (index = 0; index < ROWS; index = index + 1) begin : g_input
            assign node[index] = rows[index*WIDTH +: WIDTH];
        end

        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam COUNT  = level_count(level);
            localparam BASE   = level_base(level);
            localparam NEXT   = level_base(level + 1);
            localparam GROUPS = COUNT / 3;

            for (index = 0; index < GROUPS; index = index + 1) begin : g_group
                npu_carry_save_adder #(
                    .WIDTH (WIDTH)
                ) u_adder (
                    .a     (ready[BASE + 3*index]),
                    .b     (ready[BASE + 3*index + 1]),
                    .c     (ready[BASE + 3*index + 2]),
                    .sum   (node[NEXT + 2*index]),
                    .carry (node[NEXT + 2*index + 1])
                );
            end

            for (index = 0; index < COUNT % 3; index = index + 1) begin : g_pass
                assign node[NEXT + 2*GROUPS + index] = ready[BASE + 3*GROUPS + index];
            end
        end

        for (level = 0; level <= LEVELS; level = level + 1) begin : g_stage
            localparam BASE       = level_base(level);
            localparam REGISTERED = (MIDDLE_LEVEL > 0 && level == MIDDLE_LEVEL)
                                 || (REGISTER_OUTPUT != 0 && level == LEVELS);

            for (index = 0; index < level_count(level); index = index + 1) begin : g_row
                for (column = 0; column < WIDTH; column = column + 1) begin : g_bit
                    localparam POSITION = (BASE + index) * WIDTH + column;

                    if (NODE_FIXED[POSITION]) begin : g_fixed
                        assign ready[BASE + index][column] = NODE_VALUE[POSITION];
                    end else if (REGISTERED) begin : g_register
                        reg stored;

                        always @(posedge clk) begin
                            stored <= node[BASE + index][column];
                        end

                        assign ready[BASE + index][column] = stored;
                    end else begin : g_wire
                        assign ready[BASE + index][column] = node[BASE + index][column];
                    end
                end
            end
        end

        // Output rows
        for (index = 0; index < 2; index = index + 1) begin : g_output
            if (index < level_count(LEVELS)) begin : g_row
                assign reduced[index*WIDTH +: WIDTH] = ready[LAST_BASE + index];
            end else begin : g_zero
                assign reduced[index*WIDTH +: WIDTH] = {WIDTH{1'b0}};
            end
        end
    endgenerate

endmodule
