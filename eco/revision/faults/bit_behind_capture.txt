# =============================================================================
# bit_behind_capture.txt : a faulty copy of the revision's change list
# =============================================================================
#
# The set bit joins behind read_word's capture, on the register's output
# into the read-byte mux (u_ring._2090_/A2), instead of ahead of it at the
# D pin. The register then never holds the bit; the byte sent shows it
# whenever packet_address is 8'h13. eqcheck's register pairing and
# sign-off's equiv must both fail on this list (Tenaya-NPU architecture,
# section 25, item 5).
#
# Taps: eco_glare_u_ring._0933_ (a7..a4 == 4'b0001), eco_glare_u_ring._0932_
# (a3..a2 == 2'b00), u_ring._0122_ (!a1), u_ring._0121_ (!a0), u_ring._0377_
# (QN of read_word[0]). Every tap's wiring lies on M1 to M4.

net fault_upper_bits_n
net fault_lower_bits_n
net fault_address_is_13
net fault_read_word_0
net fault_read_word_0_n

# packet_address == 8'h13, as NOR(NAND(upper), !a1 | !a0)
connect spare_g70_nand2_1 A  eco_glare_u_ring._0933_
connect spare_g70_nand2_1 B  eco_glare_u_ring._0932_
connect spare_g70_nand2_1 Y  fault_upper_bits_n
connect spare_g70_ao32_1  A1 u_ring._0122_
connect spare_g70_ao32_1  A2 spare_g70_hi
connect spare_g70_ao32_1  A3 spare_g70_hi
connect spare_g70_ao32_1  B1 u_ring._0121_
connect spare_g70_ao32_1  B2 spare_g70_hi
connect spare_g70_ao32_1  Y  fault_lower_bits_n
connect spare_g70_nor2_1  A  fault_upper_bits_n
connect spare_g70_nor2_1  B  fault_lower_bits_n
connect spare_g70_nor2_1  Y  fault_address_is_13

# !(read_word[0] | address_is_13) in place of read_word[0]'s QN at the mux
connect spare_g70_inv_1   A  u_ring._0377_
connect spare_g70_inv_1   Y  fault_read_word_0
connect spare_g70_nor2_2  A  fault_read_word_0
connect spare_g70_nor2_2  B  fault_address_is_13
connect spare_g70_nor2_2  Y  fault_read_word_0_n
connect u_ring._2090_     A2 fault_read_word_0_n
