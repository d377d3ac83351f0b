// ============================================================================
// tenaya_npu.v : endoscope video enhancement engine, top level
// ============================================================================

module tenaya_npu #(
    parameter LANES = 10
) (
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,

    input  wire         s_axis_tvalid,
    input  wire [31:0]  s_axis_tdata,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tlast,

    output wire         m_axis_tvalid,
    output wire [95:0]  m_axis_tdata,
    output wire         m_axis_tuser,
    output wire         m_axis_tlast,

    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    `include "npu_sched.vh"

    localparam QI       = (333 + LANES - 1) / LANES;
    localparam NRNQ     = (LANES >= 9) ? 2 : 1;
    localparam K_COMMIT = sched_k_commit(LANES);
    localparam PICK_MIN = sched_pick_min(LANES);

    // first weight-macro word above the weights, for the input store's spill
    localparam WEIGHT_SPARE = (LANES <= 4) ? (QI - 3) / 2 : QI - 4;

    // =======================================================================
    // Reset and register ring
    // =======================================================================

    wire ring_rst;
    wire core_rst;
    wire core_ready_ring;

    npu_reset u_reset (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .ring_rst        (ring_rst),
        .core_rst        (core_rst),
        .core_ready_ring (core_ready_ring)
    );

    wire        busy;
    wire [5:0]  frame_errors;
    wire [9:0]  cfg_line_quads;
    wire [9:0]  cfg_frame_lines;
    wire [7:0]  cfg_threshold;
    wire [79:0] cfg_scale_mult;
    wire [24:0] cfg_scale_shift;
    wire        store_write;
    wire [7:0]  store_address;
    wire [31:0] store_data;

    npu_ring #(.LANES(LANES), .QI(QI)) u_ring (
        .ring_clk        (ring_clk),
        .ring_rst        (ring_rst),
        .core_ready_ring (core_ready_ring),
        .test_mode       (test_mode),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .clk             (clk),
        .core_rst        (core_rst),
        .busy            (busy),
        .error_set       ({1'b0, frame_errors}),
        .line_quads      (cfg_line_quads),
        .frame_lines     (cfg_frame_lines),
        .threshold       (cfg_threshold),
        .scale_mult      (cfg_scale_mult),
        .scale_shift     (cfg_scale_shift),
        .store_write     (store_write),
        .store_address   (store_address),
        .store_data      (store_data)
    );

    // =======================================================================
    // Line-buffer controller
    // =======================================================================

    wire         slot_pulse;
    wire         frame_start;
    wire [10:0]  frame_width;
    wire [9:0]   frame_lines;
    wire [10:0]  cut_row;
    wire [10:0]  cut_col;
    wire [6:0]   slot_cycle;
    wire [6:0]   previous_cycle;
    wire         commit;
    wire [7:0]   result_h;
    wire [63:0]  result_a1;
    wire [63:0]  result_a2;
    wire [63:0]  result_a3;
    wire [95:0]  result_l4;
    wire [3:0]   mask_fresh;
    wire [31:0]  h_top;
    wire [31:0]  h_mid;
    wire [31:0]  h_bottom;
    wire [31:0]  l1_top;
    wire [63:0]  a1_top;
    wire [63:0]  a1_mid;
    wire [63:0]  a2_top;
    wire [63:0]  a2_mid;
    wire [63:0]  a3_top;
    wire [63:0]  a3_mid;
    wire [3:0]   mask_top;
    wire [3:0]   mask_mid;

    wire [1:0]   weight_spill_enable;
    wire         weight_spill_write;
    wire [5:0]   weight_spill_address;
    wire [255:0] weight_spill_data;
    wire [255:0] weight_spill_read_data;

    npu_lbc #(
        .QI           (QI),
        .K_COMMIT     (K_COMMIT),
        .WEIGHT_SPARE (WEIGHT_SPARE)
    ) u_lbc (
        .clk             (clk),
        .rst             (core_rst),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tuser    (s_axis_tuser),
        .s_axis_tlast    (s_axis_tlast),
        .cfg_line_quads  (cfg_line_quads),
        .cfg_frame_lines (cfg_frame_lines),
        .slot_pulse      (slot_pulse),
        .frame_start     (frame_start),
        .frame_width     (frame_width),
        .frame_lines     (frame_lines),
        .cut_row         (cut_row),
        .cut_col         (cut_col),
        .busy            (busy),
        .error_set       (frame_errors),
        .slot_cycle      (slot_cycle),
        .previous_cycle  (previous_cycle),
        .commit          (commit),
        .a1_fresh        (result_a1),
        .a2_fresh        (result_a2),
        .a3_fresh        (result_a3),
        .mask_fresh      (mask_fresh),
        .h_top           (h_top),
        .h_mid           (h_mid),
        .h_bottom        (h_bottom),
        .l1_top          (l1_top),
        .a1_top          (a1_top),
        .a1_mid          (a1_mid),
        .a2_top          (a2_top),
        .a2_mid          (a2_mid),
        .a3_top          (a3_top),
        .a3_mid          (a3_mid),
        .mask_top        (mask_top),
        .mask_mid        (mask_mid),
        .weight_spill_enable    (weight_spill_enable),
        .weight_spill_write     (weight_spill_write),
        .weight_spill_address   (weight_spill_address),
        .weight_spill_data      (weight_spill_data),
        .weight_spill_read_data (weight_spill_read_data)
    );

    // =======================================================================
    // Masks and tap validity
    // =======================================================================

    wire [44:0] tap_valid;
    wire [19:0] k_current;
    wire [19:0] k_previous;
    wire        out_active;
    wire        out_first;
    wire        out_line_end;

    npu_mask u_mask (
        .clk           (clk),
        .rst           (core_rst),
        .test_mode     (test_mode),
        .slot_pulse    (slot_pulse),
        .frame_start   (frame_start),
        .frame_width   (frame_width),
        .frame_lines   (frame_lines),
        .cut_row       (cut_row),
        .cut_col       (cut_col),
        .cfg_threshold (cfg_threshold),
        .mask_top      (mask_top),
        .mask_mid      (mask_mid),
        .commit        (commit),
        .result_h      (result_h),
        .mask_fresh    (mask_fresh),
        .tap_valid     (tap_valid),
        .k_current     (k_current),
        .k_previous    (k_previous),
        .out_active    (out_active),
        .out_first     (out_first),
        .out_line_end  (out_line_end)
    );

    // =======================================================================
    // Operand register file
    // =======================================================================

    wire [LANES*6-1:0]  step_entry;
    wire [LANES*72-1:0] operand;

    npu_orf #(.LANES(LANES)) u_orf (
        .clk         (clk),
        .rst         (core_rst),
        .test_mode   (test_mode),
        .slot_pulse  (slot_pulse),
        .h_top       (h_top),
        .h_mid       (h_mid),
        .h_bottom    (h_bottom),
        .l1_top      (l1_top),
        .a1_top      (a1_top),
        .a1_mid      (a1_mid),
        .a2_top      (a2_top),
        .a2_mid      (a2_mid),
        .a3_top      (a3_top),
        .a3_mid      (a3_mid),
        .commit      (commit),
        .result_a1   (result_a1),
        .result_a2   (result_a2),
        .result_a3   (result_a3),
        .step_entry  (step_entry),
        .tap_valid   (tap_valid),
        .operand     (operand)
    );

    // =======================================================================
    // Weight store
    // =======================================================================

    wire [37*32-1:0]    bias;
    wire [LANES*64-1:0] lane_weight;

    npu_wgt #(.LANES(LANES), .QI(QI)) u_wgt (
        .clk           (clk),
        .rst           (core_rst),
        .test_mode     (test_mode),
        .slot_cycle    (slot_cycle),
        .store_write   (store_write),
        .store_address (store_address),
        .store_data    (store_data),
        .spill_enable    (weight_spill_enable),
        .spill_write     (weight_spill_write),
        .spill_address   (weight_spill_address),
        .spill_data      (weight_spill_data),
        .spill_read_data (weight_spill_read_data),
        .bias          (bias),
        .lane_weight   (lane_weight)
    );

    // =======================================================================
    // Sequencer
    // =======================================================================

    wire [LANES-1:0]    lane_valid;
    wire [LANES-1:0]    lane_first;
    wire [LANES-1:0]    lane_last;
    wire [LANES*32-1:0] lane_result;
    wire [NRNQ-1:0]     rnq_valid;
    wire [NRNQ*32-1:0]  rnq_acc;
    wire [NRNQ*4-1:0]   rnq_k;
    wire [NRNQ*32-1:0]  rnq_bias;
    wire [NRNQ*16-1:0]  rnq_mult;
    wire [NRNQ*5-1:0]   rnq_shift;
    wire [NRNQ-1:0]     rnq_unsigned;
    wire [NRNQ*6-1:0]   rnq_tag;
    wire [NRNQ-1:0]     rnq_out_valid;
    wire [NRNQ*8-1:0]   rnq_z;
    wire [NRNQ*6-1:0]   rnq_out_tag;
    wire [79:0]         scale_mult;
    wire [24:0]         scale_shift;

    npu_scale u_scale (
        .clk             (clk),
        .rst             (core_rst),
        .slot_pulse      (slot_pulse),
        .frame_start     (frame_start),
        .cfg_scale_mult  (cfg_scale_mult),
        .cfg_scale_shift (cfg_scale_shift),
        .scale_mult      (scale_mult),
        .scale_shift     (scale_shift)
    );

    npu_seq #(
        .LANES    (LANES),
        .NRNQ     (NRNQ),
        .PICK_MIN (PICK_MIN),
        .K_COMMIT (K_COMMIT)
    ) u_seq (
        .clk            (clk),
        .rst            (core_rst),
        .slot_cycle     (slot_cycle),
        .previous_cycle (previous_cycle),
        .step_entry     (step_entry),
        .lane_valid     (lane_valid),
        .lane_first     (lane_first),
        .lane_last      (lane_last),
        .lane_result    (lane_result),
        .k_current      (k_current),
        .k_previous     (k_previous),
        .bias           (bias),
        .scale_mult     (scale_mult),
        .scale_shift    (scale_shift),
        .rnq_valid      (rnq_valid),
        .rnq_acc        (rnq_acc),
        .rnq_k          (rnq_k),
        .rnq_bias       (rnq_bias),
        .rnq_mult       (rnq_mult),
        .rnq_shift      (rnq_shift),
        .rnq_unsigned   (rnq_unsigned),
        .rnq_tag        (rnq_tag),
        .rnq_out_valid  (rnq_out_valid),
        .rnq_z          (rnq_z),
        .rnq_out_tag    (rnq_out_tag),
        .commit         (commit),
        .result_h       (result_h),
        .result_a1      (result_a1),
        .result_a2      (result_a2),
        .result_a3      (result_a3),
        .result_l4      (result_l4)
    );

    // =======================================================================
    // MAC lanes
    // =======================================================================

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire result_strobe;

            npu_lane u_lane (
                .clk           (clk),
                .rst           (core_rst),
                .test_mode     (test_mode),
                .step_valid    (lane_valid[lane]),
                .step_first    (lane_first[lane]),
                .step_last     (lane_last[lane]),
                .operand       (operand[72*lane +: 72]),
                .weight        (lane_weight[64*lane +: 64]),
                .result        (lane_result[32*lane +: 32]),
                .result_strobe (result_strobe)
            );
        end
    endgenerate

    // =======================================================================
    // Renormalize pipelines
    // =======================================================================

    genvar pipe;
    generate
        for (pipe = 0; pipe < NRNQ; pipe = pipe + 1) begin : g_rnq
            npu_rnq u_rnq (
                .clk          (clk),
                .rst          (core_rst),
                .in_valid     (rnq_valid[pipe]),
                .acc          (rnq_acc[32*pipe +: 32]),
                .k            (rnq_k[4*pipe +: 4]),
                .bias         (rnq_bias[32*pipe +: 32]),
                .mult         (rnq_mult[16*pipe +: 16]),
                .shift        (rnq_shift[5*pipe +: 5]),
                .unsigned_out (rnq_unsigned[pipe]),
                .in_tag       (rnq_tag[6*pipe +: 6]),
                .out_valid    (rnq_out_valid[pipe]),
                .z            (rnq_z[8*pipe +: 8]),
                .out_tag      (rnq_out_tag[6*pipe +: 6])
            );
        end
    endgenerate

    // =======================================================================
    // Output aligner
    // =======================================================================

    npu_d2s u_d2s (
        .clk           (clk),
        .rst           (core_rst),
        .test_mode     (test_mode),
        .commit        (commit),
        .out_active    (out_active),
        .out_first     (out_first),
        .out_line_end  (out_line_end),
        .result_l4     (result_l4),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast)
    );

    // scan chains are stitched in the layout flow
    assign scan_out = 16'd0;

    wire unused_scan = scan_en | (|scan_in);

endmodule
