// ============================================================================
// npu_ring.v : register ring node and core register block
// ============================================================================

module npu_ring #(
    parameter LANES = 8,
    parameter QI    = 42
) (
    // ring domain
    input  wire        ring_clk,
    input  wire        ring_rst,
    input  wire        core_ready_ring,
    input  wire        test_mode,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,
    // core domain
    input  wire        clk,
    input  wire        core_rst,
    input  wire        busy,
    input  wire [6:0]  error_set,
    output wire [9:0]  line_quads,
    output wire [9:0]  frame_lines,
    output wire [7:0]  threshold,
    output wire [79:0] scale_mult,
    output wire [24:0] scale_shift,
    output wire        store_write,
    output wire [7:0]  store_address,
    output wire [31:0] store_data
);

    // ------------------------------------------------------------------------
    // Crossing signals
    // ------------------------------------------------------------------------

    wire        request_toggle;
    wire [7:0]  hold_address;
    wire [31:0] hold_data;
    wire        acknowledge_toggle;
    wire        write_refused;
    wire [6:0]  status;
    wire        busy_registered;

    // ------------------------------------------------------------------------
    // Ring domain
    // ------------------------------------------------------------------------

    npu_ring_node #(
        .LANES (LANES),
        .QI    (QI)
    ) u_node (
        .ring_clk           (ring_clk),
        .ring_rst           (ring_rst),
        .core_ready_ring    (core_ready_ring),
        .test_mode          (test_mode),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .request_toggle     (request_toggle),
        .hold_address       (hold_address),
        .hold_data          (hold_data),
        .acknowledge_toggle (acknowledge_toggle),
        .write_refused      (write_refused),
        .status_core        (status),
        .busy_core          (busy_registered)
    );

    // ------------------------------------------------------------------------
    // Core domain
    // ------------------------------------------------------------------------

    npu_ring_regs u_regs (
        .clk                (clk),
        .core_rst           (core_rst),
        .test_mode          (test_mode),
        .busy               (busy),
        .error_set          (error_set),
        .request_toggle     (request_toggle),
        .hold_address       (hold_address),
        .hold_data          (hold_data),
        .acknowledge_toggle (acknowledge_toggle),
        .write_refused      (write_refused),
        .status             (status),
        .busy_registered    (busy_registered),
        .line_quads         (line_quads),
        .frame_lines        (frame_lines),
        .threshold          (threshold),
        .scale_mult         (scale_mult),
        .scale_shift        (scale_shift),
        .store_write        (store_write),
        .store_address      (store_address),
        .store_data         (store_data)
    );

endmodule
