// ============================================================================
// npu_wgt.v : weight store, weight reads and bias registers
// ============================================================================

module npu_wgt #(
    parameter LANES = 8,
    parameter QI    = 42
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 test_mode,
    input  wire [6:0]           slot_cycle,

    input  wire                 store_write,
    input  wire [7:0]           store_address,
    input  wire [31:0]          store_data,

    input  wire [1:0]           spill_enable,
    input  wire                 spill_write,
    input  wire [5:0]           spill_address,
    input  wire [255:0]         spill_data,
    output wire [255:0]         spill_read_data,

    output wire [37*32-1:0]     bias,
    output wire [LANES*64-1:0]  lane_weight
);

    localparam FIRST_READ = 4;
    localparam CACHE_LANES = (LANES > 8) ? LANES - 8 : 1;
    localparam CACHE_WORDS = QI - FIRST_READ;

    localparam [7:0] ADDRESS_WEIGHT_ADDR = 8'h10;
    localparam [7:0] ADDRESS_WEIGHT_DATA = 8'h11;
    localparam [7:0] ADDRESS_BIAS = 8'h40;

    // =======================================================================
    // Word assembly from the ring
    // =======================================================================

    reg  [7:0]   word_address;
    reg  [2:0]   word_part;
    reg  [223:0] word_low;
    reg          word_ready;
    reg  [255:0] word_data;
    reg  [7:0]   word_target;

    wire data_write = store_write && (store_address == ADDRESS_WEIGHT_DATA);
    wire address_write = store_write && (store_address == ADDRESS_WEIGHT_ADDR);

    always @(posedge clk) begin
        if (rst) begin
            word_address <= 8'd0;
            word_part <= 3'd0;
            word_ready <= 1'b0;
        end else begin
            word_ready <= 1'b0;
            if (address_write) begin
                word_address <= store_data[7:0];
                word_part <= 3'd0;
            end else if (data_write) begin
                word_part <= word_part + 3'd1;
                if (word_part == 3'd7) begin
                    word_ready <= 1'b1;
                    word_target <= word_address;
                    word_data <= {store_data, word_low};
                    word_address <= word_address + 8'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (data_write) begin
            case (word_part)
                3'd0: word_low[31:0] <= store_data;
                3'd1: word_low[63:32] <= store_data;
                3'd2: word_low[95:64] <= store_data;
                3'd3: word_low[127:96] <= store_data;
                3'd4: word_low[159:128] <= store_data;
                3'd5: word_low[191:160] <= store_data;
                3'd6: word_low[223:192] <= store_data;
                default: begin
                end
            endcase
        end
    end

    // =======================================================================
    // Bias registers
    // =======================================================================

    wire bias_write = store_write && (store_address >= ADDRESS_BIAS) && (store_address < ADDRESS_BIAS + 8'd37);
    wire [7:0] bias_index = store_address - ADDRESS_BIAS;
    wire bias_clock;

    npu_clock_gate u_bias_gate (
        .clk         (clk),
        .enable      (bias_write || rst),
        .test_enable (test_mode),
        .gated_clk   (bias_clock)
    );

    reg [31:0] bias_register [0:36];

    always @(posedge bias_clock) begin
        if (bias_write)
            bias_register[bias_index[5:0]] <= store_data;
    end

    genvar channel;
    generate
        for (channel = 0; channel < 37; channel = channel + 1) begin : g_bias
            assign bias[32*channel +: 32] = bias_register[channel];
        end
    endgenerate

    // =======================================================================
    // Weight reads
    // =======================================================================

    // The word of read cycle r is addressed in cycle r - 1, so its
    // address register is loaded at the end of cycle r - 2.
    wire [6:0] read_cycle = slot_cycle + 7'd2;
    wire       read_due = (read_cycle >= FIRST_READ) && (read_cycle <= QI - 1);
    wire [6:0] read_index = read_cycle - FIRST_READ;

    reg  [1:0] macro_enable;
    reg        macro_write;
    reg  [5:0] macro_address;
    reg  [5:0] lane_index;
    reg        lane_parity;
    reg  [5:0] lane_index_next;
    reg        lane_parity_next;

    always @(posedge clk) begin
        if (rst) begin
            macro_enable <= 2'b00;
            macro_write <= 1'b0;
        end else if (word_ready && word_target < 8'd128) begin
            macro_enable <= word_target[6] ? 2'b10 : 2'b01;
            macro_write <= 1'b1;
            macro_address <= word_target[5:0];
        end else if (read_due) begin
            macro_write <= 1'b0;
            if (LANES <= 4) begin
                macro_enable <= read_cycle[0] ? 2'b10 : 2'b01;
                macro_address <= read_index[6:1];
            end else begin
                macro_enable <= 2'b11;
                macro_address <= read_index[5:0];
            end
        end else begin
            macro_enable <= 2'b00;
            macro_write <= 1'b0;
        end
    end

    // the read's own cycle, for the lanes' slot and the cache
    always @(posedge clk) begin
        lane_index_next <= read_index[5:0];
        lane_parity_next <= read_cycle[0];
        lane_index <= lane_index_next;
        lane_parity <= lane_parity_next;
    end

    wire [255:0] read_data0;
    wire [255:0] read_data1;

    // The input store's spill uses edges that no weight read takes.
    wire       spill_access = |spill_enable;
    wire [1:0] port_enable = macro_enable | spill_enable;
    wire       port_write = spill_access ? spill_write : macro_write;
    wire [5:0] port_address = spill_access ? spill_address : macro_address;
    wire [255:0] port_data = spill_access ? spill_data : word_data;
    reg        spill_from_second;

    always @(posedge clk) begin
        spill_from_second <= spill_enable[1];
    end

    npu_sram_64x256 u_wmem0 (
        .clk          (clk),
        .chip_enable  (port_enable[0]),
        .write_enable (port_write),
        .address      (port_address),
        .write_data   (port_data),
        .read_data    (read_data0)
    );

    npu_sram_64x256 u_wmem1 (
        .clk          (clk),
        .chip_enable  (port_enable[1]),
        .write_enable (port_write),
        .address      (port_address),
        .write_data   (port_data),
        .read_data    (read_data1)
    );

    assign spill_read_data = spill_from_second ? read_data1 : read_data0;

    // =======================================================================
    // Lane weights
    // =======================================================================

    genvar lane;
    generate
        if (LANES <= 4) begin : g_alternate
            wire [255:0] read_word = lane_parity ? read_data1 : read_data0;
            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                assign lane_weight[64*lane +: 64] = read_word[64*lane +: 64];
            end
        end else begin : g_grouped
            for (lane = 0; lane < LANES && lane < 8; lane = lane + 1) begin : g_lane
                if (lane < 4) begin : g_first
                    assign lane_weight[64*lane +: 64] = read_data0[64*lane +: 64];
                end else begin : g_second
                    assign lane_weight[64*lane +: 64] = read_data1[64*(lane - 4) +: 64];
                end
            end
        end

        // Lanes above eight take their weights from flip-flops, written
        // through the ring at addresses 128 and up.
        if (LANES > 8) begin : g_cache
            reg [CACHE_LANES*64-1:0] cache [0:CACHE_WORDS-1];
            wire cache_write = word_ready && (word_target >= 8'd128) && (word_target < 8'd128 + CACHE_WORDS);
            wire [7:0] cache_index = word_target - 8'd128;

            always @(posedge clk) begin
                if (cache_write)
                    cache[cache_index] <= word_data[CACHE_LANES*64-1:0];
            end

            wire [CACHE_LANES*64-1:0] cache_word = cache[lane_index];

            for (lane = 8; lane < LANES; lane = lane + 1) begin : g_lane
                assign lane_weight[64*lane +: 64] = cache_word[64*(lane - 8) +: 64];
            end
        end
    endgenerate

endmodule
