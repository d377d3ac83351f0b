// ============================================================================
// npu_lane.v : MAC lane, 8-input INT8 dot product and accumulator
// ============================================================================

module npu_lane (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_mode,
    input  wire        step_valid,
    input  wire        step_first,
    input  wire        step_last,
    input  wire [71:0] operand,
    input  wire [63:0] weight,
    output wire [31:0] result,
    output wire        result_strobe
);

    localparam OPERANDS    = 8;
    localparam DIGITS      = 4;
    localparam ROW_WIDTH   = 11;
    localparam TREE_WIDTH  = 21;
    localparam TREE_ROWS   = OPERANDS * DIGITS + OPERANDS;
    localparam M1_LEVELS   = 4;

    // Each Booth row has its sign bit inverted, which adds 2^10 in units of
    // the row's lowest column. The constant row takes all of these back and
    // adds 2^20, so the tree sums to the dot product plus 2^20. That sum lies
    // in [2^20 - 2^18, 2^20 + 2^18], so both output rows are exact and below
    // 2^21, and the ACC stage takes the 2^20 off again.
    localparam integer SIGN_WEIGHT = OPERANDS * (1 << (ROW_WIDTH - 1)) * ((4 ** DIGITS - 1) / 3);
    localparam integer TREE_OFFSET = 1 << (TREE_WIDTH - 1);
    localparam integer CONSTANT    = TREE_OFFSET - SIGN_WEIGHT;

    localparam [TREE_WIDTH-1:0] CONSTANT_ROW = CONSTANT[TREE_WIDTH-1:0];

    // Bits of the tree rows that never change, or their values when
    // want_value is set: partial product row j covers columns 2j to 2j + 10,
    // with the previous digit's negative bit at column 2j - 2. The constant
    // row and the negative bit rows of the top digits change only at column 6.
    function [TREE_ROWS*TREE_WIDTH-1:0] tree_fixed(input want_value);
        reg     [TREE_WIDTH-1:0] live;
        integer                  row;
        integer                  digit;
        begin
            tree_fixed = {(TREE_ROWS * TREE_WIDTH){1'b0}};
            for (row = 0; row < TREE_ROWS; row = row + 1) begin
                digit = row % DIGITS;
                if (row < OPERANDS * DIGITS) begin
                    live = {{(TREE_WIDTH - ROW_WIDTH){1'b0}}, {ROW_WIDTH{1'b1}}} << (2 * digit);
                    if (digit > 0)
                        live = live | ({{(TREE_WIDTH - 1){1'b0}}, 1'b1} << (2 * digit - 2));
                end else begin
                    live = {{(TREE_WIDTH - 1){1'b0}}, 1'b1} << (2 * DIGITS - 2);
                end
                if (want_value && row == OPERANDS * DIGITS)
                    tree_fixed[row*TREE_WIDTH +: TREE_WIDTH] = CONSTANT_ROW & ~live;
                else if (!want_value)
                    tree_fixed[row*TREE_WIDTH +: TREE_WIDTH] = ~live;
            end
        end
    endfunction

    localparam [TREE_ROWS*TREE_WIDTH-1:0] TREE_FIXED       = tree_fixed(0);
    localparam [TREE_ROWS*TREE_WIDTH-1:0] TREE_FIXED_VALUE = tree_fixed(1);

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    reg  in_valid;
    reg  m1_valid;
    reg  m2_valid;
    reg  acc_done;
    wire gate_enable;
    wire gated_clk;

    // Open in reset too, so that the gated registers see it
    assign gate_enable = rst | step_valid | in_valid | m1_valid | m2_valid | acc_done;

    npu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Operand stage
    // ------------------------------------------------------------------------

    reg        in_first;
    reg        in_last;
    reg [71:0] in_operand;
    reg [63:0] in_weight;

    always @(posedge gated_clk) begin
        if (rst) begin
            in_valid <= 1'b0;
            in_first <= 1'b0;
            in_last  <= 1'b0;
        end else begin
            in_valid <= step_valid;
            in_first <= step_first;
            in_last  <= step_last;
        end
    end

    always @(posedge gated_clk) begin
        in_operand <= operand;
        in_weight  <= weight;
    end

    // ------------------------------------------------------------------------
    // M1: Booth partial products and first tree levels
    // ------------------------------------------------------------------------

    wire [TREE_ROWS*TREE_WIDTH-1:0] tree_rows;
    wire [OPERANDS-1:0]             top_negative;

    genvar lane_input;
    genvar digit;
    generate
        for (lane_input = 0; lane_input < OPERANDS; lane_input = lane_input + 1) begin : g_product
            wire [DIGITS-1:0] one;
            wire [DIGITS-1:0] two;
            wire [DIGITS-1:0] negative;

            npu_booth_encoder #(
                .WIDTH    (8)
            ) u_encoder (
                .multiplier (in_weight[8*lane_input +: 8]),
                .one        (one),
                .two        (two),
                .negative   (negative)
            );

            for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_digit
                wire [ROW_WIDTH-1:0]  row;
                wire [TREE_WIDTH-1:0] placed;

                npu_booth_selector #(
                    .WIDTH (9)
                ) u_selector (
                    .multiplicand (in_operand[9*lane_input +: 9]),
                    .one          (one[digit]),
                    .two          (two[digit]),
                    .negative     (negative[digit]),
                    .row          (row)
                );

                // The previous digit's negative bit fills the gap below the row
                if (digit == 0) begin : g_low
                    assign placed = {{(TREE_WIDTH - ROW_WIDTH){1'b0}}, row};
                end else begin : g_upper
                    assign placed = ({{(TREE_WIDTH - ROW_WIDTH){1'b0}}, row} << (2 * digit))
                                  | ({{(TREE_WIDTH - 1){1'b0}}, negative[digit-1]} << (2 * digit - 2));
                end

                assign tree_rows[(DIGITS*lane_input + digit)*TREE_WIDTH +: TREE_WIDTH] = placed;
            end

            assign top_negative[lane_input] = negative[DIGITS-1];
        end

        // No partial product row has column 6 free for the top digits'
        // negative bits: the first goes into the constant row, the others
        // get rows of their own.
        for (lane_input = 0; lane_input < OPERANDS; lane_input = lane_input + 1) begin : g_extra
            wire [TREE_WIDTH-1:0] negative_row;

            assign negative_row = {{(TREE_WIDTH - 1){1'b0}}, top_negative[lane_input]} << (2 * DIGITS - 2);

            if (lane_input == 0) begin : g_constant
                assign tree_rows[(OPERANDS*DIGITS)*TREE_WIDTH +: TREE_WIDTH] = CONSTANT_ROW | negative_row;
            end else begin : g_alone
                assign tree_rows[(OPERANDS*DIGITS + lane_input)*TREE_WIDTH +: TREE_WIDTH] = negative_row;
            end
        end
    endgenerate

    // The tree holds the M1 register after its fourth level and the M2
    // register at its output
    wire [2*TREE_WIDTH-1:0] final_rows;

    npu_csa_tree #(
        .ROWS            (TREE_ROWS),
        .WIDTH           (TREE_WIDTH),
        .FIXED           (TREE_FIXED),
        .FIXED_VALUE     (TREE_FIXED_VALUE),
        .MIDDLE_LEVEL    (M1_LEVELS),
        .REGISTER_OUTPUT (1)
    ) u_tree (
        .clk     (gated_clk),
        .rows    (tree_rows),
        .reduced (final_rows)
    );

    reg m1_first;
    reg m1_last;

    always @(posedge gated_clk) begin
        if (rst) begin
            m1_valid <= 1'b0;
            m1_first <= 1'b0;
            m1_last  <= 1'b0;
        end else begin
            m1_valid <= in_valid;
            m1_first <= in_first;
            m1_last  <= in_last;
        end
    end

    // ------------------------------------------------------------------------
    // M2: rest of the tree to two rows
    // ------------------------------------------------------------------------

    reg                   m2_first;
    reg                   m2_last;
    wire [TREE_WIDTH-1:0] m2_sum;
    wire [TREE_WIDTH-1:0] m2_carry;

    always @(posedge gated_clk) begin
        if (rst) begin
            m2_valid <= 1'b0;
            m2_first <= 1'b0;
            m2_last  <= 1'b0;
        end else begin
            m2_valid <= m1_valid;
            m2_first <= m1_first;
            m2_last  <= m1_last;
        end
    end

    assign m2_sum   = final_rows[0 +: TREE_WIDTH];
    assign m2_carry = final_rows[TREE_WIDTH +: TREE_WIDTH];

    // ------------------------------------------------------------------------
    // ACC: carry-save accumulate
    // ------------------------------------------------------------------------

    wire [31:0] step_sum;
    wire [31:0] step_carry;

    // Removing the tree offset 2^20 only needs the carry row's top bit:
    // carry - 2^20 is the lower 20 bits over a sign field of its inverse.
    assign step_sum   = {{(32 - TREE_WIDTH){1'b0}}, m2_sum};
    assign step_carry = {{(33 - TREE_WIDTH){~m2_carry[TREE_WIDTH-1]}}, m2_carry[TREE_WIDTH-2:0]};

    // Bit 0 of a carry row is always zero, so it gets no flip-flop
    reg  [31:0] acc_sum;
    reg  [31:1] acc_carry_stored;
    wire [31:0] acc_carry;
    wire [31:0] compressed_sum;
    wire [31:0] compressed_carry;

    assign acc_carry = {acc_carry_stored, 1'b0};

    npu_compressor_4to2 #(
        .WIDTH (32)
    ) u_accumulate (
        .a     (acc_sum),
        .b     (acc_carry),
        .c     (step_carry),
        .d     (step_sum),
        .sum   (compressed_sum),
        .carry (compressed_carry)
    );

    always @(posedge gated_clk) begin
        if (rst) begin
            acc_done <= 1'b0;
        end else begin
            acc_done <= m2_valid & m2_last;
        end
    end

    always @(posedge gated_clk) begin
        if (m2_valid) begin
            acc_sum          <= m2_first ? step_sum : compressed_sum;
            acc_carry_stored <= m2_first ? step_carry[31:1] : compressed_carry[31:1];
        end
    end

    // ------------------------------------------------------------------------
    // FINAL: prefix add into the result register
    // ------------------------------------------------------------------------

    wire [31:0] channel_sum;

    npu_prefix_adder #(
        .WIDTH (32)
    ) u_final_adder (
        .a   (acc_sum),
        .b   (acc_carry),
        .sum (channel_sum)
    );

    reg [31:0] result_q;
    reg        strobe_q;

    always @(posedge clk) begin
        if (rst) begin
            result_q <= 32'd0;
            strobe_q <= 1'b0;
        end else begin
            strobe_q <= acc_done;
            if (acc_done) begin
                result_q <= channel_sum;
            end
        end
    end

    assign result        = result_q;
    assign result_strobe = strobe_q;

endmodule
