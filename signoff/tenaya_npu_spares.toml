# =============================================================================
# tenaya_npu_spares.toml : sign-off configuration of release 1.3, spare cells
# added to release 1.2's final layout
# =============================================================================

# The same locked limits as release 1.1 and 1.2. The function is release
# 1.2's: the design is its patched copy and files.synth its synthesis (the
# spares are a layout addition, with no RTL). The layout is the spare
# stages' final layout (tools/spares.mk, flow/eco_spares/).
include = "signoff/tenaya_npu.limits.toml"
design  = "build/eco/glare_count/src/design.json"

[files]
synth = "build/eco/glare_count/synth/tenaya_npu.v"
def   = "build/eco/spares/flow/final.def"
gds   = "build/eco/spares/flow/final.gds"

# =============================================================================
# Modes
# =============================================================================

# One SDC serves both; it reads the mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["constraints/tenaya_npu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tenaya_npu.sdc"]

# =============================================================================
# Port budgets beyond the specification's
# =============================================================================

# The scan ports have no functional budget in the specification. The chains
# are clocked in operation too, so their ports keep 200 ps, about 30% of
# the core period, against clk (ring_clk for chain 15).
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.2]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.2]

# =============================================================================
# SRAM macros
# =============================================================================

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

# The kit ships no model of this one.
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties the scan outputs low"

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "with test_mode at 0 the bypass cells pass only the synchronized resets, so rst_n reaches only the first stage of u_reset's ring_clk synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.u_ring_reset_sync.stage2*", "u_reset.u_core_reset_sync.stage2*"]
reason = "the core's release follows the ring's, and the ring sees the core's release, each through two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_node.request_toggle*", "u_ring.u_regs.acknowledge_toggle*"]
reason = "request and acknowledge toggles of the ring write handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_regs.status*", "u_ring.u_regs.busy_registered*"]
reason = "sticky status bits and the busy flag, each read in the ring domain through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_node.hold_address*", "u_ring.u_node.hold_data*"]
reason = "held in the ring domain from the request toggle until the acknowledge returns; sampled only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_regs.write_refused*"]
reason = "written one clk period after the acknowledge toggles, and read only under the synchronized acknowledge, at least two ring_clk edges after the toggle"

# The count crosses as held data: the core's held register changes only with
# its toggle, and the ring domain copies it on the synchronized toggle's
# edge (Tenaya-NPU block specification, section 6.5).
[[crossing]]
scheme = "synchroniser"
from   = ["u_mask.glare_toggle*"]
reason = "update toggle of the glare count, read in the ring domain through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_mask.glare_held*"]
reason = "held from one frame's publish to the next, at least (5 W + 16) T core cycles; copied in the ring domain only on the synchronized toggle's edge"

# =============================================================================
# GLARE_COUNT runs of the patched bench
# =============================================================================

# design.json allows twelve runs, all taken by the locked bench's runs; the
# patched bench adds the register's checks to workload and twoframe, and
# runs these five of its own besides. They count for coverage and mutants.
[[extra_bench]]
top       = "tenaya_npu_tb"
files     = ["build/eco/glare_count/src/tb/tenaya_npu_tb.sv"]
plusargs  = ["+test=glare_values", "+test=glare_errors", "+test=glare_edges",
             "+test=glare_races", "+test=glare_reset"]
timescale = "1ns/1ps"

# =============================================================================
# Frozen: release 1.2's final layout is the start
# =============================================================================

# No cell of release 1.2 moves, changes master or is removed; pins, outline
# and the clock tree stay; M8 and M9 carry only the power straps. The
# spare flip-flops' clock pins, tied low, count as added clock sinks.
[frozen]
start  = "build/eco/glare_count/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
# The except list is written from the placement stage's list
# (build/eco/spares/flow/spare_cells.txt) by scripts/spares_frozen_except.py;
# make spares-frozen-check compares them.
except = [
    # begin: written by scripts/spares_frozen_except.py
    # Spare flip-flops: CLK tied low through the group's TIELO, on no
    # chain; each counts as a new clock sink.
    "spare_g1_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g2_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g3_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g4_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g5_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g6_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g7_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g8_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g9_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g10_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g11_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g12_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g13_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g14_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g15_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g16_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g17_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g18_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g19_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g20_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g21_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g22_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g23_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g24_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g25_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g26_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g27_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g28_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g29_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g30_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g31_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g32_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g33_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g34_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g35_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g36_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g37_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g38_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g39_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g40_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g41_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g42_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g43_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g44_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g45_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g46_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g47_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g48_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g49_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g50_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g51_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g52_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g53_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g54_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g55_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g56_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g57_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g58_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g59_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g60_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g61_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g62_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g63_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g64_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g65_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g66_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g67_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g68_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g69_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g70_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    "spare_g71_sdfh_1",  # SDFHx1_ASAP7_75t_L, CLK tied low
    # end: written by scripts/spares_frozen_except.py
]
reason = "release 1.3 adds only spare cells and their tie cells; the spare flip-flops' clock pins are tied low through their group's TIELO and join no tree"

# =============================================================================
# Targets of release 1.3, against release 1.2 (full_09)
# =============================================================================

[[goal]]
figure = "cells_added"          # plan: about 1,000 spares and ties
max = 1200

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"       # both modes, at SS
min = 0.015

[[goal]]
figure = "hold_slack_ns"        # at FF, as releases 1.1 and 1.2
min = 0.0073
