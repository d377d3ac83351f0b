// ============================================================================
// npu_seq.v : slot sequencer, result pickup and commit
// ============================================================================

module npu_seq #(
    parameter LANES    = 8,
    parameter NRNQ     = 1,
    parameter PICK_MIN = 13,
    parameter K_COMMIT = 18
) (
    input  wire                 clk,
    input  wire                 rst,

    input  wire [6:0]           slot_cycle,
    input  wire [6:0]           previous_cycle,

    // schedule towards the register file and the lanes
    output wire [LANES*6-1:0]   step_entry,
    output reg  [LANES-1:0]     lane_valid,
    output reg  [LANES-1:0]     lane_first,
    output reg  [LANES-1:0]     lane_last,
    input  wire [LANES*32-1:0]  lane_result,

    // per-layer figures of the current and the previous slot
    input  wire [19:0]          k_current,
    input  wire [19:0]          k_previous,
    input  wire [37*32-1:0]     bias,
    input  wire [79:0]          scale_mult,
    input  wire [24:0]          scale_shift,

    // renormalize pipelines
    output wire [NRNQ-1:0]      rnq_valid,
    output wire [NRNQ*32-1:0]   rnq_acc,
    output wire [NRNQ*4-1:0]    rnq_k,
    output wire [NRNQ*32-1:0]   rnq_bias,
    output wire [NRNQ*16-1:0]   rnq_mult,
    output wire [NRNQ*5-1:0]    rnq_shift,
    output wire [NRNQ-1:0]      rnq_unsigned,
    output wire [NRNQ*6-1:0]    rnq_tag,
    input  wire [NRNQ-1:0]      rnq_out_valid,
    input  wire [NRNQ*8-1:0]    rnq_z,
    input  wire [NRNQ*6-1:0]    rnq_out_tag,

    // commit of the previous slot's results
    output reg                  commit,
    output wire [7:0]           result_h,
    output wire [63:0]          result_a1,
    output wire [63:0]          result_a2,
    output wire [63:0]          result_a3,
    output wire [95:0]          result_l4
);

    // =======================================================================
    // Schedule tables
    // =======================================================================

    wire [LANES*6-1:0] rom_entry;
    wire [LANES-1:0] rom_first;
    wire [LANES-1:0] rom_last;
    wire             rom_capture_valid;
    wire [3:0]       rom_capture_lane;
    wire [3:0]       rom_capture_index;
    wire [1:0]       rom_pick_valid;
    wire [7:0]       rom_pick_lane;
    wire [9:0]       rom_pick_partial;
    wire [11:0]      rom_pick_channel;

    // The step table is read two cycles ahead of its read cycle and
    // registered, so that the register file's select decode has a cycle
    // of its own. The capture and pickup tables are read one cycle ahead.
    wire [6:0] step_lookup = slot_cycle + 7'd2;
    wire [6:0] capture_lookup = slot_cycle + 7'd1;
    wire [6:0] pick_lookup = (slot_cycle + 7'd1 >= PICK_MIN) ? slot_cycle + 7'd1 : previous_cycle + 7'd1;

    npu_sched_rom #(.LANES(LANES)) u_rom (
        .step_cycle     (step_lookup),
        .step_entry     (rom_entry),
        .step_first     (rom_first),
        .step_last      (rom_last),
        .capture_cycle  (capture_lookup),
        .capture_valid  (rom_capture_valid),
        .capture_lane   (rom_capture_lane),
        .capture_index  (rom_capture_index),
        .pick_age       (pick_lookup),
        .pick_valid     (rom_pick_valid),
        .pick_lane      (rom_pick_lane),
        .pick_partial   (rom_pick_partial),
        .pick_channel   (rom_pick_channel)
    );

    // =======================================================================
    // Lane control
    // =======================================================================

    reg [LANES*6-1:0] entry_ahead;
    reg [LANES-1:0]   first_ahead;
    reg [LANES-1:0]   last_ahead;

    always @(posedge clk) begin
        if (rst) begin
            entry_ahead <= {LANES{6'd63}};
            first_ahead <= {LANES{1'b0}};
            last_ahead <= {LANES{1'b0}};
        end else begin
            entry_ahead <= rom_entry;
            first_ahead <= rom_first;
            last_ahead <= rom_last;
        end
    end

    assign step_entry = entry_ahead;

    integer lane;

    always @(posedge clk) begin
        if (rst) begin
            lane_valid <= {LANES{1'b0}};
            lane_first <= {LANES{1'b0}};
            lane_last <= {LANES{1'b0}};
        end else begin
            for (lane = 0; lane < LANES; lane = lane + 1)
                lane_valid[lane] <= (entry_ahead[6*lane +: 6] != 6'd63);
            lane_first <= first_ahead;
            lane_last <= last_ahead;
        end
    end

    // =======================================================================
    // Partial sums of split channels
    // =======================================================================

    reg        capture_valid;
    reg [3:0]  capture_lane;
    reg [3:0]  capture_index;
    reg [31:0] partial [0:15];

    always @(posedge clk) begin
        if (rst)
            capture_valid <= 1'b0;
        else
            capture_valid <= rom_capture_valid;
        capture_lane <= rom_capture_lane;
        capture_index <= rom_capture_index;
    end

    // padded to the index ranges, so that every index reads a defined value
    wire [16*32-1:0] lane_result_padded = {{(16-LANES)*32{1'b0}}, lane_result};
    wire [64*32-1:0] bias_padded = {{27*32{1'b0}}, bias};
    wire [31:0] capture_value = lane_result_padded[32*capture_lane +: 32];

    always @(posedge clk) begin
        if (capture_valid)
            partial[capture_index] <= capture_value;
    end

    // =======================================================================
    // Pickup
    // =======================================================================

    reg [1:0]  pick_valid;
    reg [7:0]  pick_lane;
    reg [9:0]  pick_partial;
    reg [11:0] pick_channel;

    always @(posedge clk) begin
        if (rst)
            pick_valid <= 2'd0;
        else
            pick_valid <= rom_pick_valid;
        pick_lane <= rom_pick_lane;
        pick_partial <= rom_pick_partial;
        pick_channel <= rom_pick_channel;
    end

    // a pickup before PICK_MIN belongs to the previous slot
    wire from_previous = (slot_cycle >= 7'd2) && (slot_cycle < PICK_MIN);

    function [2:0] channel_layer;
        input [5:0] channel;
        begin
            if (channel == 6'd0)
                channel_layer = 3'd0;
            else if (channel <= 6'd8)
                channel_layer = 3'd1;
            else if (channel <= 6'd16)
                channel_layer = 3'd2;
            else if (channel <= 6'd24)
                channel_layer = 3'd3;
            else
                channel_layer = 3'd4;
        end
    endfunction

    genvar pipe;
    generate
        for (pipe = 0; pipe < NRNQ; pipe = pipe + 1) begin : g_pick
            wire [3:0]  lane_index = pick_lane[4*pipe +: 4];
            wire [4:0]  partial_code = pick_partial[5*pipe +: 5];
            wire [5:0]  channel = pick_channel[6*pipe +: 6];
            wire [2:0]  layer = channel_layer(channel);
            wire [31:0] own_sum = lane_result_padded[32*lane_index +: 32];
            wire [3:0]  partial_index = partial_code[3:0] - 4'd1;
            wire [31:0] other_sum = (partial_code == 5'd0) ? 32'd0 : partial[partial_index];
            wire [31:0] channel_sum;
            wire [19:0] k_source = from_previous ? k_previous : k_current;

            npu_prefix_adder #(.WIDTH(32)) u_split_add (
                .a   (own_sum),
                .b   (other_sum),
                .sum (channel_sum)
            );

            assign rnq_valid[pipe] = pick_valid[pipe];
            assign rnq_acc[32*pipe +: 32] = channel_sum;
            assign rnq_k[4*pipe +: 4] = k_source[4*layer +: 4];
            assign rnq_bias[32*pipe +: 32] = bias_padded[32*channel +: 32];
            assign rnq_mult[16*pipe +: 16] = scale_mult[16*layer +: 16];
            assign rnq_shift[5*pipe +: 5] = scale_shift[5*layer +: 5];
            assign rnq_unsigned[pipe] = (layer == 3'd4);
            assign rnq_tag[6*pipe +: 6] = channel;
        end
    endgenerate

    // =======================================================================
    // Results and commit
    // =======================================================================

    reg [7:0] result [0:36];

    integer out_pipe;

    always @(posedge clk) begin
        for (out_pipe = 0; out_pipe < NRNQ; out_pipe = out_pipe + 1) begin
            if (rnq_out_valid[out_pipe])
                result[rnq_out_tag[6*out_pipe +: 6]] <= rnq_z[8*out_pipe +: 8];
        end
    end

    always @(posedge clk) begin
        if (rst)
            commit <= 1'b0;
        else
            commit <= (slot_cycle == K_COMMIT - 1);
    end

    genvar channel_index;
    generate
        for (channel_index = 0; channel_index < 8; channel_index = channel_index + 1) begin : g_a
            assign result_a1[8*channel_index +: 8] = result[1 + channel_index];
            assign result_a2[8*channel_index +: 8] = result[9 + channel_index];
            assign result_a3[8*channel_index +: 8] = result[17 + channel_index];
        end
        for (channel_index = 0; channel_index < 12; channel_index = channel_index + 1) begin : g_l4
            assign result_l4[8*channel_index +: 8] = result[25 + channel_index];
        end
    endgenerate

    assign result_h = result[0];

endmodule
