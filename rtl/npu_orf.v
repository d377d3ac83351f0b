// ============================================================================
// npu_orf.v : operand register file, windows and lane read ports
// ============================================================================

module npu_orf #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 test_mode,
    input  wire                 slot_pulse,

    // new window columns
    input  wire [31:0]          h_top,
    input  wire [31:0]          h_mid,
    input  wire [31:0]          h_bottom,
    input  wire [31:0]          l1_top,
    input  wire [63:0]          a1_top,
    input  wire [63:0]          a1_mid,
    input  wire [63:0]          a2_top,
    input  wire [63:0]          a2_mid,
    input  wire [63:0]          a3_top,
    input  wire [63:0]          a3_mid,
    input  wire                 commit,
    input  wire [63:0]          result_a1,
    input  wire [63:0]          result_a2,
    input  wire [63:0]          result_a3,

    // read ports
    input  wire [LANES*6-1:0]   step_entry,
    input  wire [44:0]          tap_valid,
    output wire [LANES*72-1:0]  operand
);

    `include "npu_sched.vh"

    // =======================================================================
    // Windows
    // =======================================================================

    // Entry [3*r + c] is row r (0 top), column c (0 left): the tap number.
    reg [31:0] window_h  [0:8];
    reg [31:0] window_l1 [0:8];
    reg [63:0] window_l2 [0:8];
    reg [63:0] window_l3 [0:8];
    reg [63:0] window_l4 [0:8];
    reg [63:0] staged_l2;
    reg [63:0] staged_l3;
    reg [63:0] staged_l4;

    wire window_clock;
    wire staged_clock;

    npu_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (slot_pulse || rst),
        .test_enable (test_mode),
        .gated_clk   (window_clock)
    );

    npu_clock_gate u_staged_gate (
        .clk         (clk),
        .enable      (commit || rst),
        .test_enable (test_mode),
        .gated_clk   (staged_clock)
    );

    always @(posedge staged_clock) begin
        staged_l2 <= result_a1;
        staged_l3 <= result_a2;
        staged_l4 <= result_a3;
    end

    // L1's new column is the H window's left column one row up, with the
    // row above it from the input store.
    always @(posedge window_clock) begin
        window_h[0] <= window_h[1];
        window_h[1] <= window_h[2];
        window_h[2] <= h_top;
        window_h[3] <= window_h[4];
        window_h[4] <= window_h[5];
        window_h[5] <= h_mid;
        window_h[6] <= window_h[7];
        window_h[7] <= window_h[8];
        window_h[8] <= h_bottom;

        window_l1[0] <= window_l1[1];
        window_l1[1] <= window_l1[2];
        window_l1[2] <= l1_top;
        window_l1[3] <= window_l1[4];
        window_l1[4] <= window_l1[5];
        window_l1[5] <= window_h[0];
        window_l1[6] <= window_l1[7];
        window_l1[7] <= window_l1[8];
        window_l1[8] <= window_h[3];

        window_l2[0] <= window_l2[1];
        window_l2[1] <= window_l2[2];
        window_l2[2] <= a1_top;
        window_l2[3] <= window_l2[4];
        window_l2[4] <= window_l2[5];
        window_l2[5] <= a1_mid;
        window_l2[6] <= window_l2[7];
        window_l2[7] <= window_l2[8];
        window_l2[8] <= staged_l2;

        window_l3[0] <= window_l3[1];
        window_l3[1] <= window_l3[2];
        window_l3[2] <= a2_top;
        window_l3[3] <= window_l3[4];
        window_l3[4] <= window_l3[5];
        window_l3[5] <= a2_mid;
        window_l3[6] <= window_l3[7];
        window_l3[7] <= window_l3[8];
        window_l3[8] <= staged_l3;

        window_l4[0] <= window_l4[1];
        window_l4[1] <= window_l4[2];
        window_l4[2] <= a3_top;
        window_l4[3] <= window_l4[4];
        window_l4[4] <= window_l4[5];
        window_l4[5] <= a3_mid;
        window_l4[6] <= window_l4[7];
        window_l4[7] <= window_l4[8];
        window_l4[8] <= staged_l4;
    end

    // =======================================================================
    // Operand entries
    // =======================================================================

    // Each entry is two halves of four 9-bit operands. Input samples are
    // unsigned and take a zero ninth bit, activations a sign bit.
    function [35:0] widen_unsigned;
        input [31:0] samples;
        integer index;
        begin
            for (index = 0; index < 4; index = index + 1)
                widen_unsigned[9*index +: 9] = {1'b0, samples[8*index +: 8]};
        end
    endfunction

    function [35:0] widen_signed;
        input [31:0] values;
        integer index;
        begin
            for (index = 0; index < 4; index = index + 1)
                widen_signed[9*index +: 9] = {values[8*index + 7], values[8*index +: 8]};
        end
    endfunction

    wire [35:0] entry_low  [0:36];
    wire [35:0] entry_high [0:36];
    wire [36:0] valid_low;
    wire [36:0] valid_high;

    genvar pair;
    genvar tap;
    generate
        for (pair = 0; pair < 5; pair = pair + 1) begin : g_packed
            assign entry_low[pair] = widen_unsigned(window_h[2*pair]);
            assign entry_low[5 + pair] = widen_unsigned(window_l1[2*pair]);
            assign valid_low[pair] = tap_valid[2*pair];
            assign valid_low[5 + pair] = tap_valid[9 + 2*pair];
            if (pair < 4) begin : g_high
                assign entry_high[pair] = widen_unsigned(window_h[2*pair + 1]);
                assign entry_high[5 + pair] = widen_unsigned(window_l1[2*pair + 1]);
                assign valid_high[pair] = tap_valid[2*pair + 1];
                assign valid_high[5 + pair] = tap_valid[9 + 2*pair + 1];
            end else begin : g_alone
                assign entry_high[pair] = 36'd0;
                assign entry_high[5 + pair] = 36'd0;
                assign valid_high[pair] = 1'b0;
                assign valid_high[5 + pair] = 1'b0;
            end
        end
        for (tap = 0; tap < 9; tap = tap + 1) begin : g_full
            assign entry_low[10 + tap] = widen_signed(window_l2[tap][31:0]);
            assign entry_high[10 + tap] = widen_signed(window_l2[tap][63:32]);
            assign entry_low[19 + tap] = widen_signed(window_l3[tap][31:0]);
            assign entry_high[19 + tap] = widen_signed(window_l3[tap][63:32]);
            assign entry_low[28 + tap] = widen_signed(window_l4[tap][31:0]);
            assign entry_high[28 + tap] = widen_signed(window_l4[tap][63:32]);
            assign valid_low[10 + tap] = tap_valid[18 + tap];
            assign valid_high[10 + tap] = tap_valid[18 + tap];
            assign valid_low[19 + tap] = tap_valid[27 + tap];
            assign valid_high[19 + tap] = tap_valid[27 + tap];
            assign valid_low[28 + tap] = tap_valid[36 + tap];
            assign valid_high[28 + tap] = tap_valid[36 + tap];
        end
    endgenerate

    // =======================================================================
    // Read ports
    // =======================================================================

    // One-hot select flops, then an AND-OR mux straight into the lane's
    // operand flop. A port holds only the entries its lane reads, and an
    // invalid tap never selects, so its operands read as zero.
    genvar lane;
    genvar entry;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_port
            localparam [36:0] USES = lane_entry_uses(LANES, lane);
            wire [5:0]  lane_entry = step_entry[6*lane +: 6];
            wire [35:0] terms_low  [0:37];
            wire [35:0] terms_high [0:37];

            assign terms_low[0] = 36'd0;
            assign terms_high[0] = 36'd0;

            for (entry = 0; entry < 37; entry = entry + 1) begin : g_entry
                if (USES[entry]) begin : g_used
                    reg select_low;
                    reg select_high;

                    always @(posedge clk) begin
                        if (rst) begin
                            select_low <= 1'b0;
                            select_high <= 1'b0;
                        end else begin
                            select_low <= (lane_entry == entry) && valid_low[entry];
                            select_high <= (lane_entry == entry) && valid_high[entry];
                        end
                    end

                    assign terms_low[entry + 1] = terms_low[entry] | (entry_low[entry] & {36{select_low}});
                    assign terms_high[entry + 1] = terms_high[entry] | (entry_high[entry] & {36{select_high}});
                end else begin : g_unused
                    assign terms_low[entry + 1] = terms_low[entry];
                    assign terms_high[entry + 1] = terms_high[entry];
                end
            end

            assign operand[72*lane +: 72] = {terms_high[37], terms_low[37]};
        end
    endgenerate

endmodule
