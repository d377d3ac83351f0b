// ============================================================================
// reset_x_tb.sv : four-state check of outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n;
    logic        s_axis_tvalid;
    logic [31:0] s_axis_tdata;
    logic        s_axis_tuser;
    logic        s_axis_tlast;
    logic        ring_in_valid;
    logic [7:0]  ring_in_data;
    wire         m_axis_tvalid;
    wire  [95:0] m_axis_tdata;
    wire         m_axis_tuser;
    wire         m_axis_tlast;
    wire         ring_out_valid;
    wire  [7:0]  ring_out_data;
    wire  [15:0] scan_out;

    tenaya_npu dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tlast   (s_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    always #0.3367 clk = ~clk;
    always #2.5 ring_clk = ~ring_clk;

    // Control outputs: valid, framing and the ring's bytes. Pixel data is
    // defined only with m_axis_tvalid, so it is not checked here. The RTL
    // ties scan_out low; in a stitched netlist (+netlist) scan_out shows
    // the last flop of each chain, a data register without reset, so it is
    // left out there.
    bit netlist_mode;

    function automatic logic controls_known();
        if (netlist_mode)
            return !$isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast,
                                ring_out_valid, ring_out_data});
        return !$isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast,
                            ring_out_valid, ring_out_data, scan_out});
    endfunction

    int errors = 0;
    bit check_in_reset;

    // every input is driven, the design starts from X
    initial begin
        check_in_reset = $test$plusargs("check_in_reset");
        netlist_mode = $test$plusargs("netlist");
        rst_n = 1'b1;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 32'd0;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;

        // reset at its 20 ns minimum
        #3;
        rst_n = 1'b0;
        if (check_in_reset) begin
            #1;
            if (!controls_known()) begin
                $display("ERROR control output unknown at %0t, inside reset", $time);
                errors++;
            end
        end
        #20;
        rst_n = 1'b1;

        // the core leaves reset within a few cycles of both clocks
        #30;
        repeat (2000) begin
            @(posedge clk);
            #0.1;
            if (!controls_known()) begin
                if (errors < 5)
                    $display("ERROR control output unknown at %0t", $time);
                errors++;
            end
        end

        if (errors == 0)
            $display("RESET_X PASS");
        else
            $display("RESET_X FAIL: %0d unknown samples", errors);
        $finish;
    end

endmodule
