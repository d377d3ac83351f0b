diff -ruN a/rtl/npu_mask.v b/rtl/npu_mask.v
--- a/rtl/npu_mask.v
+++ b/rtl/npu_mask.v
@@ -32,7 +32,11 @@
     // output framing of L4's position in the previous slot
     output reg          out_active,
     output reg          out_first,
-    output reg          out_line_end
+    output reg          out_line_end,
+
+    // glare count of the last complete frame, and its update toggle
+    output reg  [19:0]  glare_held,
+    output reg          glare_toggle
 );
 
     // =======================================================================
@@ -255,6 +259,85 @@
         end
     end
 
+    // =======================================================================
+    // Glare count
+    // =======================================================================
+
+    // The commit of slot P + 1 carries H's result for the position that
+    // stage 0 computed in slot P, one raster position before stage 0's
+    // position now. That position lies outside the halo when stage 0 now
+    // stands in columns 5 to W - 4 (column 0 now means column W - 1 then).
+    //
+    // Stage 0 at (FRAME_LINES, 0) means that the commit carries the frame's
+    // last position, (FRAME_LINES - 1, W - 1), which is halo: the count is
+    // final. An error that ends the frame early moves the cut row below
+    // FRAME_LINES, and the count of such a frame is withheld.
+    //
+    // Both flags are taken into flops every cycle. Stage 0's position
+    // changes only at the slot pulse, and the commit comes in cycle
+    // K_COMMIT of the slot, so the flops hold the slot's values by then,
+    // and the compares stay off the commit's paths.
+    wire frame_complete = (cut_row == {1'b0, frame_lines});
+
+    reg h_inside_halo;
+    reg h_last;
+
+    always @(posedge clk) begin
+        h_inside_halo <= (col[0] >= 12'sd5) && (col[0] <= width - 12'sd4);
+        h_last <= (row[0] == lines) && (col[0] == 12'sd0) && frame_complete;
+    end
+
+    wire h_glare = present_previous && !h_clear && h_inside_halo;
+    wire glare_publish = commit && h_last;
+
+    // The count rises at most once a slot, and slots are QI = 34 cycles or
+    // more apart, so the upper half takes the lower half's carry one cycle
+    // later. A 20-bit increment in one cycle missed the clock by 151 ps
+    // after placement. The last position that can count commits four slots
+    // before the publish, so the held value always has the carry.
+    wire glare_count_up = commit && h_glare;
+
+    reg [9:0] glare_counter_low;
+    reg [9:0] glare_counter_high;
+    reg       glare_carry;
+
+    always @(posedge clk) begin
+        if (slot_pulse && frame_start)
+            glare_counter_low <= 10'd0;
+        else if (glare_count_up)
+            glare_counter_low <= glare_counter_low + 10'd1;
+    end
+
+    always @(posedge clk) begin
+        if (slot_pulse && frame_start)
+            glare_carry <= 1'b0;
+        else
+            glare_carry <= glare_count_up && (glare_counter_low == 10'h3ff);
+    end
+
+    always @(posedge clk) begin
+        if (slot_pulse && frame_start)
+            glare_counter_high <= 10'd0;
+        else if (glare_carry)
+            glare_counter_high <= glare_counter_high + 10'd1;
+    end
+
+    wire [19:0] glare_counter = {glare_counter_high, glare_counter_low};
+
+    always @(posedge clk) begin
+        if (rst)
+            glare_held <= 20'd0;
+        else if (glare_publish)
+            glare_held <= glare_counter;
+    end
+
+    always @(posedge clk) begin
+        if (rst)
+            glare_toggle <= 1'b0;
+        else if (glare_publish)
+            glare_toggle <= !glare_toggle;
+    end
+
     wire unused_test_mode = test_mode;
 
 endmodule
diff -ruN a/rtl/npu_ring.v b/rtl/npu_ring.v
--- a/rtl/npu_ring.v
+++ b/rtl/npu_ring.v
@@ -20,6 +20,8 @@
     input  wire        core_rst,
     input  wire        busy,
     input  wire [6:0]  error_set,
+    input  wire [19:0] glare_held,
+    input  wire        glare_toggle,
     output wire [9:0]  line_quads,
     output wire [9:0]  frame_lines,
     output wire [7:0]  threshold,
@@ -64,7 +66,9 @@
         .acknowledge_toggle (acknowledge_toggle),
         .write_refused      (write_refused),
         .status_core        (status),
-        .busy_core          (busy_registered)
+        .busy_core          (busy_registered),
+        .glare_count_core   (glare_held),
+        .glare_toggle_core  (glare_toggle)
     );
 
     // ------------------------------------------------------------------------
diff -ruN a/rtl/npu_ring_node.v b/rtl/npu_ring_node.v
--- a/rtl/npu_ring_node.v
+++ b/rtl/npu_ring_node.v
@@ -20,7 +20,9 @@
     input  wire        acknowledge_toggle,
     input  wire        write_refused,
     input  wire [6:0]  status_core,
-    input  wire        busy_core
+    input  wire        busy_core,
+    input  wire [19:0] glare_count_core,
+    input  wire        glare_toggle_core
 );
 
     // ------------------------------------------------------------------------
@@ -35,6 +37,7 @@
     localparam [7:0] ADDRESS_SCALE_FIRST = 8'h05;
     localparam [7:0] ADDRESS_SCALE_LAST  = 8'h09;
     localparam [7:0] ADDRESS_WEIGHT_ADDR = 8'h10;
+    localparam [7:0] ADDRESS_GLARE_COUNT = 8'h12;
 
     localparam [15:0] ID_MAGIC = 16'h7E4A;
     localparam [7:0]  ID_LANES = LANES[7:0];
@@ -372,6 +375,40 @@
     );
 
     // ------------------------------------------------------------------------
+    // Glare count copy
+    // ------------------------------------------------------------------------
+
+    // The core's held count changes only with its toggle, and then stands
+    // for a whole frame and its flush, (5 W + 16) T core cycles at least.
+    // The copy is taken in the ring_clk cycle after the synchronized toggle
+    // changes, about 23 core cycles after the core's update, so no bit of
+    // the count needs a synchronizer of its own.
+    wire glare_toggle_ring;
+
+    npu_sync u_glare_sync (
+        .clk      (ring_clk),
+        .data_in  (glare_toggle_core),
+        .data_out (glare_toggle_ring)
+    );
+
+    reg glare_toggle_seen;
+
+    always @(posedge ring_clk) begin
+        glare_toggle_seen <= glare_toggle_ring;
+    end
+
+    wire glare_update = (glare_toggle_ring != glare_toggle_seen);
+
+    reg [19:0] glare_count_copy;
+
+    always @(posedge ring_clk) begin
+        if (ring_rst)
+            glare_count_copy <= 20'd0;
+        else if (glare_update)
+            glare_count_copy <= glare_count_core;
+    end
+
+    // ------------------------------------------------------------------------
     // Read value
     // ------------------------------------------------------------------------
 
@@ -391,6 +428,7 @@
             8'h08:               read_value = {11'd0, scale_shift_copy[15 +: 5], scale_mult_copy[48 +: 16]};
             8'h09:               read_value = {11'd0, scale_shift_copy[20 +: 5], scale_mult_copy[64 +: 16]};
             ADDRESS_WEIGHT_ADDR: read_value = {24'd0, weight_address_copy};
+            ADDRESS_GLARE_COUNT: read_value = {12'd0, glare_count_copy};
             default:             read_value = 32'd0;
         endcase
     end
diff -ruN a/rtl/tenaya_npu.v b/rtl/tenaya_npu.v
--- a/rtl/tenaya_npu.v
+++ b/rtl/tenaya_npu.v
@@ -60,6 +60,8 @@
 
     wire        busy;
     wire [5:0]  frame_errors;
+    wire [19:0] glare_held;
+    wire        glare_toggle;
     wire [9:0]  cfg_line_quads;
     wire [9:0]  cfg_frame_lines;
     wire [7:0]  cfg_threshold;
@@ -82,6 +84,8 @@
         .core_rst        (core_rst),
         .busy            (busy),
         .error_set       ({1'b0, frame_errors}),
+        .glare_held      (glare_held),
+        .glare_toggle    (glare_toggle),
         .line_quads      (cfg_line_quads),
         .frame_lines     (cfg_frame_lines),
         .threshold       (cfg_threshold),
@@ -209,7 +213,9 @@
         .k_previous    (k_previous),
         .out_active    (out_active),
         .out_first     (out_first),
-        .out_line_end  (out_line_end)
+        .out_line_end  (out_line_end),
+        .glare_held    (glare_held),
+        .glare_toggle  (glare_toggle)
     );
 
     // =======================================================================
