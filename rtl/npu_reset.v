// ============================================================================
// npu_reset.v : reset synchronizers for the ring and core domains
// ============================================================================

module npu_reset (
    input  wire clk,
    input  wire ring_clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire ring_rst,
    output wire core_rst,
    output wire core_ready_ring
);

    // ------------------------------------------------------------------------
    // Ring domain reset
    // ------------------------------------------------------------------------

    wire reset_request = !rst_n;
    wire ring_rst_sync;

    npu_sync u_ring_reset_sync (
        .clk      (ring_clk),
        .data_in  (reset_request),
        .data_out (ring_rst_sync)
    );

    // ------------------------------------------------------------------------
    // Core domain reset
    // ------------------------------------------------------------------------

    // Taken from the ring domain's reset, so the core enters reset after the
    // ring and leaves it only once the ring's release has crossed.
    wire core_rst_sync;

    npu_sync u_core_reset_sync (
        .clk      (clk),
        .data_in  (ring_rst_sync),
        .data_out (core_rst_sync)
    );

    // ------------------------------------------------------------------------
    // Core release, seen in the ring domain
    // ------------------------------------------------------------------------

    wire core_running = !core_rst_sync;
    wire core_ready_sync;

    npu_sync u_core_ready_sync (
        .clk      (ring_clk),
        .data_in  (core_running),
        .data_out (core_ready_sync)
    );

    // ------------------------------------------------------------------------
    // Scan bypass
    // ------------------------------------------------------------------------

    npu_reset_bypass u_ring_bypass (
        .test_mode    (test_mode),
        .direct       (reset_request),
        .synchronized (ring_rst_sync),
        .selected     (ring_rst)
    );

    npu_reset_bypass u_core_bypass (
        .test_mode    (test_mode),
        .direct       (reset_request),
        .synchronized (core_rst_sync),
        .selected     (core_rst)
    );

    assign core_ready_ring = test_mode | core_ready_sync;

endmodule
