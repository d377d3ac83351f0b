// ============================================================================
// npu_lbc.v : input capture, frame control and line stores
// ============================================================================

module npu_lbc #(
    parameter QI           = 42,
    parameter K_COMMIT     = 17,
    parameter WEIGHT_SPARE = 38
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         s_axis_tvalid,
    input  wire [31:0]  s_axis_tdata,
    input  wire         s_axis_tuser,
    input  wire         s_axis_tlast,

    input  wire [9:0]   cfg_line_quads,
    input  wire [9:0]   cfg_frame_lines,

    output reg          slot_pulse,
    output reg          frame_start,
    output reg  [10:0]  frame_width,
    output reg  [9:0]   frame_lines,
    output reg  [10:0]  cut_row,
    output reg  [10:0]  cut_col,
    output wire         busy,
    output reg  [5:0]   error_set,

    output reg  [6:0]   slot_cycle,
    output reg  [6:0]   previous_cycle,
    input  wire         commit,
    input  wire [63:0]  a1_fresh,
    input  wire [63:0]  a2_fresh,
    input  wire [63:0]  a3_fresh,
    input  wire [3:0]   mask_fresh,

    output reg  [31:0]  h_top,
    output reg  [31:0]  h_mid,
    output reg  [31:0]  h_bottom,
    output reg  [31:0]  l1_top,
    output reg  [63:0]  a1_top,
    output reg  [63:0]  a1_mid,
    output reg  [63:0]  a2_top,
    output reg  [63:0]  a2_mid,
    output reg  [63:0]  a3_top,
    output reg  [63:0]  a3_mid,
    output reg  [3:0]   mask_top,
    output reg  [3:0]   mask_mid,

    // input store spill in the weight macros
    output reg  [1:0]   weight_spill_enable,
    output reg          weight_spill_write,
    output reg  [5:0]   weight_spill_address,
    output wire [255:0] weight_spill_data,
    input  wire [255:0] weight_spill_read_data
);

    // =======================================================================
    // Input capture
    // =======================================================================

    reg         in_valid;
    reg [31:0]  in_data;
    reg         in_user;
    reg         in_last;

    always @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= s_axis_tvalid;
        in_data <= s_axis_tdata;
        in_user <= s_axis_tuser;
        in_last <= s_axis_tlast;
    end

    // =======================================================================
    // Frame control
    // =======================================================================

    localparam STATE_IDLE  = 2'd0;
    localparam STATE_RUN   = 2'd1;
    localparam STATE_FILL  = 2'd2;
    localparam STATE_FLUSH = 2'd3;

    localparam [11:0] GAP_MAX = 12'd4095;

    reg  [1:0]  state;
    reg  [11:0] gap;
    reg  [11:0] interval;
    reg         interval_known;
    reg  [11:0] slot_interval;
    reg         frame_error;
    reg  [10:0] next_row;
    reg  [10:0] next_col;
    reg  [12:0] flush_left;

    wire        last_col = (next_col == frame_width - 11'd1);
    wire        last_row = (next_row == {1'b0, frame_lines} - 11'd1);
    wire        gap_short = (gap < QI);
    wire        gap_wrong = interval_known && (gap != interval);
    wire        gap_saturated = (gap == GAP_MAX);
    wire        quad_late = interval_known ? (gap >= interval) : gap_saturated;
    wire        internal_due = (gap >= slot_interval);
    wire        flush_done = (flush_left == 13'd0);

    // quad classification in RUN
    wire        run_quad = (state == STATE_RUN) && in_valid;
    wire        run_overrun = run_quad && gap_short;
    wire        run_user = run_quad && !gap_short && in_user;
    // Before the interval is known, a second quad is late only when none
    // has come by the cycle in which the gap reaches 4,095 (run_timeout):
    // a second quad in that cycle is in time (section 4.3, T up to 4,095).
    wire        run_interval = run_quad && !gap_short && !in_user && gap_wrong;
    wire        run_length = run_quad && !gap_short && !in_user && !run_interval && (in_last != last_col);
    wire        run_accept = run_quad && !run_overrun && !run_user && !run_interval && !run_length;
    wire        run_timeout = (state == STATE_RUN) && !in_valid && quad_late;
    wire        run_error = run_overrun || run_user || run_interval || run_length || run_timeout;

    wire        flush_idle = (state == STATE_FLUSH) && flush_done && internal_due;
    wire        idle_like = (state == STATE_IDLE) || flush_idle;
    wire        frame_accept = idle_like && in_valid && in_user;
    wire        quad_accept = frame_accept || run_accept;
    wire        fill_slot = (state == STATE_FILL) && internal_due;
    wire        flush_slot = (state == STATE_FLUSH) && !flush_done && internal_due;
    wire        slot_go = quad_accept || fill_slot || flush_slot;
    wire        frame_end = (last_row && last_col);

    // quads that arrive while nothing can take them
    wire        late_quad = in_valid && ((state == STATE_FLUSH && !flush_idle) || state == STATE_FILL);
    wire        late_user = late_quad && in_user;
    wire        late_extra = late_quad && !in_user && (state == STATE_FLUSH) && !frame_error;

    assign busy = (state != STATE_IDLE);

    always @(posedge clk) begin
        if (rst)
            gap <= GAP_MAX;
        else if (slot_go)
            gap <= 12'd1;
        else if (!gap_saturated)
            gap <= gap + 12'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            interval <= 12'd0;
            interval_known <= 1'b0;
            slot_interval <= QI;
            frame_error <= 1'b0;
            next_row <= 11'd0;
            next_col <= 11'd0;
            flush_left <= 13'd0;
            frame_width <= 11'd72;
            frame_lines <= 10'd24;
            cut_row <= 11'd24;
            cut_col <= 11'd0;
        end else if (frame_accept) begin
            state <= STATE_RUN;
            interval_known <= 1'b0;
            slot_interval <= QI;
            frame_error <= 1'b0;
            frame_width <= {1'b0, cfg_line_quads} + 11'd8;
            frame_lines <= cfg_frame_lines;
            cut_row <= {1'b0, cfg_frame_lines};
            cut_col <= 11'd0;
            next_row <= 11'd0;
            next_col <= 11'd1;
        end else if (run_error) begin
            // The frame ends at the first position not received. Its
            // remaining slots and the flush run at QI.
            state <= STATE_FILL;
            frame_error <= 1'b1;
            slot_interval <= QI;
            cut_row <= next_row;
            cut_col <= next_col;
        end else if (run_accept) begin
            if (!interval_known) begin
                interval <= gap;
                interval_known <= 1'b1;
                slot_interval <= gap;
            end
            if (frame_end) begin
                state <= STATE_FLUSH;
                flush_left <= flush_slots;
            end
            if (last_col) begin
                next_col <= 11'd0;
                next_row <= next_row + 11'd1;
            end else begin
                next_col <= next_col + 11'd1;
            end
        end else if (fill_slot) begin
            if (frame_end) begin
                state <= STATE_FLUSH;
                flush_left <= flush_slots;
            end
            if (last_col) begin
                next_col <= 11'd0;
                next_row <= next_row + 11'd1;
            end else begin
                next_col <= next_col + 11'd1;
            end
        end else if (flush_slot) begin
            flush_left <= flush_left - 13'd1;
        end else if (flush_idle) begin
            state <= STATE_IDLE;
        end
    end

    // errors: overrun, interval, line length, TUSER position, short, long
    always @(posedge clk) begin
        if (rst) begin
            error_set <= 6'd0;
        end else begin
            error_set[0] <= run_overrun;
            error_set[1] <= run_interval || run_timeout;
            error_set[2] <= run_length;
            error_set[3] <= run_user || late_user;
            error_set[4] <= run_user;
            error_set[5] <= late_extra;
        end
    end

    // slot start, one cycle after the decision
    always @(posedge clk) begin
        if (rst) begin
            slot_pulse <= 1'b0;
            frame_start <= 1'b0;
        end else begin
            slot_pulse <= slot_go;
            frame_start <= frame_accept;
        end
    end

    always @(posedge clk) begin
        if (slot_go) begin
            if (quad_accept)
                h_bottom <= in_data;
            else
                h_bottom <= 32'd0;
        end
    end

    // =======================================================================
    // Slot cycle
    // =======================================================================

    always @(posedge clk) begin
        if (rst)
            slot_cycle <= 7'd127;
        else if (slot_go)
            slot_cycle <= 7'd1;
        else if (slot_cycle != 7'd127)
            slot_cycle <= slot_cycle + 7'd1;
    end

    // age of the slot before the current one
    always @(posedge clk) begin
        if (rst)
            previous_cycle <= 7'd127;
        else if (slot_go)
            previous_cycle <= (slot_cycle == 7'd127) ? 7'd127 : slot_cycle + 7'd1;
        else if (previous_cycle != 7'd127)
            previous_cycle <= previous_cycle + 7'd1;
    end

    // =======================================================================
    // Store pointers
    // =======================================================================

    // The pointers advance at the end of cycle 2 of every slot. Every
    // stream reads its word once a slot, so no word is held across slots.
    reg         advance;
    reg         advance_first;

    always @(posedge clk) begin
        if (rst) begin
            advance <= 1'b0;
            advance_first <= 1'b0;
        end else begin
            advance <= slot_pulse;
            advance_first <= slot_pulse && frame_start;
        end
    end

    // Lengths and starting offsets of the stores follow the frame width,
    // which changes only when a frame is accepted. They are registered a
    // cycle after it, well before the first advance in cycle 2.
    wire [12:0] width_x1 = {2'b00, frame_width};
    wire [12:0] width_x2 = {1'b0, frame_width, 1'b0};
    wire [12:0] width_x3 = width_x2 + width_x1;
    wire [12:0] store_length_raw = width_x2 + 13'd8 + 13'd31;

    reg  [12:0] input_length;
    reg  [12:0] input_start1;
    reg  [12:0] input_start2;
    reg  [12:0] store_length;
    reg  [12:0] store_start1;
    reg  [12:0] store_start2;
    reg  [12:0] flush_slots;

    always @(posedge clk) begin
        input_length <= width_x3 + 13'd16;
        input_start1 <= width_x2 + 13'd17;
        input_start2 <= width_x1 + 13'd17;
        store_length <= {store_length_raw[12:5], 5'b00000};
        store_start1 <= {store_length_raw[12:5], 5'b00000} - width_x1;
        store_start2 <= {store_length_raw[12:5], 5'b00000} - width_x2;
        flush_slots <= {frame_width, 2'b00} + width_x1 + 13'd15;
    end

    reg  [12:0] input_write;
    reg  [12:0] input_read1;
    reg  [12:0] input_read2;
    reg  [12:0] input_read3;
    reg  [12:0] store_write;
    reg  [12:0] store_read1;
    reg  [12:0] store_read2;

    function [12:0] wrap_increment;
        input [12:0] pointer;
        input [12:0] length;
        begin
            if (pointer + 13'd1 >= length)
                wrap_increment = 13'd0;
            else
                wrap_increment = pointer + 13'd1;
        end
    endfunction

    // Reads trail the write by W, 2W and 3W + 3 positions of the input
    // store; the shift of the next slot takes what they read now, hence
    // the extra position.
    always @(posedge clk) begin
        if (advance_first) begin
            input_write <= 13'd0;
            input_read1 <= input_start1;
            input_read2 <= input_start2;
            input_read3 <= 13'd14;
            store_write <= 13'd0;
            store_read1 <= store_start1;
            store_read2 <= store_start2;
        end else if (advance) begin
            input_write <= wrap_increment(input_write, input_length);
            input_read1 <= wrap_increment(input_read1, input_length);
            input_read2 <= wrap_increment(input_read2, input_length);
            input_read3 <= wrap_increment(input_read3, input_length);
            store_write <= wrap_increment(store_write, store_length);
            store_read1 <= wrap_increment(store_read1, store_length);
            store_read2 <= wrap_increment(store_read2, store_length);
        end
    end

    // =======================================================================
    // Input store
    // =======================================================================

    // Input words 0 to 511 lie in u_lb_in0 and u_lb_in1. Higher words are
    // the spill: two input words share one 256-bit spill word, twelve in
    // the top words (244 to 255) of each activation macro, then the rest in
    // the weight macros above the weight words.
    localparam [9:0] SPILL_BASE = 10'd512;
    localparam [6:0] ACTIVATION_PAIRS = 7'd72;
    localparam [7:0] ACTIVATION_SPARE = 8'd244;
    localparam [5:0] WEIGHT_SPARE_WORD = WEIGHT_SPARE;

    reg  [127:0] input_write_word;
    reg  [127:0] spill_hold;
    reg  [255:0] spill_pair;
    reg          spill_pair_due;
    reg          spill_pair_weight;
    reg  [2:0]   spill_pair_macro;
    reg  [7:0]   spill_pair_address;

    // word index, region and spill location of a pointer
    function [9:0] input_word;
        input [12:0] pointer;
        begin
            input_word = pointer[11:2];
        end
    endfunction

    function in_spill;
        input [9:0] word;
        begin
            in_spill = (word >= SPILL_BASE);
        end
    endfunction

    function [6:0] spill_pair_index;
        input [9:0] word;
        reg [9:0] offset;
        begin
            offset = word - SPILL_BASE;
            spill_pair_index = offset[7:1];
        end
    endfunction

    function in_weight_macro;
        input [6:0] pair;
        begin
            in_weight_macro = (pair >= ACTIVATION_PAIRS);
        end
    endfunction

    // activation macro 0 to 5 (l2_0, l2_1, l3_0, l3_1, l4_0, l4_1) and word
    function [10:0] activation_location;
        input [6:0] pair;
        reg [2:0] macro;
        reg [6:0] rest;
        begin
            if (pair < 7'd12) begin
                macro = 3'd0;
                rest = pair;
            end else if (pair < 7'd24) begin
                macro = 3'd1;
                rest = pair - 7'd12;
            end else if (pair < 7'd36) begin
                macro = 3'd2;
                rest = pair - 7'd24;
            end else if (pair < 7'd48) begin
                macro = 3'd3;
                rest = pair - 7'd36;
            end else if (pair < 7'd60) begin
                macro = 3'd4;
                rest = pair - 7'd48;
            end else begin
                macro = 3'd5;
                rest = pair - 7'd60;
            end
            activation_location = {macro, ACTIVATION_SPARE + {1'b0, rest}};
        end
    endfunction

    // weight macro and word
    function [6:0] weight_location;
        input [6:0] pair;
        reg [6:0] offset;
        reg [5:0] word;
        begin
            offset = pair - ACTIVATION_PAIRS;
            word = WEIGHT_SPARE_WORD + offset[6:1];
            weight_location = {offset[0], word};
        end
    endfunction

    // stage the fresh quad into its word in cycle 3
    always @(posedge clk) begin
        if (slot_cycle == 7'd3) begin
            case (input_write[1:0])
                2'd0: input_write_word[31:0] <= h_bottom;
                2'd1: input_write_word[63:32] <= h_bottom;
                2'd2: input_write_word[95:64] <= h_bottom;
                default: input_write_word[127:96] <= h_bottom;
            endcase
        end
    end

    // A completed spill word waits for its partner, or is written alone
    // when it is the store's last word.
    wire [9:0] write_word_index = input_word(input_write);
    wire [9:0] last_word_index = input_length[11:2] - 10'd1;
    wire       write_complete = (slot_cycle == 7'd4) && (input_write[1:0] == 2'd3);
    wire       write_to_spill = in_spill(write_word_index);
    wire [9:0] write_offset = write_word_index - SPILL_BASE;
    wire       write_first_half = !write_offset[0];
    wire       write_alone = (write_word_index == last_word_index);
    wire [6:0] write_pair = spill_pair_index(write_word_index);
    wire [10:0] write_activation = activation_location(write_pair);
    wire [6:0] write_weight = weight_location(write_pair);

    always @(posedge clk) begin
        if (rst) begin
            spill_pair_due <= 1'b0;
        end else if (write_complete && write_to_spill) begin
            if (write_first_half && !write_alone) begin
                spill_hold <= input_write_word;
            end else begin
                spill_pair_due <= 1'b1;
                spill_pair_weight <= in_weight_macro(write_pair);
                spill_pair_macro <= write_activation[10:8];
                spill_pair_address <= in_weight_macro(write_pair) ? {2'b00, write_weight[5:0]} : write_activation[7:0];
                if (write_first_half)
                    spill_pair <= {128'd0, input_write_word};
                else
                    spill_pair <= {input_write_word, spill_hold};
            end
        end else if (slot_cycle == 7'd6 && !spill_pair_weight) begin
            spill_pair_due <= 1'b0;
        end else if (slot_pulse && spill_pair_weight) begin
            spill_pair_due <= 1'b0;
        end
    end

    reg        spill_pair_weight_macro;

    always @(posedge clk) begin
        if (write_complete && write_to_spill && !(write_first_half && !write_alone))
            spill_pair_weight_macro <= write_weight[6];
    end

    // =======================================================================
    // Input store reads
    // =======================================================================

    // Reads of u_lb_in0/1 and of the activation macros fall in cycles 4, 5
    // and 6, the word write in cycle 7. A read from a weight macro uses the
    // free edge at the end of cycle QI - 1; a spill write to one, the free
    // edge at the end of cycle 2 of the next slot.
    reg  [1:0]  read_stream;
    reg  [12:0] read_pointer;

    always @(*) begin
        case (slot_cycle)
            7'd3: read_stream = 2'd1;
            7'd4: read_stream = 2'd2;
            7'd5: read_stream = 2'd3;
            default: read_stream = 2'd0;
        endcase
        case (slot_cycle)
            7'd3: read_pointer = input_read1;
            7'd4: read_pointer = input_read2;
            default: read_pointer = input_read3;
        endcase
    end

    wire [9:0]  read_word_index = input_word(read_pointer);
    wire        read_from_spill = in_spill(read_word_index);
    wire [9:0]  read_offset = read_word_index - SPILL_BASE;
    wire [6:0]  read_pair = spill_pair_index(read_word_index);
    wire [10:0] read_activation = activation_location(read_pair);
    wire        read_from_weight = read_from_spill && in_weight_macro(read_pair);

    // the stream, if any, whose word lies in a weight macro this slot
    wire [9:0]  word1 = input_word(input_read1);
    wire [9:0]  word2 = input_word(input_read2);
    wire [9:0]  word3 = input_word(input_read3);
    wire        weight1 = in_spill(word1) && in_weight_macro(spill_pair_index(word1));
    wire        weight2 = in_spill(word2) && in_weight_macro(spill_pair_index(word2));
    wire        weight3 = in_spill(word3) && in_weight_macro(spill_pair_index(word3));
    wire [12:0] weight_pointer = weight1 ? input_read1 : (weight2 ? input_read2 : input_read3);
    wire [1:0]  weight_stream = weight1 ? 2'd1 : (weight2 ? 2'd2 : (weight3 ? 2'd3 : 2'd0));
    wire [9:0]  weight_word = input_word(weight_pointer);
    wire [9:0]  weight_offset = weight_word - SPILL_BASE;
    wire [6:0]  weight_read = weight_location(spill_pair_index(weight_word));

    reg         input_enable;
    reg         input_write_enable;
    reg  [8:0]  input_address;
    reg  [5:0]  spill_enable;
    reg         spill_write;
    reg  [7:0]  spill_address;
    reg  [1:0]  read_target;
    reg  [1:0]  read_index;
    reg         read_half;
    reg  [1:0]  read_source;

    localparam [1:0] SOURCE_INPUT = 2'd0;
    localparam [1:0] SOURCE_ACTIVATION = 2'd1;
    localparam [1:0] SOURCE_WEIGHT = 2'd2;

    reg  [2:0]  read_macro;

    always @(posedge clk) begin
        if (rst) begin
            input_enable <= 1'b0;
            input_write_enable <= 1'b0;
            spill_enable <= 6'd0;
            spill_write <= 1'b0;
            weight_spill_enable <= 2'b00;
            weight_spill_write <= 1'b0;
            read_target <= 2'd0;
        end else begin
            input_enable <= 1'b0;
            input_write_enable <= 1'b0;
            spill_enable <= 6'd0;
            spill_write <= 1'b0;
            weight_spill_enable <= 2'b00;
            weight_spill_write <= 1'b0;
            read_target <= 2'd0;
            if (read_stream != 2'd0 && !read_from_weight) begin
                read_target <= read_stream;
                read_index <= read_pointer[1:0];
                read_half <= read_offset[0];
                read_macro <= read_activation[10:8];
                if (read_from_spill) begin
                    read_source <= SOURCE_ACTIVATION;
                    spill_enable <= 6'd1 << read_activation[10:8];
                    spill_address <= read_activation[7:0];
                end else begin
                    read_source <= SOURCE_INPUT;
                    input_enable <= 1'b1;
                    input_address <= read_word_index[8:0];
                end
            end
            if (slot_cycle == 7'd6) begin
                if (!write_to_spill && input_write[1:0] == 2'd3) begin
                    input_enable <= 1'b1;
                    input_write_enable <= 1'b1;
                    input_address <= write_word_index[8:0];
                end
                if (spill_pair_due && !spill_pair_weight) begin
                    spill_enable <= 6'd1 << spill_pair_macro;
                    spill_write <= 1'b1;
                    spill_address <= spill_pair_address;
                end
            end
            if (slot_cycle == QI - 2 && weight_stream != 2'd0) begin
                weight_spill_enable <= weight_read[6] ? 2'b10 : 2'b01;
                weight_spill_address <= weight_read[5:0];
                read_target <= weight_stream;
                read_index <= weight_pointer[1:0];
                read_half <= weight_offset[0];
                read_source <= SOURCE_WEIGHT;
            end
            if (slot_pulse && spill_pair_due && spill_pair_weight) begin
                weight_spill_enable <= spill_pair_weight_macro ? 2'b10 : 2'b01;
                weight_spill_write <= 1'b1;
                weight_spill_address <= spill_pair_address[5:0];
            end
        end
    end

    assign weight_spill_data = spill_pair;

    // capture one cycle after the macro's edge
    wire [127:0] input_read_data0;
    wire [127:0] input_read_data1;
    wire [255:0] activation_read_data [0:5];
    reg  [1:0]   capture_target;
    reg  [1:0]   capture_index;
    reg          capture_half;
    reg  [1:0]   capture_source;
    reg  [2:0]   capture_macro;
    reg          capture_input_half;

    always @(posedge clk) begin
        if (rst)
            capture_target <= 2'd0;
        else
            capture_target <= read_target;
        capture_index <= read_index;
        capture_half <= read_half;
        capture_source <= read_source;
        capture_macro <= read_macro;
        capture_input_half <= input_address[8];
    end

    wire [255:0] activation_word = activation_read_data[capture_macro];
    wire [255:0] spill_word = (capture_source == SOURCE_WEIGHT) ? weight_spill_read_data : activation_word;
    wire [127:0] spill_half = capture_half ? spill_word[255:128] : spill_word[127:0];
    wire [127:0] input_half = capture_input_half ? input_read_data1 : input_read_data0;
    wire [127:0] read_word = (capture_source == SOURCE_INPUT) ? input_half : spill_half;
    reg  [31:0]  read_quad;

    always @(*) begin
        case (capture_index)
            2'd0: read_quad = read_word[31:0];
            2'd1: read_quad = read_word[63:32];
            2'd2: read_quad = read_word[95:64];
            default: read_quad = read_word[127:96];
        endcase
    end

    always @(posedge clk) begin
        if (capture_target == 2'd1)
            h_mid <= read_quad;
        if (capture_target == 2'd2)
            h_top <= read_quad;
        if (capture_target == 2'd3)
            l1_top <= read_quad;
    end

    npu_sram_256x128 u_lb_in0 (
        .clk          (clk),
        .chip_enable  (input_enable && !input_address[8]),
        .write_enable (input_write_enable),
        .address      (input_address[7:0]),
        .write_data   (input_write_word),
        .read_data    (input_read_data0)
    );

    npu_sram_256x128 u_lb_in1 (
        .clk          (clk),
        .chip_enable  (input_enable && input_address[8]),
        .write_enable (input_write_enable),
        .address      (input_address[7:0]),
        .write_data   (input_write_word),
        .read_data    (input_read_data1)
    );

    // =======================================================================
    // Activation stores
    // =======================================================================

    wire [5:0]   store_macro_enable;
    wire [2:0]   store_macro_write;
    wire [23:0]  store_macro_address;
    wire [767:0] store_macro_write_data;
    wire [1535:0] store_macro_read_data;
    wire [191:0] store_top;
    wire [191:0] store_mid;

    npu_lbc_store #(.K_COMMIT(K_COMMIT)) u_store_l2 (
        .clk               (clk),
        .rst               (rst),
        .slot_cycle        (slot_cycle),
        .commit            (commit),
        .fresh             (a1_fresh),
        .write_pointer     (store_write),
        .read1_pointer     (store_read1),
        .read2_pointer     (store_read2),
        .macro_enable      (store_macro_enable[1:0]),
        .macro_write       (store_macro_write[0]),
        .macro_address     (store_macro_address[7:0]),
        .macro_write_data  (store_macro_write_data[255:0]),
        .macro_read_data0  (store_macro_read_data[255:0]),
        .macro_read_data1  (store_macro_read_data[511:256]),
        .value_mid         (store_mid[63:0]),
        .value_top         (store_top[63:0])
    );

    npu_lbc_store #(.K_COMMIT(K_COMMIT)) u_store_l3 (
        .clk               (clk),
        .rst               (rst),
        .slot_cycle        (slot_cycle),
        .commit            (commit),
        .fresh             (a2_fresh),
        .write_pointer     (store_write),
        .read1_pointer     (store_read1),
        .read2_pointer     (store_read2),
        .macro_enable      (store_macro_enable[3:2]),
        .macro_write       (store_macro_write[1]),
        .macro_address     (store_macro_address[15:8]),
        .macro_write_data  (store_macro_write_data[511:256]),
        .macro_read_data0  (store_macro_read_data[767:512]),
        .macro_read_data1  (store_macro_read_data[1023:768]),
        .value_mid         (store_mid[127:64]),
        .value_top         (store_top[127:64])
    );

    npu_lbc_store #(.K_COMMIT(K_COMMIT)) u_store_l4 (
        .clk               (clk),
        .rst               (rst),
        .slot_cycle        (slot_cycle),
        .commit            (commit),
        .fresh             (a3_fresh),
        .write_pointer     (store_write),
        .read1_pointer     (store_read1),
        .read2_pointer     (store_read2),
        .macro_enable      (store_macro_enable[5:4]),
        .macro_write       (store_macro_write[2]),
        .macro_address     (store_macro_address[23:16]),
        .macro_write_data  (store_macro_write_data[767:512]),
        .macro_read_data0  (store_macro_read_data[1279:1024]),
        .macro_read_data1  (store_macro_read_data[1535:1280]),
        .value_mid         (store_mid[191:128]),
        .value_top         (store_top[191:128])
    );

    // each macro serves its own store and, in cycles 4 to 7, the spill
    wire [255:0] macro_read_data [0:5];
    wire [5:0]   macro_enable;
    wire [5:0]   macro_write;
    wire [7:0]   macro_address [0:5];
    wire [255:0] macro_write_data [0:5];

    genvar macro;
    generate
        for (macro = 0; macro < 6; macro = macro + 1) begin : g_macro_port
            wire own_enable = store_macro_enable[macro];
            wire own_write = store_macro_write[macro / 2];
            wire [7:0] own_address = store_macro_address[8*(macro / 2) +: 8];
            wire [255:0] own_data = store_macro_write_data[256*(macro / 2) +: 256];

            assign macro_enable[macro] = own_enable || spill_enable[macro];
            assign macro_write[macro] = spill_enable[macro] ? spill_write : own_write;
            assign macro_address[macro] = spill_enable[macro] ? spill_address : own_address;
            assign macro_write_data[macro] = spill_enable[macro] ? spill_pair : own_data;
            assign store_macro_read_data[256*macro +: 256] = macro_read_data[macro];
            assign activation_read_data[macro] = macro_read_data[macro];
        end
    endgenerate

    npu_sram_256x256 u_lb_l2_0 (
        .clk          (clk),
        .chip_enable  (macro_enable[0]),
        .write_enable (macro_write[0]),
        .address      (macro_address[0]),
        .write_data   (macro_write_data[0]),
        .read_data    (macro_read_data[0])
    );

    npu_sram_256x256 u_lb_l2_1 (
        .clk          (clk),
        .chip_enable  (macro_enable[1]),
        .write_enable (macro_write[1]),
        .address      (macro_address[1]),
        .write_data   (macro_write_data[1]),
        .read_data    (macro_read_data[1])
    );

    npu_sram_256x256 u_lb_l3_0 (
        .clk          (clk),
        .chip_enable  (macro_enable[2]),
        .write_enable (macro_write[2]),
        .address      (macro_address[2]),
        .write_data   (macro_write_data[2]),
        .read_data    (macro_read_data[2])
    );

    npu_sram_256x256 u_lb_l3_1 (
        .clk          (clk),
        .chip_enable  (macro_enable[3]),
        .write_enable (macro_write[3]),
        .address      (macro_address[3]),
        .write_data   (macro_write_data[3]),
        .read_data    (macro_read_data[3])
    );

    npu_sram_256x256 u_lb_l4_0 (
        .clk          (clk),
        .chip_enable  (macro_enable[4]),
        .write_enable (macro_write[4]),
        .address      (macro_address[4]),
        .write_data   (macro_write_data[4]),
        .read_data    (macro_read_data[4])
    );

    npu_sram_256x256 u_lb_l4_1 (
        .clk          (clk),
        .chip_enable  (macro_enable[5]),
        .write_enable (macro_write[5]),
        .address      (macro_address[5]),
        .write_data   (macro_write_data[5]),
        .read_data    (macro_read_data[5])
    );

    always @(*) begin
        a1_top = store_top[63:0];
        a1_mid = store_mid[63:0];
        a2_top = store_top[127:64];
        a2_mid = store_mid[127:64];
        a3_top = store_top[191:128];
        a3_mid = store_mid[191:128];
    end

    // =======================================================================
    // Mask store
    // =======================================================================

    wire        mask_macro_enable;
    wire        mask_macro_write;
    wire [7:0]  mask_macro_address;
    wire [31:0] mask_macro_write_data;
    wire [31:0] mask_macro_read_data;
    wire [3:0]  mask_top_value;
    wire [3:0]  mask_mid_value;

    npu_lbc_mask_store u_mask_store (
        .clk               (clk),
        .rst               (rst),
        .slot_cycle        (slot_cycle),
        .commit            (commit),
        .fresh             (mask_fresh),
        .write_pointer     (store_write),
        .read1_pointer     (store_read1),
        .read2_pointer     (store_read2),
        .macro_enable      (mask_macro_enable),
        .macro_write       (mask_macro_write),
        .macro_address     (mask_macro_address),
        .macro_write_data  (mask_macro_write_data),
        .macro_read_data   (mask_macro_read_data),
        .value_mid         (mask_mid_value),
        .value_top         (mask_top_value)
    );

    npu_sram_256x32 u_lb_mask (
        .clk          (clk),
        .chip_enable  (mask_macro_enable),
        .write_enable (mask_macro_write),
        .address      (mask_macro_address),
        .write_data   (mask_macro_write_data),
        .read_data    (mask_macro_read_data)
    );

    always @(*) begin
        mask_top = mask_top_value;
        mask_mid = mask_mid_value;
    end

endmodule
