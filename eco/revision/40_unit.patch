diff -ruN a/tests/unit/ring/npu_ring_tb.sv b/tests/unit/ring/npu_ring_tb.sv
--- a/tests/unit/ring/npu_ring_tb.sv
+++ b/tests/unit/ring/npu_ring_tb.sv
@@ -34,6 +34,8 @@
   localparam logic [7:0] ADDR_BIAS        = 8'h40;
   localparam logic [7:0] ADDR_BIAS_LAST   = 8'h64;
   localparam logic [7:0] ADDR_GLARE_COUNT = 8'h12;
+  localparam logic [7:0] ADDR_REVISION    = 8'h13;
+  localparam logic [31:0] REVISION        = 32'd1;
 
   // header bits
   localparam logic [7:0] HDR_REPLY = 8'h80;
@@ -490,6 +492,7 @@
     model_value[node_index][ADDR_THRESHOLD]   = 32'd127;
     for (int layer = 0; layer < 5; layer++)
       model_value[node_index][ADDR_SCALE + layer] = 32'd1;
+    model_value[node_index][ADDR_REVISION] = REVISION;
     model_status[node_index] = 7'h00;
   endfunction
 
@@ -868,10 +871,11 @@
   // Tests
   // ==========================================================================
 
-  localparam int READ_LIST_SIZE = 19;
+  localparam int READ_LIST_SIZE = 21;
   localparam logic [7:0] READ_LIST [READ_LIST_SIZE] = '{
     8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09,
-    8'h10, 8'h11, 8'h40, 8'h64, 8'h0A, 8'h0F, 8'h12, 8'h65, 8'hFF
+    8'h10, 8'h11, 8'h40, 8'h64, 8'h0A, 8'h0F, 8'h12, 8'h65, 8'hFF, 8'h13,
+    8'h14
   };
 
   localparam int CONFIG_LIST_SIZE = 9;
@@ -944,6 +948,41 @@
     finish_bench();
   endtask
 
+  // REVISION (release 1.3.1) reads 1 at every node, and the neighbours
+  // 0x11, 0x12 and 0x14 keep their values. A write of 0x13 is carried out
+  // as a write of an unused address: done bit set, nothing changes, and no
+  // store write reaches the core. While the core is not ready the write has
+  // the done bit clear, and REVISION still reads 1.
+  task automatic test_revision(input string when);
+    int id;
+    $display("test: REVISION %s", when);
+    for (int k = 0; k < NODES; k++) begin
+      for (int a = 8'h11; a <= 8'h14; a++)
+        read_register(k, 8'(a));
+      write_register(k, ADDR_REVISION, 32'hFFFF_FFFF);
+      write_register(k, ADDR_REVISION, 32'h0000_000E);
+      write_register(k, ADDR_REVISION, 32'h0000_0000);
+      for (int a = 8'h11; a <= 8'h14; a++)
+        read_register(k, 8'(a));
+      for (int i = 0; i < CONFIG_LIST_SIZE; i++)
+        read_register(k, CONFIG_LIST[i]);
+    end
+    drain();
+    check_all_cores();
+    for (int k = 0; k < NODES; k++) begin
+      @(negedge ring_clk);
+      ready_allow[k] = 1'b0;
+      send_request(k, 1'b1, ADDR_REVISION, 32'hFFFF_FFFF, 6, DONE_CLEAR, 1'b0, 1'b0, -1, id);
+      read_register(k, ADDR_REVISION);
+      read_register(k, ADDR_ID);
+      drain();
+      ready_allow[k] = 1'b1;
+      read_register(k, ADDR_REVISION);
+      drain();
+      check_core(k);
+    end
+  endtask
+
   task automatic test_reset_values();
     $display("test: reset values");
     for (int k = 0; k < NODES; k++)
@@ -1429,6 +1468,7 @@
 
     test_reset_values();
     test_glare_count("after reset");
+    test_revision("after reset");
     test_write_read();
     test_back_to_back();
     test_malformed();
@@ -1450,6 +1490,7 @@
     test_reset_sweep();
     test_scan_bypass();
     test_glare_count("after the resets");
+    test_revision("after the resets");
 
     $display("reset: core_rst released at most %0.3f ns after ring_rst; core_ready_ring at most %0.2f ring_clk periods after ring_rst",
              core_release_max_ns, ready_max_cycles);
