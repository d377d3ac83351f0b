// ============================================================================
// npu_lbc_mask_store.v : line store of the four mask planes
// ============================================================================

module npu_lbc_mask_store (
    input  wire         clk,
    input  wire         rst,
    input  wire [6:0]   slot_cycle,
    input  wire         commit,
    input  wire [3:0]   fresh,
    input  wire [12:0]  write_pointer,
    input  wire [12:0]  read1_pointer,
    input  wire [12:0]  read2_pointer,
    output reg          macro_enable,
    output reg          macro_write,
    output reg  [7:0]   macro_address,
    output reg  [31:0]  macro_write_data,
    input  wire [31:0]  macro_read_data,
    output reg  [3:0]   value_mid,
    output reg  [3:0]   value_top
);

    // Plane p holds words 64p to 64p + 63. Plane p's reads fall in cycles
    // 4 + 2p and 5 + 2p, its word write in cycle 20 + p.
    reg [31:0] write_word [0:3];

    integer plane;

    always @(posedge clk) begin
        if (commit) begin
            for (plane = 0; plane < 4; plane = plane + 1)
                write_word[plane][write_pointer[4:0]] <= fresh[plane];
        end
    end

    wire write_word_full = (write_pointer[4:0] == 5'd31);
    wire [6:0] read_step = slot_cycle - 7'd3;
    wire [1:0] read_plane = read_step[2:1];
    wire       read_stream = read_step[0];
    wire       read_cycle = (slot_cycle >= 7'd3) && (slot_cycle <= 7'd10);
    wire [6:0] write_step = slot_cycle - 7'd19;
    wire [1:0] write_plane = write_step[1:0];
    wire       write_cycle = (slot_cycle >= 7'd19) && (slot_cycle <= 7'd22);

    reg        read_valid;
    reg [1:0]  read_target_plane;
    reg        read_target_stream;
    reg [4:0]  read_bit;
    reg        read_bypass;

    wire [12:0] read_pointer = read_stream ? read2_pointer : read1_pointer;
    wire        same_word = (read1_pointer[12:5] == write_pointer[12:5]);

    always @(posedge clk) begin
        if (rst) begin
            macro_enable <= 1'b0;
            macro_write <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            macro_enable <= 1'b0;
            macro_write <= 1'b0;
            read_valid <= 1'b0;
            if (read_cycle) begin
                macro_enable <= 1'b1;
                macro_address <= {read_plane, read_pointer[10:5]};
                read_valid <= 1'b1;
                read_target_plane <= read_plane;
                read_target_stream <= read_stream;
                read_bit <= read_pointer[4:0];
                // a word not yet written back is read from its staging
                read_bypass <= !read_stream && same_word;
            end
            if (write_cycle && write_word_full) begin
                macro_enable <= 1'b1;
                macro_write <= 1'b1;
                macro_address <= {write_plane, write_pointer[10:5]};
                macro_write_data <= write_word[write_plane];
            end
        end
    end

    reg        capture_valid;
    reg [1:0]  capture_plane;
    reg        capture_stream;
    reg [4:0]  capture_bit;
    reg        capture_bypass;

    always @(posedge clk) begin
        if (rst)
            capture_valid <= 1'b0;
        else
            capture_valid <= read_valid;
        capture_plane <= read_target_plane;
        capture_stream <= read_target_stream;
        capture_bit <= read_bit;
        capture_bypass <= read_bypass;
    end

    wire [31:0] staged_word = write_word[capture_plane];
    wire        read_value = capture_bypass ? staged_word[capture_bit] : macro_read_data[capture_bit];

    always @(posedge clk) begin
        if (capture_valid) begin
            if (capture_stream)
                value_top[capture_plane] <= read_value;
            else
                value_mid[capture_plane] <= read_value;
        end
    end

endmodule
