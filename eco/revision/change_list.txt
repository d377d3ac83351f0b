# =============================================================================
# change_list.txt : netlist change of release 1.3.1 (REVISION = 1), on
# release 1.3's spare cells
# =============================================================================
#
# Statements, one a line:
#   net NAME                  a new net
#   connect INSTANCE PIN NET  INSTANCE/PIN leaves its net and joins NET (an
#                             existing net, a new net or a group's tie net)
# Names are as the routed database gives them, without Verilog escapes.
#
# Function: read_word[0] of u_ring.u_node takes
#     read_value[0] | (packet_address == 8'h13)
# at its capture. read_word's capture enable is its clock gate, so its D
# pin lies ahead of the enable, and the bit joins there.
#
# Taps, from release 1.3's netlist (functions of packet_address, a7..a0):
#   eco_glare_u_ring._0933_   a7..a4 == 4'b0001
#   eco_glare_u_ring._0932_   a3..a2 == 2'b00
#   u_ring._0122_             !a1 (QN of packet_address[1])
#   u_ring._0121_             !a0 (QN of packet_address[0])
#   eco_glare_u_ring._1279_   read_value[0] of release 1.2, the old D net
# Spares of group 70, 6 um above read_word[0] and 10 to 12 um above the
# address flops and the taps.

net rev1_address_low_ones
net rev1_read_value_0

# a1 & a0 = NOR(!a1, !a0)
connect spare_g70_nor2_1 A  u_ring._0122_
connect spare_g70_nor2_1 B  u_ring._0121_
connect spare_g70_nor2_1 Y  rev1_address_low_ones

# (a7..a4 == 1) & (a3..a2 == 0) & a1 & a0  |  read_value[0] & 1
connect spare_g70_ao32_1 A1 eco_glare_u_ring._0933_
connect spare_g70_ao32_1 A2 eco_glare_u_ring._0932_
connect spare_g70_ao32_1 A3 rev1_address_low_ones
connect spare_g70_ao32_1 B1 eco_glare_u_ring._1279_
connect spare_g70_ao32_1 B2 spare_g70_hi
connect spare_g70_ao32_1 Y  rev1_read_value_0

# The read word's bit 0 takes the new value
connect u_ring.u_node.read_word[0]$_DFFE_PP_ D rev1_read_value_0
