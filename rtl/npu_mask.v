// ============================================================================
// npu_mask.v : positions, tap validity, masks and glare threshold
// ============================================================================

module npu_mask (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_mode,

    input  wire         slot_pulse,
    input  wire         frame_start,
    input  wire [10:0]  frame_width,
    input  wire [9:0]   frame_lines,
    input  wire [10:0]  cut_row,
    input  wire [10:0]  cut_col,
    input  wire [7:0]   cfg_threshold,

    // mask columns from the line stores, planes 0 (mask_h) to 3 (mask_3)
    input  wire [3:0]   mask_top,
    input  wire [3:0]   mask_mid,

    // commit of the previous slot's results
    input  wire         commit,
    input  wire [7:0]   result_h,
    output wire [3:0]   mask_fresh,

    // tap validity of the current slot, layers H, L1 to L4
    output reg  [44:0]  tap_valid,
    output reg  [19:0]  k_current,
    output reg  [19:0]  k_previous,

    // output framing of L4's position in the previous slot
    output reg          out_active,
    output reg          out_first,
    output reg          out_line_end
);

    // =======================================================================
    // Stage positions
    // =======================================================================

    // Stage s computes raster position P - D_s in the slot of P, so at a
    // frame's first slot it sits at row -(s + 2), column W - 3s - 1.
    reg signed [11:0] row [0:4];
    reg signed [11:0] col [0:4];

    wire signed [11:0] width = {1'b0, frame_width};
    wire signed [11:0] lines = {2'b00, frame_lines};

    integer stage;

    always @(posedge clk) begin
        if (slot_pulse) begin
            for (stage = 0; stage < 5; stage = stage + 1) begin
                if (frame_start) begin
                    row[stage] <= -(stage + 2);
                    col[stage] <= width - 3 * stage - 1;
                end else if (col[stage] == width - 12'sd1) begin
                    row[stage] <= row[stage] + 12'sd1;
                    col[stage] <= 12'sd0;
                end else begin
                    col[stage] <= col[stage] + 12'sd1;
                end
            end
        end
    end

    // =======================================================================
    // Mask windows
    // =======================================================================

    // Window bit [3*r + c] is row r (0 top), column c (0 left), so it
    // is also the tap number. Window w holds the input mask of layer w + 1.
    reg [8:0] window [0:3];
    reg [3:0] staged;
    reg [6:0] threshold;
    reg       threshold_sign;
    reg       present_previous;
    reg [3:0] layer_mask_current;
    reg [3:0] layer_mask_previous;

    integer plane;

    always @(posedge clk) begin
        if (slot_pulse) begin
            for (plane = 0; plane < 4; plane = plane + 1) begin
                window[plane][0] <= window[plane][1];
                window[plane][1] <= window[plane][2];
                window[plane][2] <= mask_top[plane];
                window[plane][3] <= window[plane][4];
                window[plane][4] <= window[plane][5];
                window[plane][5] <= mask_mid[plane];
                window[plane][6] <= window[plane][7];
                window[plane][7] <= window[plane][8];
                window[plane][8] <= staged[plane];
            end
        end
    end

    // glare: H's output at or above the threshold
    wire signed [7:0] h_value = result_h;
    wire signed [7:0] h_threshold = {threshold_sign, threshold};
    wire              h_clear = (h_value < h_threshold);

    assign mask_fresh[0] = present_previous && h_clear;
    assign mask_fresh[1] = layer_mask_previous[1];
    assign mask_fresh[2] = layer_mask_previous[2];
    assign mask_fresh[3] = layer_mask_previous[3];

    always @(posedge clk) begin
        if (commit)
            staged <= mask_fresh;
    end

    always @(posedge clk) begin
        if (rst) begin
            threshold_sign <= 1'b0;
            threshold <= 7'h7f;
        end else if (slot_pulse && frame_start) begin
            threshold_sign <= cfg_threshold[7];
            threshold <= cfg_threshold[6:0];
        end
    end

    // =======================================================================
    // Tap validity
    // =======================================================================

    // Cycle 2 of the slot computes validity from the positions and the
    // shifted windows; the register file takes it from cycle 3.
    reg [2:0] row_inside [0:4];
    reg [2:0] row_before [0:4];
    reg [2:0] row_at_cut [0:4];
    reg [2:0] col_inside [0:4];
    reg [2:0] col_before [0:4];
    reg [8:0] present [0:4];
    reg [8:0] valid [0:4];

    integer offset;
    integer tap;
    reg signed [11:0] tap_row;
    reg signed [11:0] tap_col;

    always @(*) begin
        for (stage = 0; stage < 5; stage = stage + 1) begin
            for (offset = 0; offset < 3; offset = offset + 1) begin
                tap_row = row[stage] + offset - 1;
                tap_col = col[stage] + offset - 1;
                row_inside[stage][offset] = (tap_row >= 0) && (tap_row < lines);
                row_before[stage][offset] = (tap_row < $signed({1'b0, cut_row}));
                row_at_cut[stage][offset] = (tap_row == $signed({1'b0, cut_row}));
                col_inside[stage][offset] = (tap_col >= 0) && (tap_col < width);
                col_before[stage][offset] = (tap_col < $signed({1'b0, cut_col}));
            end
            for (tap = 0; tap < 9; tap = tap + 1) begin
                present[stage][tap] = row_inside[stage][tap / 3] && col_inside[stage][tap % 3]
                    && (row_before[stage][tap / 3] || (row_at_cut[stage][tap / 3] && col_before[stage][tap % 3]));
            end
        end
        valid[0] = present[0];
        valid[1] = present[1] & window[0];
        for (stage = 2; stage < 5; stage = stage + 1) begin
            for (tap = 0; tap < 9; tap = tap + 1)
                valid[stage][tap] = row_inside[stage][tap / 3] && col_inside[stage][tap % 3] && window[stage - 1][tap];
        end
    end

    reg compute;

    always @(posedge clk) begin
        if (rst)
            compute <= 1'b0;
        else
            compute <= slot_pulse;
    end

    function [3:0] count_taps;
        input [8:0] taps;
        integer index;
        begin
            count_taps = 4'd0;
            for (index = 0; index < 9; index = index + 1)
                count_taps = count_taps + {3'd0, taps[index]};
        end
    endfunction

    always @(posedge clk) begin
        if (compute) begin
            for (stage = 0; stage < 5; stage = stage + 1)
                tap_valid[9*stage +: 9] <= valid[stage];
        end
    end

    // k and the layers' own masks, from cycle 4
    reg count;

    always @(posedge clk) begin
        if (rst)
            count <= 1'b0;
        else
            count <= compute;
    end

    always @(posedge clk) begin
        if (count) begin
            for (stage = 0; stage < 5; stage = stage + 1)
                k_current[4*stage +: 4] <= count_taps(tap_valid[9*stage +: 9]);
            layer_mask_current[0] <= tap_valid[4];
            layer_mask_current[1] <= row_inside[1][1] && col_inside[1][1] && (tap_valid[17:9] != 9'd0);
            layer_mask_current[2] <= row_inside[2][1] && col_inside[2][1] && (tap_valid[26:18] != 9'd0);
            layer_mask_current[3] <= row_inside[3][1] && col_inside[3][1] && (tap_valid[35:27] != 9'd0);
        end
    end

    // the previous slot's figures, for pickups and commits after the shift
    always @(posedge clk) begin
        if (slot_pulse) begin
            k_previous <= k_current;
            layer_mask_previous <= layer_mask_current;
            present_previous <= layer_mask_current[0];
        end
    end

    // =======================================================================
    // Output framing
    // =======================================================================

    reg active_current;
    reg first_current;
    reg line_end_current;

    // Reset, so that a reset in mid-frame leaves no position active for the
    // next frame's first slot (section 9.1)
    always @(posedge clk) begin
        if (rst) begin
            active_current <= 1'b0;
            first_current <= 1'b0;
            line_end_current <= 1'b0;
        end else if (count) begin
            active_current <= (row[4] >= 0) && (row[4] < lines) && (col[4] >= 12'sd4) && (col[4] < width - 12'sd4);
            first_current <= (row[4] == 0) && (col[4] == 12'sd4);
            line_end_current <= (col[4] == width - 12'sd5);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            out_active <= 1'b0;
            out_first <= 1'b0;
            out_line_end <= 1'b0;
        end else if (slot_pulse) begin
            out_active <= active_current;
            out_first <= first_current;
            out_line_end <= line_end_current;
        end
    end

    wire unused_test_mode = test_mode;

endmodule
