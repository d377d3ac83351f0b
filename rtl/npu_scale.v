// ============================================================================
// npu_scale.v : per-layer scale registers taken at TUSER
// ============================================================================

module npu_scale (
    input  wire         clk,
    input  wire         rst,
    input  wire         slot_pulse,
    input  wire         frame_start,
    input  wire [79:0]  cfg_scale_mult,
    input  wire [24:0]  cfg_scale_shift,
    output reg  [79:0]  scale_mult,
    output reg  [24:0]  scale_shift
);

    // M[n] resets to 1 and SHIFT[n] to 0, as the ring registers do
    always @(posedge clk) begin
        if (rst) begin
            scale_mult <= {5{16'd1}};
            scale_shift <= 25'd0;
        end else if (slot_pulse && frame_start) begin
            scale_mult <= cfg_scale_mult;
            scale_shift <= cfg_scale_shift;
        end
    end

endmodule
