// ============================================================================
// npu_ring_tb.sv : four chained ring nodes, reset and crossing
// ============================================================================

`timescale 1ns/100fs

module npu_ring_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  NODES         = 4;
  localparam int  NODE_DELAY    = 4;
  localparam int  CHAIN_DELAY   = NODES * NODE_DELAY;
  localparam real CLK_HALF_NS   = 0.3367;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS = 1.1713;
  localparam real RESET_NS      = 20.0;
  localparam int  SLOTS         = 4096;
  localparam int  READY_LIMIT   = 64;
  localparam int  REPLY_LIMIT   = 200;
  localparam int  CORE_SETTLE   = 6;

  // register map
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_STATUS      = 8'h01;
  localparam logic [7:0] ADDR_LINE_QUADS  = 8'h02;
  localparam logic [7:0] ADDR_FRAME_LINES = 8'h03;
  localparam logic [7:0] ADDR_THRESHOLD   = 8'h04;
  localparam logic [7:0] ADDR_SCALE       = 8'h05;
  localparam logic [7:0] ADDR_WEIGHT_ADDR = 8'h10;
  localparam logic [7:0] ADDR_WEIGHT_DATA = 8'h11;
  localparam logic [7:0] ADDR_BIAS        = 8'h40;
  localparam logic [7:0] ADDR_BIAS_LAST   = 8'h64;

  // header bits
  localparam logic [7:0] HDR_REPLY = 8'h80;
  localparam logic [7:0] HDR_DONE  = 8'h40;
  localparam logic [7:0] HDR_WRITE = 8'h20;

  // expected done bit of a reply
  localparam int DONE_CLEAR = 0;
  localparam int DONE_SET   = 1;
  localparam int DONE_ANY   = 2;

  // packet states
  localparam int PENDING  = 0;
  localparam int RECEIVED = 1;
  localparam int DROPPED  = 2;

  // ==========================================================================
  // Clocks and bench state
  // ==========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  // The two periods have no small common multiple, so the phase between the
  // clocks walks through every 100 fs step over the run.
  real clk_half_ns = CLK_HALF_NS;

  initial forever #(clk_half_ns) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ring_clk rising edges so far; a byte driven at a falling edge is sampled
  // by node 0 at the rising edge whose index is the value read there
  longint rcycle = 0;

  always @(posedge ring_clk)
    rcycle <= rcycle + 1;

  // time of the last rising edge of each clock, for outputs that must
  // come from flops of that clock
  realtime ring_edge_ns = 0.0;
  realtime clk_edge_ns  = 0.0;

  always @(posedge ring_clk)
    ring_edge_ns = $realtime;

  always @(posedge clk)
    clk_edge_ns = $realtime;

  int  failures      = 0;
  bit  inject_error  = 1'b0;
  bit  monitor_on    = 1'b0;
  bit  measure_on    = 1'b0;

  function automatic void finish_bench();
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", failures);
      $fatal(1, "npu_ring_tb failed");
    end
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (failures >= 20)
      finish_bench();
  endfunction

  // ==========================================================================
  // Handshake figures
  // ==========================================================================

  longint reset_release_cycle [NODES];

  function automatic void note_reset_release(input int node_index, input longint cycle);
    reset_release_cycle[node_index] = cycle;
  endfunction

  real    core_write_max_ns  = 0.0;
  int     core_write_max_edges = 0;
  int     acknowledge_max    = 0;
  int     handshakes         = 0;

  // The next header can leave three cycles after a launch; its done bit
  // needs the acknowledge back by then.
  function automatic void note_acknowledge(input int node_index, input int cycles);
    handshakes++;
    if (cycles > acknowledge_max)
      acknowledge_max = cycles;
    if (cycles > 3)
      fail($sformatf("node %0d: acknowledge seen %0d ring_clk cycles after launch", node_index, cycles));
  endfunction

  real core_release_max_ns = 0.0;
  real ready_max_cycles     = 0.0;

  function automatic void note_core_release(input real ns);
    if (ns > core_release_max_ns)
      core_release_max_ns = ns;
  endfunction

  function automatic void note_ready(input real cycles);
    if (cycles > ready_max_cycles)
      ready_max_cycles = cycles;
  endfunction

  function automatic void note_core_write(input int node_index, input real ns, input int edges);
    if (ns > core_write_max_ns)
      core_write_max_ns = ns;
    if (edges > core_write_max_edges)
      core_write_max_edges = edges;
    if (edges > 5)
      fail($sformatf("node %0d: core write %0d clk edges after the request", node_index, edges));
  endfunction

  // ==========================================================================
  // Nodes
  // ==========================================================================

  logic [NODES-1:0]      rst_n       = '0;
  logic                  test_mode   = 1'b0;
  logic [NODES-1:0]      busy        = '0;
  logic [NODES-1:0][6:0] error_set   = '0;
  logic [NODES-1:0]      ready_allow = '1;
  logic [NODES-1:0][7:0] inject_mask = '0;
  logic [NODES-1:0]      strict      = '0;
  logic                  master_valid = 1'b0;
  logic [7:0]            master_data  = 8'h00;

  wire [NODES:0]       link_valid;
  wire [NODES:0][7:0]  link_data;

  wire [NODES-1:0]       node_ring_rst;
  wire [NODES-1:0]       node_core_ready;
  wire [NODES-1:0]       node_core_rst;
  wire [NODES-1:0]       node_status_write;
  wire [NODES-1:0][9:0]  node_line_quads;
  wire [NODES-1:0][9:0]  node_frame_lines;
  wire [NODES-1:0][7:0]  node_threshold;
  wire [NODES-1:0][79:0] node_scale_mult;
  wire [NODES-1:0][24:0] node_scale_shift;

  assign link_valid[0] = master_valid;
  assign link_data[0]  = master_data;

  genvar n;
  generate
    for (n = 0; n < NODES; n++) begin : node
      localparam int LANES = 4 + 2 * n;
      localparam int QI    = (333 + LANES - 1) / LANES;

      wire        ring_rst;
      wire        core_rst;
      wire        core_ready_ring;
      wire        out_valid;
      wire [7:0]  out_data;
      wire [9:0]  line_quads;
      wire [9:0]  frame_lines;
      wire [7:0]  threshold;
      wire [79:0] scale_mult;
      wire [24:0] scale_shift;
      wire        store_write;
      wire [7:0]  store_address;
      wire [31:0] store_data;

      npu_reset u_reset (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n[n]),
        .test_mode       (test_mode),
        .ring_rst        (ring_rst),
        .core_rst        (core_rst),
        .core_ready_ring (core_ready_ring)
      );

      npu_ring #(
        .LANES (LANES),
        .QI    (QI)
      ) u_ring (
        .ring_clk        (ring_clk),
        .ring_rst        (ring_rst),
        .core_ready_ring (core_ready_ring & ready_allow[n]),
        .test_mode       (test_mode),
        .ring_in_valid   (link_valid[n]),
        .ring_in_data    (link_data[n]),
        .ring_out_valid  (out_valid),
        .ring_out_data   (out_data),
        .clk             (clk),
        .core_rst        (core_rst),
        .busy            (busy[n]),
        .error_set       (error_set[n]),
        .line_quads      (line_quads),
        .frame_lines     (frame_lines),
        .threshold       (threshold),
        .scale_mult      (scale_mult),
        .scale_shift     (scale_shift),
        .store_write     (store_write),
        .store_address   (store_address),
        .store_data      (store_data)
      );

      assign link_valid[n+1]     = out_valid;
      assign link_data[n+1]      = out_data ^ inject_mask[n];
      assign node_ring_rst[n]    = ring_rst;
      assign node_core_ready[n]  = core_ready_ring;
      assign node_core_rst[n]    = core_rst;
      assign node_status_write[n] = u_ring.u_regs.status_write;
      assign node_line_quads[n]  = line_quads;
      assign node_frame_lines[n] = frame_lines;
      assign node_threshold[n]   = threshold;
      assign node_scale_mult[n]  = scale_mult;
      assign node_scale_shift[n] = scale_shift;

      // ----------------------------------------------------------------------
      // Store writes
      // ----------------------------------------------------------------------

      always @(posedge clk) begin
        if (monitor_on && store_write !== 1'b0) begin
          if (store_write !== 1'b1)
            fail($sformatf("node %0d: store_write unknown", n));
          else
            store_observed(n, store_address, store_data);
        end
      end

      // ----------------------------------------------------------------------
      // Reset release
      // ----------------------------------------------------------------------

      logic reset_last = 1'b1;

      always @(posedge ring_clk) begin
        if (reset_last === 1'b1 && ring_rst === 1'b0)
          note_reset_release(n, rcycle);
        reset_last = ring_rst;
      end

      // ----------------------------------------------------------------------
      // Reset order
      // ----------------------------------------------------------------------

      // The core enters reset after the ring and leaves it after the ring;
      // the ring sees the core ready only once the core is out of reset.
      realtime ring_release_ns = 0.0;
      realtime core_release_ns = 0.0;

      always @(ring_rst) begin
        if (monitor_on && !test_mode && ring_rst === 1'b0)
          ring_release_ns = $realtime;
        if (monitor_on && !test_mode && $realtime != ring_edge_ns)
          fail($sformatf("node %0d: ring_rst changed away from a ring_clk edge", n));
      end

      always @(core_rst) begin
        if (monitor_on && !test_mode && $realtime != clk_edge_ns)
          fail($sformatf("node %0d: core_rst changed away from a clk edge", n));
        if (monitor_on && !test_mode) begin
          if (core_rst === 1'b1 && ring_rst !== 1'b1)
            fail($sformatf("node %0d: core reset asserted before the ring's", n));
          if (core_rst === 1'b0 && ring_rst !== 1'b0)
            fail($sformatf("node %0d: core reset released before the ring's", n));
          if (core_rst === 1'b0) begin
            core_release_ns = $realtime;
            note_core_release(core_release_ns - ring_release_ns);
          end
        end
      end

      always @(core_ready_ring) begin
        if (monitor_on && !test_mode && $realtime != ring_edge_ns)
          fail($sformatf("node %0d: core_ready_ring changed away from a ring_clk edge", n));
        if (monitor_on && !test_mode) begin
          if (core_ready_ring === 1'b1 && core_rst !== 1'b0)
            fail($sformatf("node %0d: core_ready_ring while the core is in reset", n));
          if (core_ready_ring === 1'b1)
            note_ready(($realtime - ring_release_ns) / RING_PERIOD_NS);
        end
      end

      // ----------------------------------------------------------------------
      // Forwarding, one node
      // ----------------------------------------------------------------------

      bit         hist_valid  [8];
      logic [7:0] hist_data   [8];
      int         hist_index  [8];
      logic [7:0] hist_header [8];
      bit         hist_reset  [8];
      int         in_index       = 0;
      logic [7:0] in_header      = 8'h00;
      bit         in_last_valid  = 1'b0;
      bit         out_last_valid = 1'b0;

      always @(posedge ring_clk) begin : forward_check
        int         now_slot;
        int         then_slot;
        int         before_slot;
        bit         valid_now;
        bit         out_now;
        bit         taken;
        logic [7:0] header;
        logic [7:0] expected;
        logic [7:0] mask;

        now_slot  = int'(rcycle % 8);
        valid_now = (link_valid[n] === 1'b1);
        if (valid_now) begin
          if (!in_last_valid) begin
            in_index  = 0;
            in_header = link_data[n];
          end else if (in_index < 7) begin
            in_index++;
          end
        end
        hist_valid[now_slot]  = valid_now;
        hist_data[now_slot]   = link_data[n];
        hist_index[now_slot]  = in_index;
        hist_header[now_slot] = in_header;
        hist_reset[now_slot]  = (ring_rst !== 1'b0);
        in_last_valid         = valid_now;

        out_now = (out_valid === 1'b1);
        if (monitor_on && rcycle >= 8) begin
          then_slot   = int'((rcycle - NODE_DELAY) % 8);
          before_slot = int'((rcycle - 1) % 8);
          if (out_valid !== 1'b0 && out_valid !== 1'b1)
            fail($sformatf("node %0d: ring_out_valid unknown", n));
          else if (hist_reset[before_slot] && out_now)
            fail($sformatf("node %0d: byte forwarded in reset", n));
          else if (!hist_valid[then_slot] && out_now)
            fail($sformatf("node %0d: byte forwarded with none received %0d cycles earlier", n, NODE_DELAY));
          else if (hist_valid[then_slot] && !out_now && strict[n])
            fail($sformatf("node %0d: byte %0d not forwarded after %0d cycles", n, hist_index[then_slot], NODE_DELAY));
          else if (out_now && !out_last_valid && hist_index[then_slot] != 0)
            fail($sformatf("node %0d: packet forwarded from byte %0d", n, hist_index[then_slot]));
          else if (out_now) begin
            header   = hist_header[then_slot];
            taken    = !header[7] && header[3:0] == 4'd0;
            expected = hist_data[then_slot];
            mask     = 8'hFF;
            if (hist_index[then_slot] == 0) begin
              if (!header[7] && header[3:0] != 4'd0)
                expected = {header[7:4], header[3:0] - 4'd1};
              else if (taken) begin
                expected = {2'b10, header[5:0]};
                mask     = 8'hBF;
              end
            end else if (taken && !header[5] && hist_index[then_slot] >= 2 && hist_index[then_slot] <= 5) begin
              mask = 8'h00;
            end
            if (((out_data ^ expected) & mask) != 8'h00)
              fail($sformatf("node %0d: byte %0d left as 0x%02h, expected 0x%02h", n,
                             hist_index[then_slot], out_data, expected));
          end
        end
        out_last_valid = out_now;
      end

      // ----------------------------------------------------------------------
      // Handshake timing
      // ----------------------------------------------------------------------

      realtime launch_ns      = 0.0;
      longint  launch_cycle   = 0;
      bit      ring_open      = 1'b0;
      bit      core_open      = 1'b0;
      int      core_edges     = 0;
      logic    request_last   = 1'b0;

      always @(u_ring.u_node.request_toggle) begin
        if (measure_on && ring_rst === 1'b0) begin
          launch_ns  = $realtime;
          core_open  = 1'b1;
          core_edges = 0;
        end
      end

      always @(posedge clk) begin
        if (!measure_on) begin
          core_open = 1'b0;
        end else if (core_open) begin
          core_edges++;
          if (u_ring.u_regs.capture_valid === 1'b1) begin
            note_core_write(n, $realtime - launch_ns, core_edges);
            core_open = 1'b0;
          end
        end
      end

      always @(posedge ring_clk) begin
        if (!measure_on) begin
          ring_open = 1'b0;
        end else begin
          if (ring_open && u_ring.u_node.handshake_busy === 1'b0) begin
            note_acknowledge(n, int'(rcycle - launch_cycle));
            ring_open = 1'b0;
          end
          if (u_ring.u_node.request_toggle !== request_last && ring_rst === 1'b0) begin
            ring_open    = 1'b1;
            launch_cycle = rcycle - 1;
          end
        end
        request_last = u_ring.u_node.request_toggle;
      end
    end
  endgenerate

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [31:0] model_value  [NODES][256];
  logic [6:0]  model_status [NODES];

  function automatic logic [31:0] id_value(input int node_index);
    int lanes;
    int qi;
    lanes = 4 + 2 * node_index;
    qi    = (333 + lanes - 1) / lanes;
    return {16'h7E4A, 8'(lanes), 8'(qi)};
  endfunction

  function automatic void model_reset(input int node_index);
    for (int a = 0; a < 256; a++)
      model_value[node_index][a] = 32'h0;
    model_value[node_index][ADDR_LINE_QUADS]  = 32'd64;
    model_value[node_index][ADDR_FRAME_LINES] = 32'd24;
    model_value[node_index][ADDR_THRESHOLD]   = 32'd127;
    for (int layer = 0; layer < 5; layer++)
      model_value[node_index][ADDR_SCALE + layer] = 32'd1;
    model_status[node_index] = 7'h00;
  endfunction

  function automatic logic [31:0] model_read(input int node_index, input logic [7:0] address);
    if (address == ADDR_ID)
      return id_value(node_index);
    if (address == ADDR_STATUS)
      return {23'd0, busy[node_index], 1'b0, model_status[node_index]};
    return model_value[node_index][address];
  endfunction

  function automatic bit is_store(input logic [7:0] address);
    return address == ADDR_WEIGHT_ADDR || address == ADDR_WEIGHT_DATA ||
           (address >= ADDR_BIAS && address <= ADDR_BIAS_LAST);
  endfunction

  function automatic void model_write(input int node_index, input logic [7:0] address, input logic [31:0] data);
    if (is_store(address)) begin
      if (busy[node_index]) begin
        model_status[node_index] = model_status[node_index] | 7'h40;
        return;
      end
      store_expect(node_index, address, data);
      if (address == ADDR_WEIGHT_ADDR)
        model_value[node_index][address] = data & 32'hFF;
      return;
    end
    case (address)
      ADDR_STATUS:      model_status[node_index] = model_status[node_index] & ~data[6:0];
      ADDR_LINE_QUADS:  model_value[node_index][address] = data & 32'h3FF;
      ADDR_FRAME_LINES: model_value[node_index][address] = data & 32'h3FF;
      ADDR_THRESHOLD:   model_value[node_index][address] = data & 32'hFF;
      8'h05, 8'h06, 8'h07, 8'h08, 8'h09:
                        model_value[node_index][address] = data & 32'h1F_FFFF;
      default:          ;
    endcase
  endfunction

  // ==========================================================================
  // Store write expectations
  // ==========================================================================

  int          store_node_queue    [$];
  logic [7:0]  store_address_queue [$];
  logic [31:0] store_data_queue    [$];
  bit          store_loose         [NODES];
  int          loose_count         [NODES];
  logic [7:0]  loose_address       [NODES];
  logic [31:0] loose_data          [NODES];

  function automatic void store_expect(input int node_index, input logic [7:0] address, input logic [31:0] data);
    store_node_queue.push_back(node_index);
    store_address_queue.push_back(address);
    store_data_queue.push_back(data);
  endfunction

  // Outside reset windows every store write must match the oldest write that
  // the model carried out on that node.
  function automatic void store_observed(input int node_index, input logic [7:0] address, input logic [31:0] data);
    if (store_loose[node_index]) begin
      loose_count[node_index]++;
      loose_address[node_index] = address;
      loose_data[node_index]    = data;
      return;
    end
    for (int i = 0; i < store_node_queue.size(); i++) begin
      if (store_node_queue[i] == node_index) begin
        if (store_address_queue[i] !== address || store_data_queue[i] !== data)
          fail($sformatf("node %0d: store write 0x%02h 0x%08h, expected 0x%02h 0x%08h", node_index,
                         address, data, store_address_queue[i], store_data_queue[i]));
        store_node_queue.delete(i);
        store_address_queue.delete(i);
        store_data_queue.delete(i);
        return;
      end
    end
    fail($sformatf("node %0d: store write 0x%02h 0x%08h with no write carried out", node_index, address, data));
  endfunction

  function automatic void store_flush(input int node_index);
    for (int i = store_node_queue.size() - 1; i >= 0; i--) begin
      if (store_node_queue[i] == node_index) begin
        store_node_queue.delete(i);
        store_address_queue.delete(i);
        store_data_queue.delete(i);
      end
    end
  endfunction

  // ==========================================================================
  // Ring master
  // ==========================================================================

  logic [7:0] sent_bytes   [SLOTS][8];
  int         sent_length  [SLOTS];
  longint     sent_cycle   [SLOTS];
  logic [7:0] expect_bytes [SLOTS][8];
  logic [7:0] expect_mask  [SLOTS][8];
  bit         drop_allowed [SLOTS];
  bit         cut_allowed  [SLOTS];
  int         packet_state [SLOTS];
  int         rx_length    [SLOTS];
  logic [7:0] rx_bytes     [SLOTS][8];
  int         packet_count = 0;
  int         outstanding  [$];
  int         receive_id    = -1;
  int         receive_index = 0;

  task automatic drive_packet(input int id, input longint start);
    for (int j = 0; j < sent_length[id]; j++) begin
      @(negedge ring_clk);
      if (j == 0 && start >= 0) begin
        while (rcycle < start)
          @(negedge ring_clk);
        if (rcycle != start)
          fail($sformatf("packet %0d: start cycle %0d already past", id, start));
      end
      if (j == 0) begin
        sent_cycle[id] = rcycle;
        outstanding.push_back(id);
      end
      master_valid = 1'b1;
      master_data  = sent_bytes[id][j];
    end
    @(negedge ring_clk);
    master_valid = 1'b0;
    master_data  = 8'($urandom);
  endtask

  // A request of hop count below NODES is taken by that node; a larger one
  // passes all four with its hop count reduced by four.
  task automatic send_request(input int hop, input bit write, input logic [7:0] address,
                              input logic [31:0] data, input int length, input int done_mode,
                              input bit may_drop, input bit may_cut, input longint start,
                              output int id);
    logic [7:0]  header;
    logic [31:0] value;
    bit          carried;
    id = packet_count;
    packet_count++;
    if (id >= SLOTS) begin
      fail("packet slots exhausted");
      finish_bench();
    end
    header = {2'b00, write, 1'b0, 4'(hop)};
    sent_bytes[id][0] = header;
    sent_bytes[id][1] = address;
    sent_bytes[id][2] = data[7:0];
    sent_bytes[id][3] = data[15:8];
    sent_bytes[id][4] = data[23:16];
    sent_bytes[id][5] = data[31:24];
    sent_bytes[id][6] = 8'($urandom);
    sent_bytes[id][7] = 8'($urandom);
    sent_length[id]   = length;
    drop_allowed[id]  = may_drop;
    cut_allowed[id]   = may_cut;
    packet_state[id]  = PENDING;
    rx_length[id]     = 0;
    for (int j = 0; j < 8; j++) begin
      expect_bytes[id][j] = sent_bytes[id][j];
      expect_mask[id][j]  = 8'hFF;
    end
    if (hop < NODES) begin
      expect_bytes[id][0] = HDR_REPLY | (done_mode == DONE_SET ? HDR_DONE : 8'h00) | (write ? HDR_WRITE : 8'h00);
      if (done_mode == DONE_ANY)
        expect_mask[id][0] = ~HDR_DONE;
      if (!write) begin
        value = model_read(hop, address);
        for (int j = 0; j < 4; j++)
          expect_bytes[id][2 + j] = value[8*j +: 8];
      end
    end else begin
      expect_bytes[id][0] = {header[7:4], 4'(hop - NODES)};
    end
    carried = write && hop < NODES && length == 6 && done_mode == DONE_SET;
    if (carried)
      model_write(hop, address, data);
    drive_packet(id, start);
  endtask

  // A packet with the reply bit set passes every node unchanged.
  task automatic send_reply_packet(input int hop, input logic [7:0] address, input logic [31:0] data);
    int id;
    id = packet_count;
    packet_count++;
    sent_bytes[id][0] = 8'hC0 | 8'(hop);
    sent_bytes[id][1] = address;
    sent_bytes[id][2] = data[7:0];
    sent_bytes[id][3] = data[15:8];
    sent_bytes[id][4] = data[23:16];
    sent_bytes[id][5] = data[31:24];
    sent_length[id]   = 6;
    drop_allowed[id]  = 1'b0;
    cut_allowed[id]   = 1'b0;
    packet_state[id]  = PENDING;
    rx_length[id]     = 0;
    for (int j = 0; j < 8; j++) begin
      expect_bytes[id][j] = sent_bytes[id][j];
      expect_mask[id][j]  = 8'hFF;
    end
    drive_packet(id, -1);
  endtask

  task automatic write_register(input int node_index, input logic [7:0] address, input logic [31:0] data);
    int id;
    send_request(node_index, 1'b1, address, data, 6, DONE_SET, 1'b0, 1'b0, -1, id);
  endtask

  task automatic read_register(input int node_index, input logic [7:0] address);
    int id;
    send_request(node_index, 1'b0, address, 32'h0, 6, DONE_SET, 1'b0, 1'b0, -1, id);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic wait_reply(input int id);
    int waited;
    waited = 0;
    while (packet_state[id] == PENDING && waited < REPLY_LIMIT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (packet_state[id] == PENDING)
      fail($sformatf("packet %0d: no reply", id));
  endtask

  // every reply in, every carried-out write through the core
  task automatic drain();
    int waited;
    waited = 0;
    while ((outstanding.size() > 0 || receive_id != -1) && waited < REPLY_LIMIT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (outstanding.size() > 0)
      fail($sformatf("%0d packets never returned", outstanding.size()));
    idle(CORE_SETTLE);
    if (store_node_queue.size() > 0)
      fail($sformatf("node %0d: store write 0x%02h 0x%08h missing", store_node_queue[0],
                     store_address_queue[0], store_data_queue[0]));
  endtask

  // ==========================================================================
  // Master receiver
  // ==========================================================================

  function automatic void expire_before(input longint cycle);
    int id;
    while (outstanding.size() > 0 && sent_cycle[outstanding[0]] + CHAIN_DELAY < cycle) begin
      id = outstanding.pop_front();
      packet_state[id] = DROPPED;
      if (!drop_allowed[id])
        fail($sformatf("packet %0d (address 0x%02h): not received", id, sent_bytes[id][1]));
    end
  endfunction

  function automatic void finish_packet(input int id, input int length);
    rx_length[id]    = length;
    packet_state[id] = RECEIVED;
    if (length != sent_length[id] && !(cut_allowed[id] && length < sent_length[id]))
      fail($sformatf("packet %0d (address 0x%02h): %0d bytes received, %0d sent", id,
                     sent_bytes[id][1], length, sent_length[id]));
    for (int j = 0; j < length && j < 8; j++) begin
      if (((rx_bytes[id][j] ^ expect_bytes[id][j]) & expect_mask[id][j]) != 8'h00)
        fail($sformatf("packet %0d (address 0x%02h): byte %0d is 0x%02h, expected 0x%02h", id,
                       sent_bytes[id][1], j, rx_bytes[id][j], expect_bytes[id][j]));
    end
  endfunction

  always @(posedge ring_clk) begin : master_receive
    if (monitor_on) begin
      if (link_valid[NODES] === 1'b1) begin
        if (receive_id == -1) begin
          expire_before(rcycle);
          if (outstanding.size() > 0 && sent_cycle[outstanding[0]] + CHAIN_DELAY == rcycle) begin
            receive_id = outstanding.pop_front();
          end else begin
            fail("packet received that was never sent, or not 16 cycles after it");
            receive_id = -2;
          end
          receive_index = 0;
        end
        if (receive_id >= 0 && receive_index < 8)
          rx_bytes[receive_id][receive_index] = link_data[NODES];
        receive_index++;
      end else begin
        if (link_valid[NODES] !== 1'b0)
          fail("ring_out_valid of the last node unknown");
        if (receive_id >= 0)
          finish_packet(receive_id, receive_index);
        receive_id = -1;
        expire_before(rcycle + 1);
      end
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  task automatic raise_errors(input int node_index, input logic [6:0] bits);
    @(negedge clk);
    error_set[node_index] = bits;
    @(negedge clk);
    error_set[node_index] = 7'h00;
    model_status[node_index] = model_status[node_index] | bits;
  endtask

  task automatic check_core(input int node_index);
    logic [31:0] scale;
    if (node_line_quads[node_index] !== model_value[node_index][ADDR_LINE_QUADS][9:0])
      fail($sformatf("node %0d: line_quads %0d, expected %0d", node_index,
                     node_line_quads[node_index], model_value[node_index][ADDR_LINE_QUADS]));
    if (node_frame_lines[node_index] !== model_value[node_index][ADDR_FRAME_LINES][9:0])
      fail($sformatf("node %0d: frame_lines %0d, expected %0d", node_index,
                     node_frame_lines[node_index], model_value[node_index][ADDR_FRAME_LINES]));
    if (node_threshold[node_index] !== model_value[node_index][ADDR_THRESHOLD][7:0])
      fail($sformatf("node %0d: threshold %0d, expected %0d", node_index,
                     node_threshold[node_index], model_value[node_index][ADDR_THRESHOLD]));
    for (int layer = 0; layer < 5; layer++) begin
      scale = model_value[node_index][ADDR_SCALE + layer];
      if (node_scale_mult[node_index][16*layer +: 16] !== scale[15:0] ||
          node_scale_shift[node_index][5*layer +: 5] !== scale[20:16])
        fail($sformatf("node %0d: scale %0d is M %0d SHIFT %0d, expected M %0d SHIFT %0d", node_index, layer,
                       node_scale_mult[node_index][16*layer +: 16], node_scale_shift[node_index][5*layer +: 5],
                       scale[15:0], scale[20:16]));
    end
  endtask

  task automatic check_all_cores();
    for (int k = 0; k < NODES; k++)
      check_core(k);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic wait_ready(input logic [NODES-1:0] nodes);
    int waited;
    waited = 0;
    while (((node_core_ready & nodes) !== nodes || (node_ring_rst & nodes) !== '0) && waited < READY_LIMIT) begin
      @(negedge ring_clk);
      waited++;
    end
    if ((node_core_ready & nodes) !== nodes)
      fail($sformatf("nodes 0x%0h: core not ready %0d cycles after reset", nodes, READY_LIMIT));
  endtask

  // rst_n low for exactly RESET_NS from the falling edge of ring_clk at which
  // rcycle reads fall_cycle
  task automatic pulse_reset(input logic [NODES-1:0] nodes, input longint fall_cycle);
    @(negedge ring_clk);
    while (rcycle < fall_cycle)
      @(negedge ring_clk);
    rst_n = rst_n & ~nodes;
    #(RESET_NS);
    rst_n = rst_n | nodes;
  endtask

  // strict forwarding and the model back on after a node's reset
  task automatic recover(input logic [NODES-1:0] nodes);
    wait_ready(nodes);
    idle(12);
    for (int k = 0; k < NODES; k++) begin
      if (nodes[k]) begin
        strict[k]      = 1'b1;
        store_loose[k] = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  localparam int READ_LIST_SIZE = 19;
  localparam logic [7:0] READ_LIST [READ_LIST_SIZE] = '{
    8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09,
    8'h10, 8'h11, 8'h40, 8'h64, 8'h0A, 8'h0F, 8'h12, 8'h65, 8'hFF
  };

  localparam int CONFIG_LIST_SIZE = 9;
  localparam logic [7:0] CONFIG_LIST [CONFIG_LIST_SIZE] = '{
    8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h10
  };

  task automatic test_reset_values();
    $display("test: reset values");
    for (int k = 0; k < NODES; k++)
      for (int i = 0; i < READ_LIST_SIZE; i++)
        read_register(k, READ_LIST[i]);
    drain();
    check_all_cores();
  endtask

  // every register of every node, written and read back
  task automatic test_write_read();
    logic [31:0] data;
    $display("test: write and read back, hop counts 0 to 3");
    for (int k = 0; k < NODES; k++) begin
      for (int i = 0; i < CONFIG_LIST_SIZE; i++) begin
        data = $urandom;
        if (inject_error && k == 3 && i == 0)
          inject_on_link(1, packet_count, 2);
        write_register(k, CONFIG_LIST[i], data);
        idle(3);
        read_register(k, CONFIG_LIST[i]);
        idle(3);
      end
      write_register(k, ADDR_WEIGHT_DATA, $urandom);
      write_register(k, ADDR_BIAS, $urandom);
      write_register(k, 8'h52, $urandom);
      write_register(k, ADDR_BIAS_LAST, $urandom);
      write_register(k, ADDR_STATUS, 32'hFFFF_FFFF);
      for (int i = 0; i < READ_LIST_SIZE; i++)
        read_register(k, READ_LIST[i]);
    end
    drain();
    check_all_cores();

    // the same register on every node, read from node 0 to node 3
    for (int k = 0; k < NODES; k++)
      write_register(k, ADDR_LINE_QUADS, 100 + 8 * k);
    for (int k = 0; k < NODES; k++)
      read_register(k, ADDR_LINE_QUADS);
    for (int k = 0; k < NODES; k++)
      read_register(k, ADDR_ID);
    drain();
    check_all_cores();
  endtask

  // Flip one bit on the link from node link_index to the next, in the given
  // byte of the given packet, to show that the checks see it.
  task automatic inject_on_link(input int link_index, input int id, input int byte_index);
    fork
      begin
        while (sent_cycle[id] == 0)
          @(negedge ring_clk);
        while (rcycle < sent_cycle[id] + NODE_DELAY * (link_index + 1) + byte_index)
          @(negedge ring_clk);
        inject_mask[link_index] = 8'h01;
        @(negedge ring_clk);
        inject_mask[link_index] = 8'h00;
      end
    join_none
  endtask

  // packets one idle cycle apart, the fastest rate of the ring
  task automatic test_back_to_back();
    int          node_index;
    int          kind;
    int          id;
    logic [7:0]  address;
    logic [31:0] data;
    $display("test: back-to-back packets");
    for (int i = 0; i < 300; i++) begin
      node_index = $urandom_range(NODES - 1);
      kind       = $urandom_range(9);
      data       = $urandom;
      case (kind)
        0, 1, 2: begin
          address = CONFIG_LIST[$urandom_range(CONFIG_LIST_SIZE - 1)];
          write_register(node_index, address, data);
        end
        3, 4: begin
          address = READ_LIST[$urandom_range(READ_LIST_SIZE - 1)];
          read_register(node_index, address);
        end
        5: begin
          address = ($urandom_range(1) == 0) ? ADDR_WEIGHT_DATA : 8'(ADDR_BIAS + $urandom_range(36));
          write_register(node_index, address, data);
        end
        6, 7: begin
          address = CONFIG_LIST[$urandom_range(CONFIG_LIST_SIZE - 1)];
          write_register(node_index, address, data);
          read_register(node_index, address);
        end
        8: begin
          if ($urandom_range(1) == 0)
            send_request(NODES + $urandom_range(11), $urandom_range(1), 8'($urandom), data, 6,
                         DONE_SET, 1'b0, 1'b0, -1, id);
          else
            send_reply_packet($urandom_range(15), 8'($urandom), data);
        end
        default: begin
          write_register(node_index, ADDR_STATUS, 32'h7F);
          read_register(node_index, ADDR_STATUS);
        end
      endcase
    end
    drain();
    check_all_cores();
  endtask

  // packets of 5 and 7 bytes are answered by their header; no node carries out a write of them
  task automatic test_malformed();
    int id;
    $display("test: packets of 5 and 7 bytes");
    for (int k = 0; k < NODES; k++) begin
      send_request(k, 1'b1, ADDR_LINE_QUADS, $urandom, 5, DONE_ANY, 1'b0, 1'b0, -1, id);
      write_register(k, ADDR_FRAME_LINES, $urandom);
      send_request(k, 1'b1, ADDR_THRESHOLD, $urandom, 7, DONE_ANY, 1'b0, 1'b0, -1, id);
      write_register(k, 8'h07, $urandom);
      send_request(k, 1'b1, ADDR_WEIGHT_DATA, $urandom, 5, DONE_ANY, 1'b0, 1'b0, -1, id);
      send_request(k, 1'b1, ADDR_BIAS, $urandom, 7, DONE_ANY, 1'b0, 1'b0, -1, id);
      write_register(k, ADDR_WEIGHT_DATA, $urandom);
      send_request(k, 1'b1, ADDR_WEIGHT_ADDR, $urandom, 7, DONE_ANY, 1'b0, 1'b0, -1, id);
      send_request(k, 1'b0, ADDR_ID, 32'h0, 5, DONE_SET, 1'b0, 1'b0, -1, id);
      send_request(k, 1'b0, ADDR_LINE_QUADS, 32'h0, 7, DONE_SET, 1'b0, 1'b0, -1, id);
      for (int i = 0; i < CONFIG_LIST_SIZE; i++)
        read_register(k, CONFIG_LIST[i]);
    end
    drain();
    check_all_cores();
  endtask

  // sticky bits, write 1 to clear, and a set that meets a clear
  task automatic test_status();
    int id;
    $display("test: STATUS set, cleared and BUSY");
    for (int k = 0; k < NODES; k++) begin
      raise_errors(k, 7'h15);
      idle(4);
      read_register(k, ADDR_STATUS);
      drain();
      raise_errors(k, 7'h2A);
      idle(4);
      read_register(k, ADDR_STATUS);
      write_register(k, ADDR_STATUS, 32'h0000_0005);
      read_register(k, ADDR_STATUS);
      drain();

      // bit 3 set in the very cycle in which its clear is written
      fork
        send_request(k, 1'b1, ADDR_STATUS, 32'h0000_0008, 6, DONE_SET, 1'b0, 1'b0, -1, id);
        begin
          @(negedge clk);
          while (node_status_write[k] !== 1'b1)
            @(negedge clk);
          error_set[k] = 7'h08;
          @(negedge clk);
          error_set[k] = 7'h00;
        end
      join
      drain();
      model_status[k] = model_status[k] | 7'h08;
      read_register(k, ADDR_STATUS);
      write_register(k, ADDR_STATUS, 32'h0000_007F);
      read_register(k, ADDR_STATUS);
      drain();

      busy[k] = 1'b1;
      idle(4);
      read_register(k, ADDR_STATUS);
      drain();
      busy[k] = 1'b0;
      idle(4);
      read_register(k, ADDR_STATUS);
      drain();
    end
  endtask

  // weight and bias writes refused while a frame runs, configuration taken
  task automatic test_busy();
    $display("test: writes refused while busy");
    for (int k = 0; k < NODES; k++) begin
      write_register(k, ADDR_WEIGHT_ADDR, 32'h0000_0033);
      drain();
      @(negedge clk);
      busy[k] = 1'b1;
      idle(4);
      write_register(k, ADDR_WEIGHT_DATA, $urandom);
      write_register(k, ADDR_WEIGHT_ADDR, 32'h0000_0055);
      write_register(k, 8'(ADDR_BIAS + k), $urandom);
      write_register(k, ADDR_LINE_QUADS, 200 + k);
      read_register(k, ADDR_WEIGHT_ADDR);
      read_register(k, ADDR_STATUS);
      drain();
      check_core(k);
      @(negedge clk);
      busy[k] = 1'b0;
      idle(4);
      write_register(k, ADDR_WEIGHT_DATA, $urandom);
      write_register(k, ADDR_WEIGHT_ADDR, 32'h0000_0077);
      read_register(k, ADDR_WEIGHT_ADDR);
      read_register(k, ADDR_STATUS);
      write_register(k, ADDR_STATUS, 32'h0000_0040);
      read_register(k, ADDR_STATUS);
      drain();
    end
  endtask

  // writes are not done while the core is not ready
  task automatic test_not_ready();
    int id;
    $display("test: writes before core_ready_ring");
    for (int k = 0; k < NODES; k++) begin
      @(negedge ring_clk);
      ready_allow[k] = 1'b0;
      send_request(k, 1'b1, ADDR_LINE_QUADS, $urandom, 6, DONE_CLEAR, 1'b0, 1'b0, -1, id);
      send_request(k, 1'b1, ADDR_WEIGHT_DATA, $urandom, 6, DONE_CLEAR, 1'b0, 1'b0, -1, id);
      send_request(k, 1'b1, ADDR_STATUS, 32'h7F, 6, DONE_CLEAR, 1'b0, 1'b0, -1, id);
      read_register(k, ADDR_LINE_QUADS);
      read_register(k, ADDR_ID);
      drain();
      check_core(k);
      ready_allow[k] = 1'b1;
      write_register(k, ADDR_LINE_QUADS, 300 + k);
      read_register(k, ADDR_LINE_QUADS);
      drain();
      check_core(k);
    end
  endtask

  // With clk slowed to 4.1 ns the acknowledge is late: the second of two
  // back-to-back writes meets a busy handshake and is dropped, done clear.
  // The third, seven cycles later, finds the handshake free again.
  task automatic test_slow_core();
    int id;
    $display("test: slow core clock, a write meeting a busy handshake");
    clk_half_ns = 2.05;
    idle(4);
    for (int k = 0; k < NODES; k++) begin
      write_register(k, ADDR_LINE_QUADS, 500 + k);
      send_request(k, 1'b1, ADDR_LINE_QUADS, 600 + k, 6, DONE_CLEAR, 1'b0, 1'b0, -1, id);
      write_register(k, ADDR_WEIGHT_DATA, $urandom);
      drain();
      read_register(k, ADDR_LINE_QUADS);
      drain();
      check_core(k);
    end
    clk_half_ns = CLK_HALF_NS;
    idle(4);
  endtask

  // In test mode both resets follow rst_n at once and the core counts as ready.
  task automatic test_scan_bypass();
    $display("test: test_mode bypass of the reset synchronizers");
    strict = '0;
    @(negedge ring_clk);
    test_mode = 1'b1;
    #1;
    if (node_ring_rst !== '0 || node_core_rst !== '0 || node_core_ready !== '1)
      fail("test_mode: resets or core_ready_ring wrong with rst_n high");
    rst_n = '0;
    #1;
    if (node_ring_rst !== '1 || node_core_rst !== '1 || node_core_ready !== '1)
      fail("test_mode: resets do not follow rst_n");
    #(RESET_NS);
    if (node_core_ready !== '1)
      fail("test_mode: core_ready_ring low while rst_n is low");
    rst_n = '1;
    #1;
    if (node_ring_rst !== '0 || node_core_rst !== '0)
      fail("test_mode: resets do not follow rst_n back");
    idle(6);
    test_mode = 1'b0;
    pulse_reset('1, rcycle + 2);
    for (int k = 0; k < NODES; k++) begin
      model_reset(k);
      store_flush(k);
    end
    recover('1);
    for (int k = 0; k < NODES; k++)
      read_register(k, ADDR_LINE_QUADS);
    drain();
    check_all_cores();
  endtask

  // Apply a write whose done bit was left open once its reply is in.
  task automatic settle_write(input int id, input int node_index, input logic [7:0] address, input logic [31:0] data);
    wait_reply(id);
    if (packet_state[id] == RECEIVED && rx_length[id] == 6 && rx_bytes[id][0][6])
      model_write(node_index, address, data);
  endtask

  int second_whole [8];

  // rst_n of one node, or of all, low for 20 ns inside a packet for node
  // hop; the next packet reaches node first_node offset cycles after
  // rst_n fell. At offset 4 the node leaves reset inside that packet,
  // offset 5 is the last cycle of reset and 6 the first after it.
  task automatic reset_in_packet(input logic [NODES-1:0] nodes, input int first_node, input int hop,
                                 input int offset, input bit second_write);
    longint      fall;
    longint      first_start;
    longint      second_start;
    int          first_id;
    int          second_id;
    int          sent_id;
    logic [31:0] second_data;
    fall         = rcycle + 12 + NODE_DELAY * first_node;
    first_start  = fall - 3 - NODE_DELAY * first_node;
    second_start = fall + offset - NODE_DELAY * first_node;
    second_data  = 32'd400 + offset;
    for (int k = 0; k < NODES; k++) begin
      if (nodes[k]) begin
        strict[k] = 1'b0;
        model_reset(k);
        store_flush(k);
      end
    end
    first_id  = packet_count;
    second_id = packet_count + 1;
    fork
      pulse_reset(nodes, fall);
      begin
        send_request(hop, 1'b1, ADDR_LINE_QUADS, $urandom, 6, DONE_ANY, 1'b1, 1'b1, first_start, sent_id);
        if (second_write)
          send_request(hop, 1'b1, ADDR_LINE_QUADS, second_data, 6, DONE_ANY, 1'b1, 1'b0,
                       second_start, sent_id);
        else
          send_request(hop, 1'b0, ADDR_LINE_QUADS, 32'h0, 6, DONE_SET, 1'b1, 1'b0, second_start, sent_id);
      end
    join
    wait_reply(first_id);
    if (second_write)
      settle_write(second_id, hop, ADDR_LINE_QUADS, second_data);
    else
      wait_reply(second_id);
    if (packet_state[second_id] == RECEIVED)
      second_whole[offset]++;
    if (reset_release_cycle[first_node] != fall + 6)
      fail($sformatf("node %0d: reset ended at cycle %0d, expected %0d", first_node,
                     reset_release_cycle[first_node], fall + 6));
    recover(nodes);
    read_register(hop, ADDR_LINE_QUADS);
    drain();
    check_all_cores();
  endtask

  task automatic test_reset_in_packet();
    $display("test: 20 ns reset inside a packet, next packet at the end of reset");
    for (int offset = 0; offset < 8; offset++)
      second_whole[offset] = 0;
    for (int k = 0; k < NODES; k++)
      for (int offset = 4; offset <= 7; offset++)
        for (int second_write = 0; second_write <= 1; second_write++)
          reset_in_packet(4'(1 << k), k, k, offset, second_write[0]);
    for (int offset = 4; offset <= 7; offset++)
      for (int second_write = 0; second_write <= 1; second_write++)
        reset_in_packet(4'hF, 0, 2, offset, second_write[0]);
    for (int offset = 4; offset <= 7; offset++)
      $display("  next packet %0d cycles after rst_n fell: %0d forwarded whole, %0d dropped whole",
               offset, second_whole[offset], 10 - second_whole[offset]);
  endtask

  // A node reset while it forwards a write for node 3 cuts the packet; node 3
  // must not carry out what is left.
  task automatic test_reset_forwarding();
    longint fall;
    int     id;
    $display("test: node reset while forwarding");
    for (int k = 0; k < NODES - 1; k++) begin
      for (int store = 0; store <= 1; store++) begin
        fall = rcycle + 12 + NODE_DELAY * k;
        strict[k] = 1'b0;
        fork
          send_request(3, 1'b1, store ? ADDR_WEIGHT_DATA : ADDR_LINE_QUADS, $urandom, 6, DONE_ANY, 1'b1, 1'b1,
                       fall - 3 - NODE_DELAY * k, id);
          pulse_reset(4'(1 << k), fall);
        join
        model_reset(k);
        store_flush(k);
        wait_reply(id);
        if (packet_state[id] == RECEIVED && rx_length[id] == 6)
          fail($sformatf("node %0d: packet forwarded whole through a reset", k));
        recover(4'(1 << k));
        read_register(3, ADDR_LINE_QUADS);
        drain();
        check_all_cores();
      end
    end
  endtask

  // rst_n of 20 ns at every ring_clk cycle, and at walking sub-cycle phases,
  // of a write's crossing into the core. The write is carried out once or
  // not at all, and nothing else reaches the store.
  task automatic reset_sweep(input logic [NODES-1:0] nodes, input int rounds);
    int          id;
    int          sent_id;
    int          carried;
    real         delay_ns;
    logic [31:0] data;
    carried = 0;
    for (int i = 0; i < rounds; i++) begin
      data     = $urandom;
      delay_ns = 32.5 + RING_PERIOD_NS * (i % 16 - 6) + 0.6131 * i;
      while (delay_ns >= 32.5 + RING_PERIOD_NS * 10)
        delay_ns = delay_ns - RING_PERIOD_NS;
      for (int k = 0; k < NODES; k++) begin
        if (nodes[k]) begin
          strict[k]      = 1'b0;
          store_loose[k] = 1'b1;
          loose_count[k] = 0;
        end
      end
      id = packet_count;
      fork
        send_request(0, 1'b1, ADDR_WEIGHT_DATA, data, 6, DONE_ANY, 1'b1, 1'b1, -1, sent_id);
        begin
          while (sent_cycle[id] == 0)
            @(negedge ring_clk);
          while (rcycle < sent_cycle[id] + 1)
            @(negedge ring_clk);
          #(delay_ns);
          rst_n = rst_n & ~nodes;
          #(RESET_NS);
          rst_n = rst_n | nodes;
        end
      join
      wait_reply(id);
      wait_ready(nodes);
      idle(4);
      if (loose_count[0] > 1)
        fail($sformatf("reset sweep %0d: write carried out %0d times", i, loose_count[0]));
      else if (loose_count[0] == 1 && (loose_address[0] !== ADDR_WEIGHT_DATA || loose_data[0] !== data))
        fail($sformatf("reset sweep %0d: store write 0x%02h 0x%08h, expected 0x11 0x%08h", i,
                       loose_address[0], loose_data[0], data));
      carried += loose_count[0];
      for (int k = 0; k < NODES; k++) begin
        if (nodes[k]) begin
          model_reset(k);
          store_flush(k);
        end
      end
      recover(nodes);
      write_register(0, ADDR_WEIGHT_DATA, $urandom);
      read_register(0, ADDR_LINE_QUADS);
      drain();
      check_all_cores();
    end
    $display("  %0d of %0d writes carried out before the reset", carried, rounds);
  endtask

  task automatic test_reset_sweep();
    $display("test: reset during a write's crossing, node 0 alone");
    reset_sweep(4'h1, 48);
    $display("test: reset during a write's crossing, all nodes");
    reset_sweep(4'hF, 16);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if ($test$plusargs("inject_error"))
      inject_error = 1'b1;
    for (int k = 0; k < NODES; k++) begin
      model_reset(k);
      store_loose[k] = 1'b0;
      loose_count[k] = 0;
      reset_release_cycle[k] = 0;
    end

    // first reset: 20 ns from time 0, from whatever state the flops start in
    rst_n = '0;
    #(RESET_NS);
    rst_n = '1;
    wait_ready('1);
    idle(2);
    monitor_on = 1'b1;
    measure_on = 1'b1;
    strict     = '1;

    test_reset_values();
    test_write_read();
    test_back_to_back();
    test_malformed();
    test_status();
    test_busy();
    test_not_ready();

    measure_on = 1'b0;
    $display("forwarding delay: %0d ring_clk cycles a node, %0d through %0d nodes",
             NODE_DELAY, CHAIN_DELAY, NODES);
    $display("handshake: %0d writes, core write at most %0.3f ns (%0d clk edges) after the request toggled,",
             handshakes, core_write_max_ns, core_write_max_edges);
    $display("           acknowledge free at most %0d ring_clk cycles after launch", acknowledge_max);

    test_slow_core();

    test_reset_in_packet();
    test_reset_forwarding();
    test_reset_sweep();
    test_scan_bypass();

    $display("reset: core_rst released at most %0.3f ns after ring_rst; core_ready_ring at most %0.2f ring_clk periods after ring_rst",
             core_release_max_ns, ready_max_cycles);

    idle(4);
    finish_bench();
  end

  initial begin
    #(500_000.0);
    fail("time limit");
    finish_bench();
  end

endmodule
