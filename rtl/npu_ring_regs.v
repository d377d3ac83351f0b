// ============================================================================
// npu_ring_regs.v : core-domain configuration and status registers
// ============================================================================

module npu_ring_regs (
    input  wire        clk,
    input  wire        core_rst,
    input  wire        test_mode,
    input  wire        busy,
    input  wire [6:0]  error_set,
    input  wire        request_toggle,
    input  wire [7:0]  hold_address,
    input  wire [31:0] hold_data,
    output reg         acknowledge_toggle,
    output reg         write_refused,
    output reg  [6:0]  status,
    output reg         busy_registered,
    output reg  [9:0]  line_quads,
    output reg  [9:0]  frame_lines,
    output reg  [7:0]  threshold,
    output reg  [79:0] scale_mult,
    output reg  [24:0] scale_shift,
    output reg         store_write,
    output reg  [7:0]  store_address,
    output reg  [31:0] store_data
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam [7:0] ADDRESS_STATUS      = 8'h01;
    localparam [7:0] ADDRESS_LINE_QUADS  = 8'h02;
    localparam [7:0] ADDRESS_FRAME_LINES = 8'h03;
    localparam [7:0] ADDRESS_THRESHOLD   = 8'h04;
    localparam [7:0] ADDRESS_SCALE_FIRST = 8'h05;
    localparam [7:0] ADDRESS_SCALE_LAST  = 8'h09;
    localparam [7:0] ADDRESS_WEIGHT_ADDR = 8'h10;
    localparam [7:0] ADDRESS_WEIGHT_DATA = 8'h11;
    localparam [7:0] ADDRESS_BIAS_FIRST  = 8'h40;
    localparam [7:0] ADDRESS_BIAS_LAST   = 8'h64;

    // ------------------------------------------------------------------------
    // Request detection
    // ------------------------------------------------------------------------

    wire request_sync;

    npu_sync u_request_sync (
        .clk      (clk),
        .data_in  (request_toggle),
        .data_out (request_sync)
    );

    // acknowledge_toggle has no reset and follows the synchronized request in
    // reset too, so a request toggled back by the ring's reset never reads as
    // a write once the core has left reset.
    always @(posedge clk) begin
        acknowledge_toggle <= request_sync;
    end

    wire request_event = (request_sync != acknowledge_toggle);

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    // hold_address and hold_data change only at the ring_clk edge at which
    // the request toggles, two clk edges before request_event can see it, and
    // hold until the acknowledge returns. They are sampled only under
    // request_event.
    reg capture_valid;

    always @(posedge clk) begin
        if (core_rst)
            capture_valid <= 1'b0;
        else
            capture_valid <= request_event;
    end

    always @(posedge clk) begin
        if (core_rst) begin
            store_address <= 8'd0;
            store_data    <= 32'd0;
        end else if (request_event) begin
            store_address <= hold_address;
            store_data    <= hold_data;
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    wire address_status = (store_address == ADDRESS_STATUS);
    wire address_config = (store_address >= ADDRESS_LINE_QUADS) &
                          (store_address <= ADDRESS_SCALE_LAST);
    wire address_bias   = (store_address >= ADDRESS_BIAS_FIRST) &
                          (store_address <= ADDRESS_BIAS_LAST);
    wire address_store  = (store_address == ADDRESS_WEIGHT_ADDR) |
                          (store_address == ADDRESS_WEIGHT_DATA) |
                          address_bias;

    wire status_write = capture_valid & address_status;
    wire config_write = capture_valid & address_config;
    wire store_accept = capture_valid & address_store & !busy;
    wire store_refuse = capture_valid & address_store & busy;

    // ------------------------------------------------------------------------
    // Store write
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (core_rst)
            store_write <= 1'b0;
        else
            store_write <= store_accept;
    end

    // read by the ring domain when the acknowledge of this write returns
    always @(posedge clk) begin
        if (core_rst)
            write_refused <= 1'b0;
        else if (capture_valid)
            write_refused <= store_refuse;
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    wire [6:0] status_clear = status_write ? store_data[6:0] : 7'd0;
    wire [6:0] status_set   = error_set | {store_refuse, 6'd0};

    // a bit set and cleared in the same cycle stays set
    always @(posedge clk) begin
        if (core_rst)
            status <= 7'd0;
        else
            status <= (status & ~status_clear) | status_set;
    end

    always @(posedge clk) begin
        if (core_rst)
            busy_registered <= 1'b0;
        else
            busy_registered <= busy;
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    wire config_clock;

    npu_clock_gate u_config_clock_gate (
        .clk         (clk),
        .enable      (config_write | core_rst),
        .test_enable (test_mode),
        .gated_clk   (config_clock)
    );

    always @(posedge config_clock) begin
        if (core_rst) begin
            line_quads  <= 10'd64;
            frame_lines <= 10'd24;
            threshold   <= 8'd127;
        end else if (config_write) begin
            if (store_address == ADDRESS_LINE_QUADS)
                line_quads <= store_data[9:0];
            if (store_address == ADDRESS_FRAME_LINES)
                frame_lines <= store_data[9:0];
            if (store_address == ADDRESS_THRESHOLD)
                threshold <= store_data[7:0];
        end
    end

    genvar layer;
    generate
        for (layer = 0; layer < 5; layer = layer + 1) begin : scale
            localparam [7:0] ADDRESS_SCALE = ADDRESS_SCALE_FIRST + layer;

            always @(posedge config_clock) begin
                if (core_rst) begin
                    scale_mult[16*layer +: 16] <= 16'd1;
                    scale_shift[5*layer +: 5]  <= 5'd0;
                end else if (config_write && store_address == ADDRESS_SCALE) begin
                    scale_mult[16*layer +: 16] <= store_data[15:0];
                    scale_shift[5*layer +: 5]  <= store_data[20:16];
                end
            end
        end
    endgenerate

endmodule
