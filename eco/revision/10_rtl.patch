diff -ruN a/rtl/npu_ring_node.v b/rtl/npu_ring_node.v
--- a/rtl/npu_ring_node.v
+++ b/rtl/npu_ring_node.v
@@ -38,11 +38,16 @@
     localparam [7:0] ADDRESS_SCALE_LAST  = 8'h09;
     localparam [7:0] ADDRESS_WEIGHT_ADDR = 8'h10;
     localparam [7:0] ADDRESS_GLARE_COUNT = 8'h12;
+    localparam [7:0] ADDRESS_REVISION    = 8'h13;
 
     localparam [15:0] ID_MAGIC = 16'h7E4A;
     localparam [7:0]  ID_LANES = LANES[7:0];
     localparam [7:0]  ID_QI    = QI[7:0];
 
+    // Metal revision of the base layers. A revision is made from spare
+    // cells, so a later one rewrites only the bits that differ from this.
+    localparam [3:0] METAL_REVISION = 4'd1;
+
     localparam [2:0] PACKET_BYTES = 3'd6;
 
     // ------------------------------------------------------------------------
@@ -429,6 +434,7 @@
             8'h09:               read_value = {11'd0, scale_shift_copy[20 +: 5], scale_mult_copy[64 +: 16]};
             ADDRESS_WEIGHT_ADDR: read_value = {24'd0, weight_address_copy};
             ADDRESS_GLARE_COUNT: read_value = {12'd0, glare_count_copy};
+            ADDRESS_REVISION:    read_value = {28'd0, METAL_REVISION};
             default:             read_value = 32'd0;
         endcase
     end
