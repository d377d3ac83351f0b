// ============================================================================
// npu_lbc_store.v : one activation line store over two macros
// ============================================================================

module npu_lbc_store #(
    parameter K_COMMIT = 17
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [6:0]   slot_cycle,
    input  wire         commit,
    input  wire [63:0]  fresh,
    input  wire [12:0]  write_pointer,
    input  wire [12:0]  read1_pointer,
    input  wire [12:0]  read2_pointer,
    output reg  [1:0]   macro_enable,
    output reg          macro_write,
    output reg  [7:0]   macro_address,
    output wire [255:0] macro_write_data,
    input  wire [255:0] macro_read_data0,
    input  wire [255:0] macro_read_data1,
    output reg  [63:0]  value_mid,
    output reg  [63:0]  value_top
);

    localparam [6:0] WRITE_LOAD_CYCLE = K_COMMIT + 1;

    // word staging
    reg [255:0] write_word;

    always @(posedge clk) begin
        if (commit) begin
            case (write_pointer[1:0])
                2'd0: write_word[63:0] <= fresh;
                2'd1: write_word[127:64] <= fresh;
                2'd2: write_word[191:128] <= fresh;
                default: write_word[255:192] <= fresh;
            endcase
        end
    end

    assign macro_write_data = write_word;

    // Word w lies in macro w[0] at address w[8:1]. Reads in cycles 8
    // and 9, the word write in cycle K_COMMIT + 2. Cycles 4 to 7 belong
    // to the input store's spill.
    reg [1:0] read_target;
    reg [1:0] read_index;

    always @(posedge clk) begin
        if (rst) begin
            macro_enable <= 2'b00;
            macro_write <= 1'b0;
            read_target <= 2'd0;
        end else begin
            macro_enable <= 2'b00;
            macro_write <= 1'b0;
            read_target <= 2'd0;
            if (slot_cycle == 7'd7) begin
                macro_enable <= read1_pointer[2] ? 2'b10 : 2'b01;
                macro_address <= read1_pointer[10:3];
                read_index <= read1_pointer[1:0];
                read_target <= 2'd1;
            end
            if (slot_cycle == 7'd8) begin
                macro_enable <= read2_pointer[2] ? 2'b10 : 2'b01;
                macro_address <= read2_pointer[10:3];
                read_index <= read2_pointer[1:0];
                read_target <= 2'd2;
            end
            if (slot_cycle == WRITE_LOAD_CYCLE && write_pointer[1:0] == 2'd3) begin
                macro_enable <= write_pointer[2] ? 2'b10 : 2'b01;
                macro_write <= 1'b1;
                macro_address <= write_pointer[10:3];
            end
        end
    end

    // capture one cycle after the macro's edge
    reg [1:0] capture_target;
    reg [1:0] capture_index;
    reg       capture_half;

    always @(posedge clk) begin
        if (rst)
            capture_target <= 2'd0;
        else
            capture_target <= read_target;
        capture_index <= read_index;
        capture_half <= macro_enable[1];
    end

    wire [255:0] read_word = capture_half ? macro_read_data1 : macro_read_data0;
    reg  [63:0]  read_value;

    always @(*) begin
        case (capture_index)
            2'd0: read_value = read_word[63:0];
            2'd1: read_value = read_word[127:64];
            2'd2: read_value = read_word[191:128];
            default: read_value = read_word[255:192];
        endcase
    end

    always @(posedge clk) begin
        if (capture_target == 2'd1)
            value_mid <= read_value;
        if (capture_target == 2'd2)
            value_top <= read_value;
    end

endmodule
