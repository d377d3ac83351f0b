// ============================================================================
// npu_lane_tb.sv : self-checking unit testbench of the MAC lane
// ============================================================================

module npu_lane_tb;

    localparam LANE_LAT = 5;

    logic        clk;
    logic        rst;
    logic        test_mode;
    logic        step_valid;
    logic        step_first;
    logic        step_last;
    logic [71:0] operand;
    logic [63:0] weight;
    wire  [31:0] result;
    wire         result_strobe;

    npu_lane dut (
        .clk           (clk),
        .rst           (rst),
        .test_mode     (test_mode),
        .step_valid    (step_valid),
        .step_first    (step_first),
        .step_last     (step_last),
        .operand       (operand),
        .weight        (weight),
        .result        (result),
        .result_strobe (result_strobe)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    int          cycle;
    int          errors;
    int          checks;
    int          channels;
    int          steps;
    int          gated_idle_cycles;
    bit          checking;
    bit          inject_error;
    bit          injected;
    logic [31:0] held;
    logic [31:0] due [int];
    bit          reset_due [int];
    logic [31:0] channel_sum;

    // Inputs of the last five cycles, index 0 the current one
    bit history_valid [0:4];
    bit history_last  [0:4];
    bit history_rst   [0:4];
    int history_count;

    task automatic report_error(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    function automatic logic [31:0] dot_product(input logic [71:0] x, input logic [63:0] w);
        logic [31:0] total;
        total = 32'd0;
        for (int i = 0; i < 8; i++)
            total = total + 32'($signed(x[9*i +: 9]) * $signed(w[8*i +: 8]));
        return total;
    endfunction

    // Outputs in the middle of a cycle
    task automatic check_outputs();
        logic [31:0] expected;
        if (!checking)
            return;
        if (reset_due.exists(cycle)) begin
            held = 32'd0;
            reset_due.delete(cycle);
        end
        checks = checks + 1;
        if (due.exists(cycle)) begin
            expected = due[cycle];
            held     = expected;
            due.delete(cycle);
            if (inject_error && !injected) begin
                expected = expected ^ 32'd1;
                injected = 1'b1;
            end
            if (result_strobe !== 1'b1)
                report_error("result_strobe low where a channel sum is due");
            if (result !== expected)
                report_error($sformatf("result %0d, expected %0d", $signed(result), $signed(expected)));
        end else begin
            if (result_strobe !== 1'b0)
                report_error("result_strobe high where no channel sum is due");
            if (result !== held)
                report_error($sformatf("result %0d not held at %0d", $signed(result), $signed(held)));
        end
    endtask

    // Gated clock edge at the end of a cycle, against the enable rule
    task automatic check_gate(input bit edge_seen);
        bit in_valid;
        bit m1_valid;
        bit m2_valid;
        bit acc_done;
        bit expected;
        if (history_count < 5)
            return;
        in_valid = history_valid[1] & ~history_rst[1];
        m1_valid = history_valid[2] & ~history_rst[2] & ~history_rst[1];
        m2_valid = history_valid[3] & ~history_rst[3] & ~history_rst[2] & ~history_rst[1];
        acc_done = history_valid[4] & history_last[4] & ~history_rst[4] & ~history_rst[3] & ~history_rst[2] & ~history_rst[1];
        expected = history_rst[0] | test_mode | history_valid[0] | in_valid | m1_valid | m2_valid | acc_done;
        checks = checks + 1;
        if (edge_seen !== expected)
            report_error($sformatf("gated clock edge %0b, expected %0b", edge_seen, expected));
        if (!expected)
            gated_idle_cycles = gated_idle_cycles + 1;
    endtask

    // Ends the current cycle with the inputs as driven
    task automatic tick();
        bit edge_seen;
        for (int i = 4; i > 0; i--) begin
            history_valid[i] = history_valid[i-1];
            history_last[i]  = history_last[i-1];
            history_rst[i]   = history_rst[i-1];
        end
        history_valid[0] = step_valid;
        history_last[0]  = step_last;
        history_rst[0]   = rst;
        history_count    = history_count + 1;

        if (rst) begin
            for (int key = cycle + 1; key <= cycle + LANE_LAT; key++) begin
                if (due.exists(key))
                    due.delete(key);
            end
            reset_due[cycle + 1] = 1'b1;
        end else if (step_valid) begin
            steps = steps + 1;
            if (step_first)
                channel_sum = dot_product(operand, weight);
            else
                channel_sum = channel_sum + dot_product(operand, weight);
            if (step_last) begin
                due[cycle + LANE_LAT] = channel_sum;
                channels = channels + 1;
            end
        end

        @(posedge clk);
        #1;
        edge_seen = dut.gated_clk;
        check_gate(edge_seen);

        @(negedge clk);
        cycle = cycle + 1;
        check_outputs();

        step_valid = 1'b0;
        step_first = 1'b0;
        step_last  = 1'b0;
        operand    = 72'({$urandom, $urandom, $urandom});
        weight     = {$urandom, $urandom};
    endtask

    // ------------------------------------------------------------------------
    // Operand and weight patterns
    // ------------------------------------------------------------------------

    localparam MODE_RANDOM   = 0;
    localparam MODE_SAMPLES  = 1;
    localparam MODE_INT8     = 2;
    localparam MODE_EXTREMES = 3;
    localparam MODE_MAXIMUM  = 4;
    localparam MODE_MIXED    = 5;

    function automatic logic [8:0] pick_operand(input int mode);
        logic [8:0] extremes [0:7];
        extremes = '{9'd255, -9'sd128, -9'sd256, 9'd0, 9'd1, -9'sd1, 9'd127, 9'd254};
        case (mode)
            MODE_SAMPLES:  return {1'b0, 8'($urandom)};
            MODE_INT8:     return 9'($signed(8'($urandom)));
            MODE_EXTREMES: return extremes[$urandom % 8];
            default:       return 9'($urandom);
        endcase
    endfunction

    function automatic logic [7:0] pick_weight(input int mode);
        logic [7:0] extremes [0:5];
        extremes = '{-8'sd128, 8'sd127, 8'd0, 8'd1, -8'sd1, -8'sd127};
        case (mode)
            MODE_EXTREMES: return extremes[$urandom % 6];
            default:       return 8'($urandom);
        endcase
    endfunction

    // All eight products at the largest magnitude of one sign
    task automatic maximum_vectors(output logic [71:0] x, output logic [63:0] w);
        logic [8:0] x_value;
        logic [7:0] w_value;
        case ($urandom % 6)
            0: begin x_value = 9'd255;    w_value = -8'sd128; end
            1: begin x_value = 9'd255;    w_value = 8'sd127;  end
            2: begin x_value = -9'sd128;  w_value = -8'sd128; end
            3: begin x_value = -9'sd128;  w_value = 8'sd127;  end
            4: begin x_value = -9'sd256;  w_value = -8'sd128; end
            default: begin x_value = -9'sd256; w_value = 8'sd127; end
        endcase
        for (int i = 0; i < 8; i++) begin
            x[9*i +: 9] = x_value;
            w[8*i +: 8] = w_value;
        end
    endtask

    task automatic pick_vectors(input int mode, output logic [71:0] x, output logic [63:0] w);
        int step_mode;
        step_mode = (mode == MODE_MIXED) ? ($urandom % 5) : mode;
        if (step_mode == MODE_MAXIMUM) begin
            maximum_vectors(x, w);
        end else begin
            for (int i = 0; i < 8; i++) begin
                x[9*i +: 9] = pick_operand(step_mode);
                w[8*i +: 8] = pick_weight(step_mode);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Channel generator
    // ------------------------------------------------------------------------

    // One channel of the given length; idle cycles inside it with
    // probability idle_percent, each
    task automatic run_channel(input int length, input int idle_percent, input int mode);
        for (int step = 0; step < length; step++) begin
            while (($urandom % 100) < idle_percent)
                tick();
            step_valid = 1'b1;
            step_first = (step == 0);
            step_last  = (step == length - 1);
            pick_vectors(mode, operand, weight);
            tick();
        end
    endtask

    task automatic run_channels(input int count, input int min_length, input int max_length,
                                input int idle_percent, input int gap_percent, input int mode);
        for (int index = 0; index < count; index++) begin
            while (($urandom % 100) < gap_percent)
                tick();
            run_channel(min_length + $urandom % (max_length - min_length + 1), idle_percent, mode);
        end
    endtask

    task automatic apply_reset(input int length);
        rst = 1'b1;
        for (int i = 0; i < length; i++)
            tick();
        rst = 1'b0;
    endtask

    // Three four-step channels back to back, cut by a reset after the
    // given number of cycles
    task automatic run_with_reset(input int reset_after);
        int elapsed;
        elapsed = 0;
        for (int index = 0; index < 12; index++) begin
            if (elapsed == reset_after)
                break;
            step_valid = 1'b1;
            step_first = (index % 4 == 0);
            step_last  = (index % 4 == 3);
            pick_vectors(MODE_RANDOM, operand, weight);
            tick();
            elapsed = elapsed + 1;
        end
        while (elapsed < reset_after) begin
            tick();
            elapsed = elapsed + 1;
        end
        apply_reset(1 + $urandom % 3);
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    int seed;
    int scale;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("scale=%d", scale))
            scale = 4;
        inject_error = $test$plusargs("inject_error");
        void'($urandom(seed));

        cycle             = 0;
        errors            = 0;
        checks            = 0;
        channels          = 0;
        steps             = 0;
        gated_idle_cycles = 0;
        history_count     = 0;
        checking          = 1'b0;
        injected          = 1'b0;
        held              = 32'd0;
        channel_sum       = 32'd0;
        for (int i = 0; i < 5; i++) begin
            history_valid[i] = 1'b0;
            history_last[i]  = 1'b0;
            history_rst[i]   = 1'b0;
        end

        test_mode  = 1'b0;
        step_valid = 1'b0;
        step_first = 1'b0;
        step_last  = 1'b0;
        operand    = 72'd0;
        weight     = 64'd0;

        // Reset, then check from the first cycle after it
        rst = 1'b1;
        tick();
        tick();
        checking = 1'b1;
        reset_due[cycle + 1] = 1'b1;
        rst = 1'b0;
        tick();

        for (int i = 0; i < 20; i++)
            tick();

        // Single-step channels back to back
        run_channels(50, 1, 1, 0, 0, MODE_EXTREMES);
        run_channels(50, 1, 1, 0, 0, MODE_MAXIMUM);

        // Largest magnitudes, nine and five steps, back to back
        run_channels(40, 9, 9, 0, 0, MODE_MAXIMUM);
        run_channels(40, 5, 5, 0, 0, MODE_MAXIMUM);

        // Idle cycles inside channels and between them
        run_channels(100 * scale, 1, 12, 30, 30, MODE_MIXED);

        // Every pattern at full rate
        run_channels(200 * scale, 5, 9, 0, 0, MODE_RANDOM);
        run_channels(100 * scale, 5, 9, 0, 0, MODE_SAMPLES);
        run_channels(100 * scale, 5, 9, 0, 0, MODE_INT8);
        run_channels(100 * scale, 1, 9, 5, 5, MODE_EXTREMES);

        // Test mode keeps the clock gate open
        test_mode = 1'b1;
        run_channels(50 * scale, 1, 12, 40, 40, MODE_MIXED);
        test_mode = 1'b0;

        // Long idle stretch with the gate closed
        for (int i = 0; i < 50; i++)
            tick();

        // Reset in every cycle of three channels and their pipeline drain
        for (int offset = 0; offset < 3 * 4 + LANE_LAT; offset++) begin
            run_with_reset(offset);
            run_channels(2, 3, 9, 10, 0, MODE_MIXED);
        end

        // Long channel of largest products: the accumulator wraps past 2^31
        run_channel(8300, 0, MODE_MAXIMUM);

        // Drain
        for (int i = 0; i < 10; i++)
            tick();

        if (due.size() != 0)
            report_error($sformatf("%0d channel sums never checked", due.size()));

        if (gated_idle_cycles == 0)
            report_error("the clock gate never closed");

        if (errors == 0) begin
            $display("PASS npu_lane: %0d checks, %0d channels, %0d steps, %0d gated-off cycles, seed %0d",
                     checks, channels, steps, gated_idle_cycles, seed);
            $finish;
        end else begin
            $display("FAIL npu_lane: %0d errors in %0d checks, seed %0d", errors, checks, seed);
            $fatal(1, "npu_lane testbench failed");
        end
    end

    // Watchdog
    initial begin
        #100ms;
        $display("FAIL npu_lane: timeout");
        $fatal(1, "npu_lane testbench timed out");
    end

endmodule
