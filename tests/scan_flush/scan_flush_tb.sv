// ============================================================================
// scan_flush_tb.sv : shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

    localparam int CHAINS = 16;
    localparam int MAX_LENGTH = 4000;
    localparam int CYCLES = 2 * MAX_LENGTH;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic [15:0] scan_in = 16'd0;
    wire  [15:0] scan_out;
    wire         m_axis_tvalid;
    wire  [95:0] m_axis_tdata;
    wire         m_axis_tuser;
    wire         m_axis_tlast;
    wire         ring_out_valid;
    wire  [7:0]  ring_out_data;

    tenaya_npu dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (1'b1),
        .s_axis_tvalid  (1'b0),
        .s_axis_tdata   (32'd0),
        .s_axis_tuser   (1'b0),
        .s_axis_tlast   (1'b0),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Both clocks run at the shift period, in phase: chains 0 to 14
    // shift on clk, chain 15 on ring_clk.
    always #2.5 clk = ~clk;
    always #2.5 ring_clk = ~ring_clk;

    bit sent     [CHAINS][CYCLES];
    bit received [CHAINS][CYCLES];
    int seed = 1;

    // pattern in at the falling edge, output sampled before the rising one
    initial begin
        void'($value$plusargs("seed=%d", seed));
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain][cycle] = $urandom(seed * 7919 + cycle * 16 + chain) % 2;
                scan_in[chain] = sent[chain][cycle];
            end
            #2.0;
            for (int chain = 0; chain < CHAINS; chain++)
                received[chain][cycle] = scan_out[chain];
        end
        check_chains();
        $finish;
    end

    // A chain of n flops returns each bit n cycles later, inverted when n
    // is odd (the kit's scan flops have only an inverting output). The
    // length is found as the one delay at which the whole second half of
    // the run agrees.
    task automatic check_chains();
        int failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int found = -1;
            for (int length = 1; length < MAX_LENGTH && found < 0; length++) begin
                bit invert = length % 2;
                bit match = 1;
                for (int cycle = MAX_LENGTH; cycle < CYCLES && match; cycle++) begin
                    if (received[chain][cycle] !== (sent[chain][cycle - length] ^ invert))
                        match = 0;
                end
                if (match)
                    found = length;
            end
            if (found < 0) begin
                $display("SCAN_FLUSH chain %0d: no length up to %0d passes the pattern", chain, MAX_LENGTH - 1);
                failures++;
            end else begin
                $display("SCAN_FLUSH chain %0d: %0d flops", chain, found);
            end
        end
        if (failures == 0)
            $display("SCAN_FLUSH PASS");
        else
            $display("SCAN_FLUSH FAIL: %0d chains broken", failures);
    endtask

endmodule
