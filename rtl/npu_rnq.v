// ============================================================================
// npu_rnq.v : renormalize, bias, requantize and saturate pipeline
// ============================================================================

module npu_rnq (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [31:0] acc,
    input  wire [3:0]  k,
    input  wire [31:0] bias,
    input  wire [15:0] mult,
    input  wire [4:0]  shift,
    input  wire        unsigned_out,
    input  wire [5:0]  in_tag,
    output wire        out_valid,
    output wire [7:0]  z,
    output wire [5:0]  out_tag
);

    // acc x S: 32-bit multiplicand, 17-bit multiplier (S with a zero sign)
    localparam SCALE_DIGITS = 9;
    localparam SCALE_ROW    = 34;
    localparam SCALE_WIDTH  = 46;

    // y x M: 34-bit multiplicand, 16-bit multiplier
    localparam MULT_DIGITS  = 8;
    localparam MULT_ROW     = 36;
    localparam MULT_WIDTH   = 50;

    // Bits of the partial product rows that never change, or their values
    // when want_value is set. The first row changes in columns 0 to
    // row_width + 1. Row j changes in columns 2j to 2j + row_width - 1 and in
    // column 2j - 2 (the previous digit's negative bit), and has a constant
    // one in column 2j + row_width. Everything else is zero.
    function [(MULT_DIGITS+1)*MULT_WIDTH-1:0] row_fixed(input integer digits, input integer row_width,
                                                        input integer width, input want_value);
        integer row;
        integer column;
        integer position;
        begin
            row_fixed = {((MULT_DIGITS + 1) * MULT_WIDTH){1'b0}};
            for (row = 0; row < digits; row = row + 1) begin
                for (column = 0; column < width; column = column + 1) begin
                    position = row * width + column;
                    if (row == 0) begin
                        row_fixed[position] = want_value ? 1'b0 : (column > row_width + 1);
                    end else if (column == 2 * row + row_width) begin
                        row_fixed[position] = 1'b1;
                    end else begin
                        row_fixed[position] = want_value ? 1'b0
                                            : !((column >= 2 * row && column < 2 * row + row_width) || column == 2 * row - 2);
                    end
                end
            end
        end
    endfunction

    localparam [(MULT_DIGITS+1)*MULT_WIDTH-1:0] SCALE_ALL_FIXED = row_fixed(SCALE_DIGITS, SCALE_ROW, SCALE_WIDTH, 0);
    localparam [(MULT_DIGITS+1)*MULT_WIDTH-1:0] SCALE_ALL_VALUE = row_fixed(SCALE_DIGITS, SCALE_ROW, SCALE_WIDTH, 1);
    localparam [(MULT_DIGITS+1)*MULT_WIDTH-1:0] MULT_ALL_FIXED  = row_fixed(MULT_DIGITS, MULT_ROW, MULT_WIDTH, 0);
    localparam [(MULT_DIGITS+1)*MULT_WIDTH-1:0] MULT_ALL_VALUE  = row_fixed(MULT_DIGITS, MULT_ROW, MULT_WIDTH, 1);

    // The rounding constant 2048 in row 6
    localparam [SCALE_DIGITS*SCALE_WIDTH-1:0] SCALE_ROUNDING = {{(SCALE_DIGITS * SCALE_WIDTH - 1){1'b0}}, 1'b1} << (6 * SCALE_WIDTH + 11);

    localparam [SCALE_DIGITS*SCALE_WIDTH-1:0] SCALE_FIXED       = SCALE_ALL_FIXED[SCALE_DIGITS*SCALE_WIDTH-1:0] | SCALE_ROUNDING;
    localparam [SCALE_DIGITS*SCALE_WIDTH-1:0] SCALE_FIXED_VALUE = SCALE_ALL_VALUE[SCALE_DIGITS*SCALE_WIDTH-1:0] | SCALE_ROUNDING;

    // The extra row of the second product changes in columns 0 to 30
    localparam [MULT_WIDTH-1:0] EXTRA_FIXED = {{(MULT_WIDTH - 31){1'b1}}, 31'd0};

    localparam [(MULT_DIGITS+1)*MULT_WIDTH-1:0] MULT_FIXED       = MULT_ALL_FIXED | ({EXTRA_FIXED, {(MULT_DIGITS * MULT_WIDTH){1'b0}}});
    localparam [(MULT_DIGITS+1)*MULT_WIDTH-1:0] MULT_FIXED_VALUE = MULT_ALL_VALUE;

    // ------------------------------------------------------------------------
    // Stage 1: input registers
    // ------------------------------------------------------------------------

    reg        in_valid_q;
    reg [31:0] in_acc;
    reg [3:0]  in_k;
    reg [31:0] in_bias;
    reg [15:0] in_mult;
    reg [4:0]  in_shift;
    reg        in_unsigned;
    reg [5:0]  in_tag_q;

    always @(posedge clk) begin
        if (rst) begin
            in_valid_q <= 1'b0;
        end else begin
            in_valid_q <= in_valid;
        end
    end

    always @(posedge clk) begin
        in_acc      <= acc;
        in_k        <= k;
        in_bias     <= bias;
        in_mult     <= mult;
        in_shift    <= shift;
        in_unsigned <= unsigned_out;
        in_tag_q    <= in_tag;
    end

    // ------------------------------------------------------------------------
    // acc x S[k] + 2048 to two carry-save rows
    // ------------------------------------------------------------------------

    reg [15:0] scale;

    // S[k] = round(9 * 4096 / k), UQ4.12
    always @(*) begin
        case (in_k)
            4'd1:    scale = 16'd36864;
            4'd2:    scale = 16'd18432;
            4'd3:    scale = 16'd12288;
            4'd4:    scale = 16'd9216;
            4'd5:    scale = 16'd7373;
            4'd6:    scale = 16'd6144;
            4'd7:    scale = 16'd5266;
            4'd8:    scale = 16'd4608;
            default: scale = 16'd4096;
        endcase
    end

    wire [SCALE_DIGITS-1:0] scale_one;
    wire [SCALE_DIGITS-1:0] scale_two;
    wire [SCALE_DIGITS-1:0] scale_negative;

    npu_booth_encoder #(
        .WIDTH (17)
    ) u_scale_encoder (
        .multiplier ({1'b0, scale}),
        .one        (scale_one),
        .two        (scale_two),
        .negative   (scale_negative)
    );

    // Sign corrections are folded into the rows: the first row ends in
    // (~s, s, s) and every other row has a one above its inverted sign bit.
    // The top digit is never negative, because S is unsigned, so its
    // negative bit needs no place. The rounding constant 2048 sits in the
    // free column 11 of row 6.
    wire [SCALE_DIGITS*SCALE_WIDTH-1:0] scale_rows;

    genvar digit;
    generate
        for (digit = 0; digit < SCALE_DIGITS; digit = digit + 1) begin : g_scale_digit
            wire [SCALE_ROW-1:0]   row;
            wire [SCALE_WIDTH-1:0] placed;

            npu_booth_selector #(
                .WIDTH (32)
            ) u_selector (
                .multiplicand (in_acc),
                .one          (scale_one[digit]),
                .two          (scale_two[digit]),
                .negative     (scale_negative[digit]),
                .row          (row)
            );

            if (digit == 0) begin : g_first
                assign placed = {{(SCALE_WIDTH - SCALE_ROW - 2){1'b0}}, row[SCALE_ROW-1], ~row[SCALE_ROW-1], ~row[SCALE_ROW-1], row[SCALE_ROW-2:0]};
            end else if (digit == 6) begin : g_rounding
                assign placed = ({{(SCALE_WIDTH - SCALE_ROW - 1){1'b0}}, 1'b1, row} << (2 * digit))
                              | ({{(SCALE_WIDTH - 1){1'b0}}, scale_negative[digit-1]} << (2 * digit - 2))
                              | ({{(SCALE_WIDTH - 1){1'b0}}, 1'b1} << 11);
            end else begin : g_other
                assign placed = ({{(SCALE_WIDTH - SCALE_ROW - 1){1'b0}}, 1'b1, row} << (2 * digit))
                              | ({{(SCALE_WIDTH - 1){1'b0}}, scale_negative[digit-1]} << (2 * digit - 2));
            end

            assign scale_rows[digit*SCALE_WIDTH +: SCALE_WIDTH] = placed;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage 2: scaled rows, registered at the tree's output
    // ------------------------------------------------------------------------

    wire [2*SCALE_WIDTH-1:0] scale_reduced;

    npu_csa_tree #(
        .ROWS            (SCALE_DIGITS),
        .WIDTH           (SCALE_WIDTH),
        .FIXED           (SCALE_FIXED),
        .FIXED_VALUE     (SCALE_FIXED_VALUE),
        .REGISTER_OUTPUT (1)
    ) u_scale_tree (
        .clk     (clk),
        .rows    (scale_rows),
        .reduced (scale_reduced)
    );

    reg                    scaled_valid;
    reg                    scaled_zero;
    wire [SCALE_WIDTH-1:0] scaled_sum;
    wire [SCALE_WIDTH-1:0] scaled_carry;
    reg  [31:0]            scaled_bias;
    reg  [15:0]            scaled_mult;
    reg  [4:0]             scaled_shift;
    reg                    scaled_unsigned;
    reg  [5:0]             scaled_tag;

    always @(posedge clk) begin
        if (rst) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= in_valid_q;
        end
    end

    always @(posedge clk) begin
        scaled_zero     <= (in_k == 4'd0);
        scaled_bias     <= in_bias;
        scaled_mult     <= in_mult;
        scaled_shift    <= in_shift;
        scaled_unsigned <= in_unsigned;
        scaled_tag      <= in_tag_q;
    end

    assign scaled_sum   = scale_reduced[0 +: SCALE_WIDTH];
    assign scaled_carry = scale_reduced[SCALE_WIDTH +: SCALE_WIDTH];

    // ------------------------------------------------------------------------
    // y = (rows + bias * 4096) / 4096
    // ------------------------------------------------------------------------

    // The bias is a multiple of 4096, so adding it inside the floor is exact
    wire [SCALE_WIDTH-1:0] bias_row;
    wire [SCALE_WIDTH-1:0] biased_sum;
    wire [SCALE_WIDTH-1:0] biased_carry;
    wire [SCALE_WIDTH-1:0] biased_total;

    assign bias_row = {{(SCALE_WIDTH - 44){scaled_bias[31]}}, scaled_bias, 12'd0};

    npu_carry_save_adder #(
        .WIDTH (SCALE_WIDTH)
    ) u_bias_adder (
        .a     (scaled_sum),
        .b     (scaled_carry),
        .c     (bias_row),
        .sum   (biased_sum),
        .carry (biased_carry)
    );

    npu_prefix_adder #(
        .WIDTH (SCALE_WIDTH)
    ) u_scale_adder (
        .a   (biased_sum),
        .b   (biased_carry),
        .sum (biased_total)
    );

    wire [MULT_DIGITS-1:0] mult_one;
    wire [MULT_DIGITS-1:0] mult_two;
    wire [MULT_DIGITS-1:0] mult_negative;

    npu_booth_encoder #(
        .WIDTH (16)
    ) u_mult_encoder (
        .multiplier (scaled_mult),
        .one        (mult_one),
        .two        (mult_two),
        .negative   (mult_negative)
    );

    // ------------------------------------------------------------------------
    // Stage 3: y and the recoded multiplier
    // ------------------------------------------------------------------------

    reg                   y_valid;
    reg                   y_zero;
    reg [33:0]            y_value;
    reg [MULT_DIGITS-1:0] y_one;
    reg [MULT_DIGITS-1:0] y_two;
    reg [MULT_DIGITS-1:0] y_negative;
    reg [4:0]             y_shift;
    reg                   y_unsigned;
    reg [5:0]             y_tag;

    always @(posedge clk) begin
        if (rst) begin
            y_valid <= 1'b0;
        end else begin
            y_valid <= scaled_valid;
        end
    end

    always @(posedge clk) begin
        y_zero     <= scaled_zero;
        y_value    <= biased_total[SCALE_WIDTH-1:12];
        y_one      <= mult_one;
        y_two      <= mult_two;
        y_negative <= mult_negative;
        y_shift    <= scaled_shift;
        y_unsigned <= scaled_unsigned;
        y_tag      <= scaled_tag;
    end

    // ------------------------------------------------------------------------
    // y x M + 2^(shift-1) to two carry-save rows
    // ------------------------------------------------------------------------

    wire [(MULT_DIGITS+1)*MULT_WIDTH-1:0] mult_rows;

    generate
        for (digit = 0; digit < MULT_DIGITS; digit = digit + 1) begin : g_mult_digit
            wire [MULT_ROW-1:0]   row;
            wire [MULT_WIDTH-1:0] placed;

            npu_booth_selector #(
                .WIDTH (34)
            ) u_selector (
                .multiplicand (y_value),
                .one          (y_one[digit]),
                .two          (y_two[digit]),
                .negative     (y_negative[digit]),
                .row          (row)
            );

            if (digit == 0) begin : g_first
                assign placed = {{(MULT_WIDTH - MULT_ROW - 2){1'b0}}, row[MULT_ROW-1], ~row[MULT_ROW-1], ~row[MULT_ROW-1], row[MULT_ROW-2:0]};
            end else begin : g_other
                assign placed = ({{(MULT_WIDTH - MULT_ROW - 1){1'b0}}, 1'b1, row} << (2 * digit))
                              | ({{(MULT_WIDTH - 1){1'b0}}, y_negative[digit-1]} << (2 * digit - 2));
            end

            assign mult_rows[digit*MULT_WIDTH +: MULT_WIDTH] = placed;
        end
    endgenerate

    // Rounding row: 2^(shift-1), none for shift 0
    wire [31:0] rounding;

    genvar column;
    generate
        assign rounding[31] = 1'b0;

        for (column = 0; column < 31; column = column + 1) begin : g_rounding
            assign rounding[column] = (y_shift == column + 1);
        end
    endgenerate

    // The top digit's negative bit shares this row at column 14. The rounding
    // row is one-hot, so a clash there moves up to column 15, which is then
    // free.
    wire        top_negative;
    wire [31:0] extra_row;

    assign top_negative = y_negative[MULT_DIGITS-1];

    assign extra_row[13:0]  = rounding[13:0];
    assign extra_row[14]    = rounding[14] ^ top_negative;
    assign extra_row[15]    = rounding[15] | (rounding[14] & top_negative);
    assign extra_row[31:16] = rounding[31:16];

    assign mult_rows[MULT_DIGITS*MULT_WIDTH +: MULT_WIDTH] = {{(MULT_WIDTH - 32){1'b0}}, extra_row};

    // ------------------------------------------------------------------------
    // Stage 4: product rows, registered at the tree's output
    // ------------------------------------------------------------------------

    wire [2*MULT_WIDTH-1:0] mult_reduced;

    npu_csa_tree #(
        .ROWS            (MULT_DIGITS + 1),
        .WIDTH           (MULT_WIDTH),
        .FIXED           (MULT_FIXED),
        .FIXED_VALUE     (MULT_FIXED_VALUE),
        .REGISTER_OUTPUT (1)
    ) u_mult_tree (
        .clk     (clk),
        .rows    (mult_rows),
        .reduced (mult_reduced)
    );

    reg                   multiplied_valid;
    reg                   multiplied_zero;
    wire [MULT_WIDTH-1:0] multiplied_sum;
    wire [MULT_WIDTH-1:0] multiplied_carry;
    reg  [4:0]            multiplied_shift;
    reg                   multiplied_unsigned;
    reg  [5:0]            multiplied_tag;

    always @(posedge clk) begin
        if (rst) begin
            multiplied_valid <= 1'b0;
        end else begin
            multiplied_valid <= y_valid;
        end
    end

    always @(posedge clk) begin
        multiplied_zero     <= y_zero;
        multiplied_shift    <= y_shift;
        multiplied_unsigned <= y_unsigned;
        multiplied_tag      <= y_tag;
    end

    assign multiplied_sum   = mult_reduced[0 +: MULT_WIDTH];
    assign multiplied_carry = mult_reduced[MULT_WIDTH +: MULT_WIDTH];

    wire [MULT_WIDTH-1:0] product;

    npu_prefix_adder #(
        .WIDTH (MULT_WIDTH)
    ) u_mult_adder (
        .a   (multiplied_sum),
        .b   (multiplied_carry),
        .sum (product)
    );

    // ------------------------------------------------------------------------
    // Stage 5: rounded product
    // ------------------------------------------------------------------------

    reg                  rounded_valid;
    reg                  rounded_zero;
    reg [MULT_WIDTH-1:0] rounded_product;
    reg [4:0]            rounded_shift;
    reg                  rounded_unsigned;
    reg [5:0]            rounded_tag;

    always @(posedge clk) begin
        if (rst) begin
            rounded_valid <= 1'b0;
        end else begin
            rounded_valid <= multiplied_valid;
        end
    end

    always @(posedge clk) begin
        rounded_zero     <= multiplied_zero;
        rounded_product  <= product;
        rounded_shift    <= multiplied_shift;
        rounded_unsigned <= multiplied_unsigned;
        rounded_tag      <= multiplied_tag;
    end

    // ------------------------------------------------------------------------
    // Shift and saturate
    // ------------------------------------------------------------------------

    wire [MULT_WIDTH-1:0] shifted;
    wire                  negative_value;
    wire                  fits_signed;
    wire                  fits_unsigned;
    wire [7:0]            signed_limit;
    wire [7:0]            unsigned_limit;
    wire [7:0]            saturated;

    assign shifted = $signed(rounded_product) >>> rounded_shift;

    assign negative_value = shifted[MULT_WIDTH-1];
    assign fits_signed    = (&shifted[MULT_WIDTH-1:7]) | ~(|shifted[MULT_WIDTH-1:7]);
    assign fits_unsigned  = ~(|shifted[MULT_WIDTH-1:8]);

    assign signed_limit   = negative_value ? 8'h80 : 8'h7f;
    assign unsigned_limit = negative_value ? 8'h00 : 8'hff;

    assign saturated = rounded_unsigned ? (fits_unsigned ? shifted[7:0] : unsigned_limit)
                                        : (fits_signed ? shifted[7:0] : signed_limit);

    // ------------------------------------------------------------------------
    // Stage 6: outputs
    // ------------------------------------------------------------------------

    reg       out_valid_q;
    reg [7:0] out_z;
    reg [5:0] out_tag_q;

    always @(posedge clk) begin
        if (rst) begin
            out_valid_q <= 1'b0;
            out_z       <= 8'd0;
            out_tag_q   <= 6'd0;
        end else begin
            out_valid_q <= rounded_valid;
            out_z       <= rounded_zero ? 8'd0 : saturated;
            out_tag_q   <= rounded_tag;
        end
    end

    assign out_valid = out_valid_q;
    assign z         = out_z;
    assign out_tag   = out_tag_q;

endmodule
