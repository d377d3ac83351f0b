// ============================================================================
// npu_rnq_tb.sv : self-checking unit testbench of the requantizer
// ============================================================================

module npu_rnq_tb;

    localparam RNQ_LAT = 6;

    localparam longint ACC_LIMIT = (64'sd1 <<< 22) - 1;

    logic        clk;
    logic        rst;
    logic        in_valid;
    logic [31:0] acc;
    logic [3:0]  k;
    logic [31:0] bias;
    logic [15:0] mult;
    logic [4:0]  shift;
    logic        unsigned_out;
    logic [5:0]  in_tag;
    wire         out_valid;
    wire  [7:0]  z;
    wire  [5:0]  out_tag;

    npu_rnq dut (
        .clk          (clk),
        .rst          (rst),
        .in_valid     (in_valid),
        .acc          (acc),
        .k            (k),
        .bias         (bias),
        .mult         (mult),
        .shift        (shift),
        .unsigned_out (unsigned_out),
        .in_tag       (in_tag),
        .out_valid    (out_valid),
        .z            (z),
        .out_tag      (out_tag)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------

    function automatic longint scale_of(input int taps);
        case (taps)
            1:       return 36864;
            2:       return 18432;
            3:       return 12288;
            4:       return 9216;
            5:       return 7373;
            6:       return 6144;
            7:       return 5266;
            8:       return 4608;
            default: return 4096;
        endcase
    endfunction

    // y = floor((acc * S + 2048) / 4096) + bias
    function automatic longint y_of(input longint acc_value, input int taps, input longint bias_value);
        return ((acc_value * scale_of(taps) + 2048) >>> 12) + bias_value;
    endfunction

    function automatic longint u_of(input longint y_value, input longint mult_value, input int shift_value);
        longint product;
        product = y_value * mult_value;
        if (shift_value == 0)
            return product;
        return (product + (64'sd1 <<< (shift_value - 1))) >>> shift_value;
    endfunction

    function automatic logic [7:0] reference(input longint acc_value, input int taps, input longint bias_value,
                                            input longint mult_value, input int shift_value, input bit unsigned_value);
        longint u;
        if (taps == 0)
            return 8'd0;
        u = u_of(y_of(acc_value, taps, bias_value), mult_value, shift_value);
        if (unsigned_value)
            return (u < 0) ? 8'd0 : (u > 255) ? 8'd255 : 8'(u);
        return (u < -128) ? 8'h80 : (u > 127) ? 8'h7f : 8'(u);
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    int         cycle;
    int         errors;
    int         checks;
    int         vectors;
    int         saturated_count;
    int         tie_count [0:1];
    bit         checking;
    bit         inject_error;
    bit         injected;
    logic [13:0] due [int];
    bit         reset_due [int];

    task automatic report_error(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    task automatic check_outputs();
        logic [13:0] expected;
        if (!checking)
            return;
        checks = checks + 1;
        if (reset_due.exists(cycle)) begin
            reset_due.delete(cycle);
            if (out_valid !== 1'b0 || z !== 8'd0 || out_tag !== 6'd0)
                report_error("outputs not cleared by reset");
        end
        if (due.exists(cycle)) begin
            expected = due[cycle];
            due.delete(cycle);
            if (inject_error && !injected) begin
                expected[7:0] = expected[7:0] ^ 8'd1;
                injected      = 1'b1;
            end
            if (out_valid !== 1'b1)
                report_error("out_valid low where a result is due");
            if (z !== expected[7:0])
                report_error($sformatf("z %0d, expected %0d (tag %0d)", z, expected[7:0], expected[13:8]));
            if (out_tag !== expected[13:8])
                report_error($sformatf("out_tag %0d, expected %0d", out_tag, expected[13:8]));
        end else if (out_valid !== 1'b0) begin
            report_error("out_valid high where no result is due");
        end
    endtask

    // Ends the current cycle with the inputs as driven
    task automatic tick();
        if (rst) begin
            for (int key = cycle + 1; key <= cycle + RNQ_LAT; key++) begin
                if (due.exists(key))
                    due.delete(key);
            end
            reset_due[cycle + 1] = 1'b1;
        end
        @(posedge clk);
        @(negedge clk);
        cycle = cycle + 1;
        check_outputs();
        in_valid     = 1'b0;
        acc          = $urandom;
        k            = 4'($urandom);
        bias         = $urandom;
        mult         = 16'($urandom);
        shift        = 5'($urandom);
        unsigned_out = 1'($urandom);
        in_tag       = 6'($urandom);
    endtask

    // One input in this cycle
    task automatic apply_vector(input longint acc_value, input int taps, input longint bias_value,
                         input longint mult_value, input int shift_value, input bit unsigned_value);
        logic [7:0] expected;
        longint     u;
        expected = reference(acc_value, taps, bias_value, mult_value, shift_value, unsigned_value);
        if (taps != 0) begin
            u = u_of(y_of(acc_value, taps, bias_value), mult_value, shift_value);
            if (unsigned_value ? (u < 0 || u > 255) : (u < -128 || u > 127))
                saturated_count = saturated_count + 1;
        end
        in_valid     = 1'b1;
        acc          = 32'(acc_value);
        k            = 4'(taps);
        bias         = 32'(bias_value);
        mult         = 16'(mult_value);
        shift        = 5'(shift_value);
        unsigned_out = unsigned_value;
        in_tag       = 6'($urandom);
        if (!rst)
            due[cycle + RNQ_LAT] = {in_tag, expected};
        vectors = vectors + 1;
        tick();
    endtask

    // ------------------------------------------------------------------------
    // Stimulus tasks
    // ------------------------------------------------------------------------

    function automatic bit coin();
        return 1'($urandom);
    endfunction

    function automatic longint random_range(input longint low, input longint high);
        longint span;
        longint draw;
        span = high - low + 1;
        draw = longint'({$urandom, $urandom} & 64'h7fff_ffff_ffff_ffff);
        return low + draw % span;
    endfunction

    function automatic int bit_length(input longint value);
        longint magnitude;
        int     length;
        magnitude = (value < 0) ? -value : value;
        length    = 0;
        while (magnitude != 0) begin
            magnitude = magnitude >>> 1;
            length    = length + 1;
        end
        return length;
    endfunction

    function automatic longint random_acc();
        case ($urandom % 6)
            0, 1:    return random_range(-ACC_LIMIT, ACC_LIMIT);
            2:       return random_range(-1000, 1000);
            3:       return random_range(-16, 16);
            4:       return coin() ? ACC_LIMIT - random_range(0, 3) : -ACC_LIMIT + random_range(0, 3);
            default: return random_range(-70000, 70000);
        endcase
    endfunction

    function automatic longint random_bias(input longint acc_value, input int taps);
        case ($urandom % 6)
            0, 1:    return random_range(-1000, 1000);
            2:       return longint'(int'($urandom));
            3:       return coin() ? 64'sd2147483647 - random_range(0, 3) : -64'sd2147483648 + random_range(0, 3);
            default: return random_range(-200, 200) - ((acc_value * scale_of(taps) + 2048) >>> 12);
        endcase
    endfunction

    function automatic longint random_mult();
        case ($urandom % 7)
            0, 1:    return longint'(shortint'($urandom));
            2:       return random_range(-300, 300);
            3:       return coin() ? -64'sd32768 : 64'sd32767;
            4:       return random_range(-1, 1);
            5:       return coin() ? (64'sd1 <<< ($urandom % 15)) : -(64'sd1 <<< ($urandom % 16));
            default: return random_range(-32768, 32767);
        endcase
    endfunction

    // A shift that puts the result near the saturation limits most of the time
    function automatic int random_shift(input longint product);
        int choice;
        int near;
        choice = $urandom % 8;
        near   = bit_length(product) - 7 + int'(random_range(-2, 3));
        if (choice < 5)
            return (near < 0) ? 0 : (near > 31) ? 31 : near;
        if (choice == 5)
            return 0;
        if (choice == 6)
            return 31;
        return $urandom % 32;
    endfunction

    task automatic apply_random();
        longint acc_value;
        longint bias_value;
        longint mult_value;
        int     taps;
        acc_value  = random_acc();
        taps       = $urandom % 10;
        bias_value = random_bias(acc_value, taps);
        if (bias_value > 64'sd2147483647 || bias_value < -64'sd2147483648)
            bias_value = random_range(-1000, 1000);
        mult_value = random_mult();
        apply_vector(acc_value, taps, bias_value, mult_value,
              random_shift(y_of(acc_value, taps, bias_value) * mult_value), 1'($urandom));
    endtask

    task automatic apply_reset(input int length);
        rst = 1'b1;
        for (int i = 0; i < length; i++)
            tick();
        rst = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Directed cases
    // ------------------------------------------------------------------------

    // Every k with plain values, y passed straight through (M 1, shift 0)
    task automatic every_k();
        longint values [0:9];
        values = '{0, 1, -1, 100, -100, 2047, -2048, 4095, ACC_LIMIT, -ACC_LIMIT};
        for (int taps = 0; taps <= 9; taps++) begin
            foreach (values[index]) begin
                apply_vector(values[index], taps, 0, 1, 0, 1'b0);
                apply_vector(values[index], taps, 0, 1, 0, 1'b1);
                apply_vector(values[index], taps, -((values[index] * scale_of(taps) + 2048) >>> 12) + random_range(-100, 100),
                      1, 0, 1'($urandom));
            end
        end
    endtask

    // acc * S[k] mod 4096 = 2048, then a bias that brings y near zero
    task automatic first_rounding_ties();
        longint acc_value;
        longint y_base;
        for (int taps = 1; taps <= 9; taps++) begin
            for (int attempt = 0; attempt < 4000; attempt++) begin
                acc_value = random_range(-20000, 20000);
                if (attempt < 10)
                    acc_value = ACC_LIMIT - longint'(attempt);
                if (((acc_value * scale_of(taps)) & 4095) != 2048)
                    continue;
                tie_count[0] = tie_count[0] + 1;
                y_base = (acc_value * scale_of(taps) + 2048) >>> 12;
                apply_vector(acc_value, taps, -y_base + random_range(-100, 100), 1, 0, 1'b0);
                apply_vector(acc_value, taps, 0, 1, 0, 1'b0);
            end
        end
    endtask

    // y * M = (2t + 1) * 2^(shift - 1), so u is an exact half
    task automatic second_rounding_ties();
        longint acc_value;
        longint y_value;
        longint odd_y;
        longint odd_m;
        int     shift_value;
        for (int index = 0; index < 2000; index++) begin
            shift_value = 1 + $urandom % 31;
            odd_m       = 2 * random_range(0, 60) + 1;
            odd_y       = (shift_value > 24) ? 1 : 2 * random_range(0, 1) + 1;
            y_value     = odd_y <<< (shift_value - 1);
            if (coin())
                y_value = -y_value;
            if (coin())
                odd_m = -odd_m;
            acc_value = random_range(-3000, 3000);
            tie_count[1] = tie_count[1] + 1;
            apply_vector(acc_value, 1 + $urandom % 9, 0, 1, 0, 1'b0);
            apply_vector(acc_value, 9, y_value - ((acc_value * 4096 + 2048) >>> 12), odd_m, shift_value, 1'($urandom));
        end
    endtask

    // u set straight through the bias: acc 0 gives y = bias
    task automatic saturation();
        longint targets [0:13];
        targets = '{127, 128, 129, -128, -129, -130, 255, 256, 0, -1, 1000, -1000, 64'sd2147483647, -64'sd2147483648};
        foreach (targets[index]) begin
            apply_vector(0, 1 + $urandom % 9, targets[index], 1, 0, 1'b0);
            apply_vector(0, 1 + $urandom % 9, targets[index], 1, 0, 1'b1);
        end
        for (int index = 0; index < 200; index++) begin
            apply_vector(ACC_LIMIT, 1, 64'sd2147483647, 32767, $urandom % 32, 1'($urandom));
            apply_vector(-ACC_LIMIT, 1, -64'sd2147483648, 32767, $urandom % 32, 1'($urandom));
            apply_vector(ACC_LIMIT, 1, 64'sd2147483647, -32768, $urandom % 32, 1'($urandom));
            apply_vector(-ACC_LIMIT, 1, -64'sd2147483648, -32768, $urandom % 32, 1'($urandom));
        end
    endtask

    // Shift 0 and 31, M = -32768, largest |acc|, bias at the INT32 limits
    task automatic extremes();
        longint acc_value;
        longint bias_value;
        for (int index = 0; index < 500; index++) begin
            acc_value  = random_acc();
            bias_value = random_bias(acc_value, 9);
            apply_vector(acc_value, 1 + $urandom % 9, random_range(-200, 200), random_mult(), 0, 1'($urandom));
            apply_vector(random_range(-200, 200), 1 + $urandom % 9, random_range(-200, 200), random_range(-2, 2), 0, 1'($urandom));
            apply_vector(acc_value, 1 + $urandom % 9, coin() ? 64'sd2147483647 : -64'sd2147483648,
                  random_mult(), 31, 1'($urandom));
            apply_vector(acc_value, 1 + $urandom % 9, coin() ? 64'sd2147483647 : -64'sd2147483648,
                  random_range(-3, 3), 31, 1'($urandom));
            apply_vector(random_range(-100, 100), 1 + $urandom % 9, random_range(-4, 4), -32768, 8 + $urandom % 8, 1'($urandom));
            apply_vector(acc_value, 1 + $urandom % 9, random_range(-1000, 1000), -32768, $urandom % 32, 1'($urandom));
            apply_vector(coin() ? ACC_LIMIT : -ACC_LIMIT, 1 + $urandom % 9, bias_value, random_mult(),
                  random_shift(y_of(ACC_LIMIT, 1, bias_value) * 32767), 1'($urandom));
        end
        for (int taps = 1; taps <= 9; taps++) begin
            apply_vector(ACC_LIMIT, taps, 64'sd2147483647, 1, 31, 1'b0);
            apply_vector(-ACC_LIMIT, taps, -64'sd2147483648, 1, 31, 1'b0);
            apply_vector(ACC_LIMIT, taps, 64'sd2147483647, -32768, 31, 1'b0);
            apply_vector(-ACC_LIMIT, taps, -64'sd2147483648, -32768, 31, 1'b0);
            apply_vector(-ACC_LIMIT, taps, -64'sd2147483648, -32768, 31, 1'b1);
        end
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    int seed;
    int count;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("vectors=%d", count))
            count = 100000;
        inject_error = $test$plusargs("inject_error");
        void'($urandom(seed));

        cycle           = 0;
        errors          = 0;
        checks          = 0;
        vectors         = 0;
        saturated_count = 0;
        tie_count[0]    = 0;
        tie_count[1]    = 0;
        checking        = 1'b0;
        injected        = 1'b0;
        in_valid        = 1'b0;
        acc             = 32'd0;
        k               = 4'd0;
        bias            = 32'd0;
        mult            = 16'd0;
        shift           = 5'd0;
        unsigned_out    = 1'b0;
        in_tag          = 6'd0;

        rst = 1'b1;
        tick();
        tick();
        checking = 1'b1;
        apply_reset(1);

        every_k();
        first_rounding_ties();
        second_rounding_ties();
        saturation();
        extremes();

        // Random inputs, every cycle and with gaps
        for (int index = 0; index < count; index++) begin
            if (index % 2000 >= 1000 && $urandom % 4 == 0)
                tick();
            else
                apply_random();
        end

        // Reset in every cycle of a full pipeline
        for (int offset = 0; offset <= RNQ_LAT; offset++) begin
            for (int index = 0; index < offset; index++)
                apply_random();
            rst = 1'b1;
            apply_random();
            rst = 1'b0;
            for (int index = 0; index < 8; index++)
                apply_random();
        end

        for (int index = 0; index < RNQ_LAT + 2; index++)
            tick();

        if (due.size() != 0)
            report_error($sformatf("%0d results never checked", due.size()));

        if (errors == 0) begin
            $display("PASS npu_rnq: %0d checks, %0d vectors, %0d saturated, %0d and %0d rounding ties, seed %0d",
                     checks, vectors, saturated_count, tie_count[0], tie_count[1], seed);
            $finish;
        end else begin
            $display("FAIL npu_rnq: %0d errors in %0d checks, seed %0d", errors, checks, seed);
            $fatal(1, "npu_rnq testbench failed");
        end
    end

    // Watchdog
    initial begin
        #100ms;
        $display("FAIL npu_rnq: timeout");
        $fatal(1, "npu_rnq testbench timed out");
    end

endmodule
