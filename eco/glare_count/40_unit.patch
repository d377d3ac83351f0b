diff -ruN a/tests/unit/mask/npu_mask_tb.sv b/tests/unit/mask/npu_mask_tb.sv
--- a/tests/unit/mask/npu_mask_tb.sv
+++ b/tests/unit/mask/npu_mask_tb.sv
@@ -0,0 +1,202 @@
+// ============================================================================
+// npu_mask_tb.sv : unit testbench of npu_mask's glare count (release 1.2)
+// ============================================================================
+//
+// Drives npu_mask alone with slot and commit sequences, as npu_lbc and
+// npu_seq drive it, and counts glare itself: at the commit of slot s, H's
+// result belongs to raster position s - W - 2 (stage 0 computed it in slot
+// s - 1, block specification, section 4.2). A position counts when it is
+// present (before the cut), active (columns 4 to W - 5) and its result is
+// at or above THRESHOLD. The count is published at the commit of slot
+// (FRAME_LINES + 1) W + 1, and only when the cut is at FRAME_LINES.
+//
+//   +inject_error   one expected count is off by one; the run must fail
+
+`timescale 1ns/1ps
+
+module npu_mask_tb;
+
+    localparam int SLOT_CYCLES  = 5;   // slot pulse in cycle 0, commit in cycle 3
+    localparam int COMMIT_CYCLE = 3;
+    localparam int HALO         = 4;
+
+    logic        clk = 1'b0;
+    logic        rst = 1'b1;
+    logic        slot_pulse = 1'b0;
+    logic        frame_start = 1'b0;
+    logic [10:0] frame_width = 11'd16;
+    logic [9:0]  frame_lines = 10'd3;
+    logic [10:0] cut_row = 11'd3;
+    logic [10:0] cut_col = 11'd0;
+    logic [7:0]  cfg_threshold = 8'd0;
+    logic        commit = 1'b0;
+    logic [7:0]  result_h = 8'd0;
+
+    wire [3:0]   mask_fresh;
+    wire [44:0]  tap_valid;
+    wire [19:0]  k_current;
+    wire [19:0]  k_previous;
+    wire         out_active;
+    wire         out_first;
+    wire         out_line_end;
+    wire [19:0]  glare_held;
+    wire         glare_toggle;
+
+    npu_mask dut (
+        .clk           (clk),
+        .rst           (rst),
+        .test_mode     (1'b0),
+        .slot_pulse    (slot_pulse),
+        .frame_start   (frame_start),
+        .frame_width   (frame_width),
+        .frame_lines   (frame_lines),
+        .cut_row       (cut_row),
+        .cut_col       (cut_col),
+        .cfg_threshold (cfg_threshold),
+        .mask_top      (4'h0),
+        .mask_mid      (4'h0),
+        .commit        (commit),
+        .result_h      (result_h),
+        .mask_fresh    (mask_fresh),
+        .tap_valid     (tap_valid),
+        .k_current     (k_current),
+        .k_previous    (k_previous),
+        .out_active    (out_active),
+        .out_first     (out_first),
+        .out_line_end  (out_line_end),
+        .glare_held    (glare_held),
+        .glare_toggle  (glare_toggle)
+    );
+
+    always #0.5 clk = ~clk;
+
+    int  failures     = 0;
+    bit  inject_error = 1'b0;
+
+    function automatic void fail(input string message);
+        failures++;
+        if (failures <= 20)
+            $display("ERROR %0.1f ns: %s", $realtime, message);
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // The held count and its toggle may change only at a publish
+    // ------------------------------------------------------------------------
+
+    logic [19:0] expect_held   = 20'd0;
+    logic        expect_toggle = 1'b0;
+    bit          checking      = 1'b0;
+
+    // checked a quarter period after each rising edge; the expectation
+    // changes at the falling edge before the edge of a publish
+    always @(posedge clk) begin
+        #0.25;
+        if (checking && (glare_held !== expect_held || glare_toggle !== expect_toggle))
+            fail($sformatf("glare_held %0d, toggle %0d; expected %0d, toggle %0d",
+                           glare_held, glare_toggle, expect_held, expect_toggle));
+    end
+
+    // ------------------------------------------------------------------------
+    // One frame
+    // ------------------------------------------------------------------------
+
+    // cut: raster index of the first position not received, or -1 for a
+    // complete frame. all_glare drives results that are all at or above
+    // THRESHOLD -128; otherwise results and THRESHOLD are random.
+    task automatic run_frame(input int line_quads, input int lines, input int cut, input bit all_glare,
+                             input string label);
+        int          w;
+        int          slots;
+        int          last_slot;
+        int          position;
+        int          column;
+        int          count;
+        bit          complete;
+        logic [7:0]  threshold;
+        w         = line_quads + 2 * HALO;
+        last_slot = (lines + 1) * w + 1;
+        slots     = last_slot + 2;
+        complete  = (cut < 0);
+        threshold = all_glare ? 8'h80 : 8'($urandom);
+        count     = 0;
+
+        @(negedge clk);
+        frame_width   = 11'(w);
+        frame_lines   = 10'(lines);
+        cut_row       = complete ? 11'(lines) : 11'(cut / w);
+        cut_col       = complete ? 11'd0 : 11'(cut % w);
+        cfg_threshold = threshold;
+        for (int s = 0; s < slots; s++) begin
+            slot_pulse  = 1'b1;
+            frame_start = (s == 0);
+            @(negedge clk);
+            slot_pulse  = 1'b0;
+            frame_start = 1'b0;
+            repeat (COMMIT_CYCLE - 1) @(negedge clk);
+
+            // the commit of slot s carries H's result of position s - W - 2
+            result_h = 8'($urandom);
+            commit   = 1'b1;
+            position = s - w - 2;
+            column   = (position >= 0) ? position % w : -1;
+            if (position >= 0 && position < lines * w && (complete || position < cut)
+                && column >= HALO && column < w - HALO
+                && $signed(result_h) >= $signed(threshold))
+                count++;
+            if (s == last_slot && complete) begin
+                expect_held   = 20'(count) ^ {19'd0, inject_error};
+                expect_toggle = !expect_toggle;
+            end
+            @(negedge clk);
+            commit = 1'b0;
+            repeat (SLOT_CYCLES - COMMIT_CYCLE - 1) @(negedge clk);
+        end
+        $display("%s: %0d x %0d, THRESHOLD %0d, %s: %0d glare positions; GLARE_COUNT %0d", label, line_quads,
+                 lines, $signed(threshold), complete ? "complete" : $sformatf("cut at %0d", cut), count, glare_held);
+        if (complete && line_quads * lines == 960 * 1023 && all_glare && glare_held !== 20'd982_080)
+            fail($sformatf("%s: GLARE_COUNT %0d, expected 982,080", label, glare_held));
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Sequence
+    // ------------------------------------------------------------------------
+
+    initial begin
+        if ($test$plusargs("inject_error"))
+            inject_error = 1'b1;
+        repeat (4) @(negedge clk);
+        rst = 1'b0;
+        @(negedge clk);
+        checking = 1'b1;
+
+        run_frame(8, 3, -1, 1'b0, "random results");
+        inject_error = 1'b0;
+        run_frame(8, 3, -1, 1'b0, "random results again");
+        run_frame(8, 3, -1, 1'b1, "all glare");
+        run_frame(8, 3, 21, 1'b1, "cut in row 1");
+        run_frame(8, 3, 3 * 16 - 1, 1'b1, "cut at the last position");
+        run_frame(64, 24, -1, 1'b0, "64 quads, 24 lines");
+        // 1,024: the last position that counts carries into bit 10, four
+        // slots before the publish
+        run_frame(8, 128, -1, 1'b1, "1,024 positions, the last count carries");
+        run_frame(8, 127, -1, 1'b1, "1,016 positions");
+        run_frame(960, 1023, -1, 1'b1, "largest frame, all glare");
+        run_frame(960, 3, -1, 1'b0, "960 quads, random results");
+
+        // reset clears the held count and the toggle
+        @(negedge clk);
+        rst = 1'b1;
+        expect_held   = 20'd0;
+        expect_toggle = 1'b0;
+        @(negedge clk);
+        rst = 1'b0;
+        run_frame(8, 3, -1, 1'b0, "after reset");
+
+        if (failures == 0)
+            $display("BENCH PASS");
+        else
+            $display("BENCH FAIL: %0d errors", failures);
+        $finish;
+    end
+
+endmodule
diff -ruN a/tests/unit/mask/run.sh b/tests/unit/mask/run.sh
--- a/tests/unit/mask/run.sh
+++ b/tests/unit/mask/run.sh
@@ -0,0 +1,57 @@
+#!/usr/bin/env bash
+# ============================================================================
+# run.sh : build and run the glare count unit testbench of npu_mask
+# ============================================================================
+#
+# Release 1.2 (GLARE_COUNT). Runs the testbench, which must pass and reach
+# the largest count, 960 x 1,023 = 982,080, then again with +inject_error,
+# which makes one expected count wrong and must make it fail.
+
+set -euo pipefail
+
+root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)"
+build="${UNIT_BUILD:-$root/build/unit_mask}"
+bench="$root/tests/unit/mask"
+top=npu_mask_tb
+passed=0
+
+sources=(
+    "$bench/npu_mask_tb.sv"
+    "$root/rtl/npu_mask.v"
+)
+
+mkdir -p "$build"
+
+verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTH \
+    --x-assign unique --x-initial unique \
+    -Mdir "$build/verilator" --top-module "$top" -o "$top" \
+    "${sources[@]}" > "$build/verilator_build.log" 2>&1 \
+    || { tail -n 30 "$build/verilator_build.log"; echo "FAIL: verilator build"; exit 1; }
+
+# A run passes only when the bench says so and the simulator exits 0.
+if "$build/verilator/$top" +verilator+rand+reset+2 +verilator+seed+1 > "$build/run.log" 2>&1 \
+    && grep -q "^BENCH PASS" "$build/run.log"; then
+    echo "pass: run.log"
+    passed=$((passed + 1))
+else
+    tail -n 30 "$build/run.log"
+    echo "FAIL: run.log"
+    exit 1
+fi
+if ! grep -q "largest frame, all glare: 960 x 1023, THRESHOLD -128, complete: 982080 glare positions; GLARE_COUNT 982080" "$build/run.log"; then
+    echo "FAIL: the largest count was not reached"
+    exit 1
+fi
+
+# deliberate error: one expected count off by one
+"$build/verilator/$top" +verilator+seed+1 +inject_error > "$build/inject.log" 2>&1 || true
+if ! grep -q "^BENCH FAIL" "$build/inject.log"; then
+    tail -n 30 "$build/inject.log"
+    echo "FAIL: injected error not detected"
+    exit 1
+fi
+echo "pass: injected error detected"
+passed=$((passed + 1))
+
+grep -E "^[a-z0-9].*GLARE_COUNT" "$build/run.log"
+echo "mask: $passed passed, 0 failed"
diff -ruN a/tests/unit/ring/npu_ring_tb.sv b/tests/unit/ring/npu_ring_tb.sv
--- a/tests/unit/ring/npu_ring_tb.sv
+++ b/tests/unit/ring/npu_ring_tb.sv
@@ -33,6 +33,7 @@
   localparam logic [7:0] ADDR_WEIGHT_DATA = 8'h11;
   localparam logic [7:0] ADDR_BIAS        = 8'h40;
   localparam logic [7:0] ADDR_BIAS_LAST   = 8'h64;
+  localparam logic [7:0] ADDR_GLARE_COUNT = 8'h12;
 
   // header bits
   localparam logic [7:0] HDR_REPLY = 8'h80;
@@ -167,6 +168,8 @@
   logic [NODES-1:0]      strict      = '0;
   logic                  master_valid = 1'b0;
   logic [7:0]            master_data  = 8'h00;
+  logic [NODES-1:0]       glare_publish = '0;
+  logic [NODES-1:0][19:0] glare_value   = '0;
 
   wire [NODES:0]       link_valid;
   wire [NODES:0][7:0]  link_data;
@@ -204,6 +207,21 @@
       wire [7:0]  store_address;
       wire [31:0] store_data;
 
+      // npu_mask's glare registers (release 1.2), as the core drives them:
+      // reset with the core, and a new count with a toggle at each publish
+      logic [19:0] glare_held;
+      logic        glare_toggle;
+
+      always @(posedge clk) begin
+        if (core_rst) begin
+          glare_held   <= 20'd0;
+          glare_toggle <= 1'b0;
+        end else if (glare_publish[n]) begin
+          glare_held   <= glare_value[n];
+          glare_toggle <= !glare_toggle;
+        end
+      end
+
       npu_reset u_reset (
         .clk             (clk),
         .ring_clk        (ring_clk),
@@ -230,6 +248,8 @@
         .core_rst        (core_rst),
         .busy            (busy[n]),
         .error_set       (error_set[n]),
+        .glare_held      (glare_held),
+        .glare_toggle    (glare_toggle),
         .line_quads      (line_quads),
         .frame_lines     (frame_lines),
         .threshold       (threshold),
@@ -859,6 +879,71 @@
     8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h10
   };
 
+  // GLARE_COUNT (release 1.2). One node's core publishes a count with its
+  // toggle; the node copies it within three ring_clk edges and reads it back
+  // in bits 19:0. The model takes the count once the copy is certain.
+  task automatic publish_glare(input int node_index, input logic [19:0] value);
+    @(negedge clk);
+    glare_value[node_index]   = value;
+    glare_publish[node_index] = 1'b1;
+    @(negedge clk);
+    glare_publish[node_index] = 1'b0;
+    idle(4);
+    model_value[node_index][ADDR_GLARE_COUNT] = {12'd0, value};
+  endtask
+
+  // Each node reads its own count (0 after reset), 0x12 of the other nodes
+  // is untouched, and a write of 0x12 is carried out by the node (done bit
+  // set) and changes nothing. The largest count, 960 x 1,023 = 982,080,
+  // and all ones of the 20 bits come last.
+  task automatic test_glare_count(input string when);
+    logic [19:0] value;
+    $display("test: GLARE_COUNT %s", when);
+    for (int k = 0; k < NODES; k++)
+      read_register(k, ADDR_GLARE_COUNT);
+    drain();
+    for (int round = 0; round < 3; round++) begin
+      for (int k = 0; k < NODES; k++) begin
+        case (round)
+          0:       value = 20'(32'h0005_A3C1 * (k + 1));
+          1:       value = (k % 2 == 0) ? 20'd982_080 : 20'hF_FFFF;
+          default: value = 20'($urandom);
+        endcase
+        publish_glare(k, value);
+        for (int j = 0; j < NODES; j++)
+          read_register(j, ADDR_GLARE_COUNT);
+        drain();
+      end
+      for (int k = 0; k < NODES; k++) begin
+        write_register(k, ADDR_GLARE_COUNT, 32'hFFFF_FFFF);
+        write_register(k, ADDR_GLARE_COUNT, 32'h0000_0000);
+        read_register(k, ADDR_GLARE_COUNT);
+      end
+      drain();
+      check_all_cores();
+    end
+  endtask
+
+  // A second publish two clk cycles after the first, while its copy is
+  // pending, which npu_mask never does: the assertions of
+  // tb/npu_ring_glare_checks.sv must stop the run (+glare_violation).
+  task automatic glare_violation();
+    $display("test: a second GLARE_COUNT publish while a copy is pending");
+    @(negedge clk);
+    glare_value[0]   = 20'd111;
+    glare_publish[0] = 1'b1;
+    @(negedge clk);
+    glare_publish[0] = 1'b0;
+    @(negedge clk);
+    glare_value[0]   = 20'd222;
+    glare_publish[0] = 1'b1;
+    @(negedge clk);
+    glare_publish[0] = 1'b0;
+    idle(6);
+    fail("a publish while a copy was pending was not caught by an assertion");
+    finish_bench();
+  endtask
+
   task automatic test_reset_values();
     $display("test: reset values");
     for (int k = 0; k < NODES; k++)
@@ -1339,7 +1424,11 @@
     measure_on = 1'b1;
     strict     = '1;
 
+    if ($test$plusargs("glare_violation"))
+      glare_violation();
+
     test_reset_values();
+    test_glare_count("after reset");
     test_write_read();
     test_back_to_back();
     test_malformed();
@@ -1360,6 +1449,7 @@
     test_reset_forwarding();
     test_reset_sweep();
     test_scan_bypass();
+    test_glare_count("after the resets");
 
     $display("reset: core_rst released at most %0.3f ns after ring_rst; core_ready_ring at most %0.2f ring_clk periods after ring_rst",
              core_release_max_ns, ready_max_cycles);
diff -ruN a/tests/unit/ring/run.sh b/tests/unit/ring/run.sh
--- a/tests/unit/ring/run.sh
+++ b/tests/unit/ring/run.sh
@@ -6,7 +6,7 @@
 set -euo pipefail
 
 root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../../.." && pwd)"
-build="$root/build/unit_ring"
+build="${UNIT_BUILD:-$root/build/unit_ring}"
 bench="$root/tests/unit/ring"
 mkdir -p "$build"
 passed=0
@@ -25,6 +25,10 @@
     "$root/tb/models/AO22x1_ASAP7_75t_L.v"
 )
 
+# GLARE_COUNT (release 1.2): the assertions bound into npu_ring, in the
+# simulations only (lint reads the RTL alone)
+checks="$root/tb/npu_ring_glare_checks.sv"
+
 # A run passes only when the bench says so and the simulator exits 0.
 expect_pass() {
     local log="$1"
@@ -53,10 +57,10 @@
 done
 
 # ---- Verilator, random start state ----
-verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-LATCH \
+verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTH -Wno-LATCH \
     --x-assign unique --x-initial unique \
     -Mdir "$build/verilator" --top-module npu_ring_tb -o npu_ring_tb \
-    "${sources[@]}" > "$build/verilator_build.log" 2>&1 \
+    "${sources[@]}" "$checks" > "$build/verilator_build.log" 2>&1 \
     || { tail -n 30 "$build/verilator_build.log"; echo "FAIL: verilator build"; exit 1; }
 
 for seed in 1 2 3; do
@@ -67,7 +71,7 @@
 # ---- Poppy, four-state from unknown ----
 mkdir -p "$build/poppy"
 expect_pass "$build/poppy_x.log" \
-    bash -c "cd '$build/poppy' && poppy sim ${sources[*]} --top npu_ring_tb --seed 4 --threads 4"
+    bash -c "cd '$build/poppy' && poppy sim ${sources[*]} $checks --top npu_ring_tb --seed 4 --threads 4"
 
 # ---- deliberate error: one bit flipped between node 1 and node 2 ----
 if "$build/verilator/npu_ring_tb" +verilator+seed+1 +inject_error > "$build/inject.log" 2>&1; then
@@ -82,5 +86,18 @@
 echo "pass: injected error detected"
 passed=$((passed + 1))
 
+# ---- deliberate error: a GLARE_COUNT publish while a copy is pending ----
+if "$build/verilator/npu_ring_tb" +verilator+seed+1 +glare_violation > "$build/glare_violation.log" 2>&1; then
+    echo "FAIL: publish while a copy was pending not detected"
+    exit 1
+fi
+if ! grep -q "Assertion failed.*npu_ring_glare_checks\|GLARE_COUNT: the held count changed" "$build/glare_violation.log"; then
+    tail -n 30 "$build/glare_violation.log"
+    echo "FAIL: publish while a copy was pending: no assertion failed"
+    exit 1
+fi
+echo "pass: publish while a copy was pending caught by an assertion"
+passed=$((passed + 1))
+
 grep -E "^(forwarding|handshake|reset|  )" "$build/verilator_seed1.log"
 echo "ring: $passed passed, 0 failed"
