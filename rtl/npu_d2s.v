// ============================================================================
// npu_d2s.v : depth-to-space output beat
// ============================================================================

module npu_d2s (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_mode,
    input  wire         commit,
    input  wire         out_active,
    input  wire         out_first,
    input  wire         out_line_end,
    input  wire [95:0]  result_l4,
    output reg          m_axis_tvalid,
    output reg  [95:0]  m_axis_tdata,
    output reg          m_axis_tuser,
    output reg          m_axis_tlast
);

    // L4's twelve channels are already in pixel order: channel o is byte o
    // of the beat (top left R, G, B, top right R, G, B, then the bottom
    // pair).
    wire beat_clock;

    npu_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      ((commit && out_active) || rst),
        .test_enable (test_mode),
        .gated_clk   (beat_clock)
    );

    always @(posedge beat_clock) begin
        m_axis_tdata <= result_l4;
    end

    always @(posedge clk) begin
        if (rst) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tuser <= 1'b0;
            m_axis_tlast <= 1'b0;
        end else if (commit && out_active) begin
            m_axis_tvalid <= 1'b1;
            m_axis_tuser <= out_first;
            m_axis_tlast <= out_line_end;
        end else begin
            m_axis_tvalid <= 1'b0;
            m_axis_tuser <= 1'b0;
            m_axis_tlast <= 1'b0;
        end
    end

endmodule
