deliberate test bug: the revision's change list replaced by eco/revision/faults/bit_behind_capture.txt,
which joins the REVISION bit behind read_word's capture; sign-off's equiv must fail on it.
Written by: diff -u a/eco/revision/change_list.txt b/eco/revision/change_list.txt
--- a/eco/revision/change_list.txt	2026-12-24 16:14:56.056691979 +0000
+++ b/eco/revision/change_list.txt	2026-12-24 16:14:56.060179160 +0000
@@ -1,43 +1,42 @@
 # =============================================================================
-# change_list.txt : netlist change of release 1.3.1 (REVISION = 1), on
-# release 1.3's spare cells
+# bit_behind_capture.txt : a faulty copy of the revision's change list
 # =============================================================================
 #
-# Statements, one a line:
-#   net NAME                  a new net
-#   connect INSTANCE PIN NET  INSTANCE/PIN leaves its net and joins NET (an
-#                             existing net, a new net or a group's tie net)
-# Names are as the routed database gives them, without Verilog escapes.
+# The set bit joins behind read_word's capture, on the register's output
+# into the read-byte mux (u_ring._2090_/A2), instead of ahead of it at the
+# D pin. The register then never holds the bit; the byte sent shows it
+# whenever packet_address is 8'h13. eqcheck's register pairing and
+# sign-off's equiv must both fail on this list (Tenaya-NPU architecture,
+# section 25, item 5).
 #
-# Function: read_word[0] of u_ring.u_node takes
-#     read_value[0] | (packet_address == 8'h13)
-# at its capture. read_word's capture enable is its clock gate, so its D
-# pin lies ahead of the enable, and the bit joins there.
-#
-# Taps, from release 1.3's netlist (functions of packet_address, a7..a0):
-#   eco_glare_u_ring._0933_   a7..a4 == 4'b0001
-#   eco_glare_u_ring._0932_   a3..a2 == 2'b00
-#   u_ring._0122_             !a1 (QN of packet_address[1])
-#   u_ring._0121_             !a0 (QN of packet_address[0])
-#   eco_glare_u_ring._1279_   read_value[0] of release 1.2, the old D net
-# Spares of group 70, 6 um above read_word[0] and 10 to 12 um above the
-# address flops and the taps.
-
-net rev1_address_low_ones
-net rev1_read_value_0
+# Taps: eco_glare_u_ring._0933_ (a7..a4 == 4'b0001), eco_glare_u_ring._0932_
+# (a3..a2 == 2'b00), u_ring._0122_ (!a1), u_ring._0121_ (!a0), u_ring._0377_
+# (QN of read_word[0]). Every tap's wiring lies on M1 to M4.
 
-# a1 & a0 = NOR(!a1, !a0)
-connect spare_g70_nor2_1 A  u_ring._0122_
-connect spare_g70_nor2_1 B  u_ring._0121_
-connect spare_g70_nor2_1 Y  rev1_address_low_ones
+net fault_upper_bits_n
+net fault_lower_bits_n
+net fault_address_is_13
+net fault_read_word_0
+net fault_read_word_0_n
 
-# (a7..a4 == 1) & (a3..a2 == 0) & a1 & a0  |  read_value[0] & 1
-connect spare_g70_ao32_1 A1 eco_glare_u_ring._0933_
-connect spare_g70_ao32_1 A2 eco_glare_u_ring._0932_
-connect spare_g70_ao32_1 A3 rev1_address_low_ones
-connect spare_g70_ao32_1 B1 eco_glare_u_ring._1279_
-connect spare_g70_ao32_1 B2 spare_g70_hi
-connect spare_g70_ao32_1 Y  rev1_read_value_0
+# packet_address == 8'h13, as NOR(NAND(upper), !a1 | !a0)
+connect spare_g70_nand2_1 A  eco_glare_u_ring._0933_
+connect spare_g70_nand2_1 B  eco_glare_u_ring._0932_
+connect spare_g70_nand2_1 Y  fault_upper_bits_n
+connect spare_g70_ao32_1  A1 u_ring._0122_
+connect spare_g70_ao32_1  A2 spare_g70_hi
+connect spare_g70_ao32_1  A3 spare_g70_hi
+connect spare_g70_ao32_1  B1 u_ring._0121_
+connect spare_g70_ao32_1  B2 spare_g70_hi
+connect spare_g70_ao32_1  Y  fault_lower_bits_n
+connect spare_g70_nor2_1  A  fault_upper_bits_n
+connect spare_g70_nor2_1  B  fault_lower_bits_n
+connect spare_g70_nor2_1  Y  fault_address_is_13
 
-# The read word's bit 0 takes the new value
-connect u_ring.u_node.read_word[0]$_DFFE_PP_ D rev1_read_value_0
+# !(read_word[0] | address_is_13) in place of read_word[0]'s QN at the mux
+connect spare_g70_inv_1   A  u_ring._0377_
+connect spare_g70_inv_1   Y  fault_read_word_0
+connect spare_g70_nor2_2  A  fault_read_word_0
+connect spare_g70_nor2_2  B  fault_address_is_13
+connect spare_g70_nor2_2  Y  fault_read_word_0_n
+connect u_ring._2090_     A2 fault_read_word_0_n
