// ============================================================================
// npu_ring_node.v : ring-domain packet node and register copies
// ============================================================================

module npu_ring_node #(
    parameter LANES = 8,
    parameter QI    = 42
) (
    input  wire        ring_clk,
    input  wire        ring_rst,
    input  wire        core_ready_ring,
    input  wire        test_mode,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output reg         ring_out_valid,
    output reg  [7:0]  ring_out_data,
    output reg         request_toggle,
    output reg  [7:0]  hold_address,
    output reg  [31:0] hold_data,
    input  wire        acknowledge_toggle,
    input  wire        write_refused,
    input  wire [6:0]  status_core,
    input  wire        busy_core
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam [7:0] ADDRESS_ID          = 8'h00;
    localparam [7:0] ADDRESS_STATUS      = 8'h01;
    localparam [7:0] ADDRESS_LINE_QUADS  = 8'h02;
    localparam [7:0] ADDRESS_FRAME_LINES = 8'h03;
    localparam [7:0] ADDRESS_THRESHOLD   = 8'h04;
    localparam [7:0] ADDRESS_SCALE_FIRST = 8'h05;
    localparam [7:0] ADDRESS_SCALE_LAST  = 8'h09;
    localparam [7:0] ADDRESS_WEIGHT_ADDR = 8'h10;

    localparam [15:0] ID_MAGIC = 16'h7E4A;
    localparam [7:0]  ID_LANES = LANES[7:0];
    localparam [7:0]  ID_QI    = QI[7:0];

    localparam [2:0] PACKET_BYTES = 3'd6;

    // ------------------------------------------------------------------------
    // Input flops
    // ------------------------------------------------------------------------

    // No reset, so that the arming logic sees the real port during and right
    // after reset.
    reg       in_valid;
    reg [7:0] in_data;

    always @(posedge ring_clk) begin
        in_valid <= ring_in_valid;
        in_data  <= ring_in_data;
    end

    // ------------------------------------------------------------------------
    // Arming
    // ------------------------------------------------------------------------

    // After reset nothing is forwarded until valid has been seen low, so a
    // node that leaves reset inside a packet drops the rest of that packet.
    reg armed;

    always @(posedge ring_clk) begin
        if (ring_rst)
            armed <= 1'b0;
        else if (!in_valid)
            armed <= 1'b1;
    end

    wire accept = in_valid & armed;

    // ------------------------------------------------------------------------
    // Byte position
    // ------------------------------------------------------------------------

    // Bytes of the current packet accepted so far, saturating at 7
    reg [2:0] byte_count;

    always @(posedge ring_clk) begin
        if (ring_rst)
            byte_count <= 3'd0;
        else if (!accept)
            byte_count <= 3'd0;
        else if (byte_count != 3'd7)
            byte_count <= byte_count + 3'd1;
    end

    wire header_byte  = accept & (byte_count == 3'd0);
    wire address_byte = accept & (byte_count == 3'd1);
    wire data_byte    = accept & (byte_count >= 3'd2) & (byte_count <= 3'd5);
    wire [1:0] data_lane = byte_count[1:0] - 2'd2;

    // ------------------------------------------------------------------------
    // Header decode
    // ------------------------------------------------------------------------

    wire       header_reply = in_data[7];
    wire       header_write = in_data[5];
    wire [3:0] header_hop   = in_data[3:0];
    wire       header_taken = header_byte & !header_reply & (header_hop == 4'd0);
    wire       header_pass  = header_byte & !header_reply & (header_hop != 4'd0);

    // ------------------------------------------------------------------------
    // Packet fields
    // ------------------------------------------------------------------------

    reg        packet_taken;
    reg        packet_write;
    reg [7:0]  packet_address;
    reg [31:0] packet_data;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            packet_taken <= 1'b0;
            packet_write <= 1'b0;
        end else if (header_byte) begin
            packet_taken <= header_taken;
            packet_write <= header_write;
        end
    end

    always @(posedge ring_clk) begin
        if (address_byte)
            packet_address <= in_data;
    end

    always @(posedge ring_clk) begin
        if (data_byte && data_lane == 2'd0)
            packet_data[7:0] <= in_data;
        if (data_byte && data_lane == 2'd1)
            packet_data[15:8] <= in_data;
        if (data_byte && data_lane == 2'd2)
            packet_data[23:16] <= in_data;
        if (data_byte && data_lane == 2'd3)
            packet_data[31:24] <= in_data;
    end

    // ------------------------------------------------------------------------
    // Forwarding pipeline, stage 2
    // ------------------------------------------------------------------------

    reg       stage2_valid;
    reg [7:0] stage2_data;
    reg       stage2_taken;
    reg       stage2_write;
    reg       stage2_read_byte;
    reg [1:0] stage2_lane;

    wire read_byte = data_byte & packet_taken & !packet_write;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            stage2_valid     <= 1'b0;
            stage2_taken     <= 1'b0;
            stage2_read_byte <= 1'b0;
        end else begin
            stage2_valid     <= accept;
            stage2_taken     <= header_taken;
            stage2_read_byte <= read_byte;
        end
    end

    always @(posedge ring_clk) begin
        stage2_write <= header_write;
        stage2_lane  <= data_lane;
        if (header_pass)
            stage2_data <= {in_data[7:4], header_hop - 4'd1};
        else
            stage2_data <= in_data;
    end

    // ------------------------------------------------------------------------
    // Forwarding pipeline, stage 3
    // ------------------------------------------------------------------------

    reg       stage3_valid;
    reg [7:0] stage3_data;
    reg       stage3_taken;
    reg       stage3_write;
    reg       stage3_read_byte;
    reg [1:0] stage3_lane;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            stage3_valid     <= 1'b0;
            stage3_taken     <= 1'b0;
            stage3_read_byte <= 1'b0;
        end else begin
            stage3_valid     <= stage2_valid;
            stage3_taken     <= stage2_taken;
            stage3_read_byte <= stage2_read_byte;
        end
    end

    always @(posedge ring_clk) begin
        stage3_data  <= stage2_data;
        stage3_write <= stage2_write;
        stage3_lane  <= stage2_lane;
    end

    // ------------------------------------------------------------------------
    // Write handshake state
    // ------------------------------------------------------------------------

    wire acknowledge_sync;

    npu_sync u_acknowledge_sync (
        .clk      (ring_clk),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_sync)
    );

    reg  write_pending;
    wire acknowledge_event = write_pending & (acknowledge_sync == request_toggle);
    wire handshake_busy    = write_pending & (acknowledge_sync != request_toggle);

    // ------------------------------------------------------------------------
    // Done decision
    // ------------------------------------------------------------------------

    // The done bit is decided as the header leaves, three cycles after it was
    // registered. The previous write was launched at the earliest in the cycle
    // in which this header was registered. The core toggles the acknowledge
    // within four clk periods of the launch (2.69 ns at 673.4 ps, one period
    // of it for a late first synchronizer stage), inside one ring_clk period,
    // so the acknowledge is through its synchronizer two cycles after launch
    // and the header sees the handshake free. Only a clk slower than about
    // 1.2 ns leaves it busy: the write is then dropped with its done bit clear.
    wire write_done  = core_ready_ring & !handshake_busy;
    wire header_done = !stage3_write | write_done;

    reg packet_done;

    always @(posedge ring_clk) begin
        if (ring_rst)
            packet_done <= 1'b0;
        else if (stage3_valid && stage3_taken)
            packet_done <= header_done;
    end

    // ------------------------------------------------------------------------
    // Launch
    // ------------------------------------------------------------------------

    // A write is launched in the first cycle with valid low after exactly six
    // accepted bytes. Packets of any other length are never carried out.
    wire packet_end = !in_valid & (byte_count == PACKET_BYTES);
    wire launch     = packet_end & packet_taken & packet_write & packet_done;

    always @(posedge ring_clk) begin
        if (ring_rst)
            request_toggle <= 1'b0;
        else if (launch)
            request_toggle <= !request_toggle;
    end

    always @(posedge ring_clk) begin
        if (ring_rst)
            write_pending <= 1'b0;
        else if (launch)
            write_pending <= 1'b1;
        else if (acknowledge_event)
            write_pending <= 1'b0;
    end

    // held from launch until the acknowledge returns
    always @(posedge ring_clk) begin
        if (launch) begin
            hold_address <= packet_address;
            hold_data    <= packet_data;
        end
    end

    // ------------------------------------------------------------------------
    // Register copies for read-back
    // ------------------------------------------------------------------------

    wire address_is_config = (packet_address >= ADDRESS_LINE_QUADS) &
                             (packet_address <= ADDRESS_SCALE_LAST);
    wire config_update     = launch & address_is_config;

    // WEIGHT_ADDR is copied only when the acknowledge returns, because the
    // core refuses it while a frame runs. write_refused is a core-domain flop
    // written one clk period after the acknowledge toggles, more than one
    // ring_clk period before acknowledge_event, and it holds until the next
    // write, so it is read only under acknowledge_event.
    wire weight_address_update = acknowledge_event &
                                 (hold_address == ADDRESS_WEIGHT_ADDR) &
                                 !write_refused;

    wire copy_clock;

    npu_clock_gate u_copy_clock_gate (
        .clk         (ring_clk),
        .enable      (config_update | weight_address_update | ring_rst),
        .test_enable (test_mode),
        .gated_clk   (copy_clock)
    );

    reg [9:0]  line_quads_copy;
    reg [9:0]  frame_lines_copy;
    reg [7:0]  threshold_copy;
    reg [79:0] scale_mult_copy;
    reg [24:0] scale_shift_copy;
    reg [7:0]  weight_address_copy;

    always @(posedge copy_clock) begin
        if (ring_rst) begin
            line_quads_copy  <= 10'd64;
            frame_lines_copy <= 10'd24;
            threshold_copy   <= 8'd127;
        end else if (config_update) begin
            if (packet_address == ADDRESS_LINE_QUADS)
                line_quads_copy <= packet_data[9:0];
            if (packet_address == ADDRESS_FRAME_LINES)
                frame_lines_copy <= packet_data[9:0];
            if (packet_address == ADDRESS_THRESHOLD)
                threshold_copy <= packet_data[7:0];
        end
    end

    genvar layer;
    generate
        for (layer = 0; layer < 5; layer = layer + 1) begin : scale_copy
            localparam [7:0] ADDRESS_SCALE = ADDRESS_SCALE_FIRST + layer;

            always @(posedge copy_clock) begin
                if (ring_rst) begin
                    scale_mult_copy[16*layer +: 16] <= 16'd1;
                    scale_shift_copy[5*layer +: 5]  <= 5'd0;
                end else if (config_update && packet_address == ADDRESS_SCALE) begin
                    scale_mult_copy[16*layer +: 16] <= packet_data[15:0];
                    scale_shift_copy[5*layer +: 5]  <= packet_data[20:16];
                end
            end
        end
    endgenerate

    always @(posedge copy_clock) begin
        if (ring_rst)
            weight_address_copy <= 8'd0;
        else if (weight_address_update)
            weight_address_copy <= hold_data[7:0];
    end

    // ------------------------------------------------------------------------
    // Status synchronizers
    // ------------------------------------------------------------------------

    wire [6:0] status_ring;
    wire       busy_ring;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : status_sync
            npu_sync u_sync (
                .clk      (ring_clk),
                .data_in  (status_core[bit_index]),
                .data_out (status_ring[bit_index])
            );
        end
    endgenerate

    npu_sync u_busy_sync (
        .clk      (ring_clk),
        .data_in  (busy_core),
        .data_out (busy_ring)
    );

    // ------------------------------------------------------------------------
    // Read value
    // ------------------------------------------------------------------------

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        case (packet_address)
            ADDRESS_ID:          read_value = {ID_MAGIC, ID_LANES, ID_QI};
            ADDRESS_STATUS:      read_value = {23'd0, busy_ring, 1'b0, status_ring};
            ADDRESS_LINE_QUADS:  read_value = {22'd0, line_quads_copy};
            ADDRESS_FRAME_LINES: read_value = {22'd0, frame_lines_copy};
            ADDRESS_THRESHOLD:   read_value = {24'd0, threshold_copy};
            8'h05:               read_value = {11'd0, scale_shift_copy[0 +: 5], scale_mult_copy[0 +: 16]};
            8'h06:               read_value = {11'd0, scale_shift_copy[5 +: 5], scale_mult_copy[16 +: 16]};
            8'h07:               read_value = {11'd0, scale_shift_copy[10 +: 5], scale_mult_copy[32 +: 16]};
            8'h08:               read_value = {11'd0, scale_shift_copy[15 +: 5], scale_mult_copy[48 +: 16]};
            8'h09:               read_value = {11'd0, scale_shift_copy[20 +: 5], scale_mult_copy[64 +: 16]};
            ADDRESS_WEIGHT_ADDR: read_value = {24'd0, weight_address_copy};
            default:             read_value = 32'd0;
        endcase
    end

    // Latched once, as the first data byte enters stage 3, so that a value
    // that changes during the reply is not torn.
    reg [31:0] read_word;

    always @(posedge ring_clk) begin
        if (stage2_read_byte && stage2_lane == 2'd0)
            read_word <= read_value;
    end

    // ------------------------------------------------------------------------
    // Output flops
    // ------------------------------------------------------------------------

    reg [7:0] read_byte_value;

    always @(*) begin
        case (stage3_lane)
            2'd0:    read_byte_value = read_word[7:0];
            2'd1:    read_byte_value = read_word[15:8];
            2'd2:    read_byte_value = read_word[23:16];
            default: read_byte_value = read_word[31:24];
        endcase
    end

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'd0;
        end else begin
            ring_out_valid <= stage3_valid;
            if (!stage3_valid)
                ring_out_data <= 8'd0;
            else if (stage3_taken)
                ring_out_data <= {1'b1, header_done, stage3_data[5:0]};
            else if (stage3_read_byte)
                ring_out_data <= read_byte_value;
            else
                ring_out_data <= stage3_data;
        end
    end

endmodule
