# =============================================================================
# tenaya_npu_revision.toml : sign-off configuration of release 1.3.1, the
# metal-only revision of release 1.3 that adds the REVISION register
# =============================================================================

# The same locked limits as releases 1.1 to 1.3. The function is the
# revision's patched copy (release 1.2's patches, then the revision's) and
# files.synth its synthesis with release 1.1's script and settings. The
# layout is the revision stage's final layout (tools/revision_flow.mk,
# flow/eco_metal/), release 1.3's layout with the change list of
# eco/revision/change_list.txt.
include = "signoff/tenaya_npu.limits.toml"
design  = "build/eco/revision/src/design.json"

# The layout's files; the fault runs of the revision name another layout
# with -D (tools/revision_checks.mk).
[vars]
revision_def = "build/eco/revision/flow/final.def"
revision_gds = "build/eco/revision/flow/final.gds"

[files]
synth = "build/eco/revision/synth/tenaya_npu.v"
def   = "$revision_def"
gds   = "$revision_gds"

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
# Extra runs of the patched bench
# =============================================================================

# design.json allows twelve runs, all taken by the locked bench's runs. The
# patched bench reads REVISION and its neighbours in one of them; these
# runs of its own count for coverage and mutants: release 1.2's
# GLARE_COUNT runs and the revision's address sweep.
[[extra_bench]]
top       = "tenaya_npu_tb"
files     = ["build/eco/revision/src/tb/tenaya_npu_tb.sv"]
plusargs  = ["+test=glare_values", "+test=glare_errors", "+test=glare_edges",
             "+test=glare_races", "+test=glare_reset", "+test=revision_sweep"]
timescale = "1ns/1ps"

# =============================================================================
# Frozen: release 1.3's final layout is the start
# =============================================================================

# A metal-only revision: the same cells in the same places, fill included;
# pins, pin order, outline and the clock tree kept; every wire and via from
# V4 up to M9 held. The change list's nets change on M1 to M4 only.
[frozen]
start  = "build/eco/spares/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.3.1 changes metal on M1 to M4 and vias V1 to V3 only; no cell is added, removed, resized or moved"

# =============================================================================
# Targets of release 1.3.1, against release 1.3 (full_10)
# =============================================================================

[[goal]]
figure = "cells_added"
max = 0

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
figure = "hold_slack_ns"        # at FF, as releases 1.1 to 1.3
min = 0.0073

# =============================================================================
# Fault of the revision flow
# =============================================================================

# The REVISION bit joined behind read_word's capture (on the register's
# output into the read-byte mux) changes no port, so no bench run can catch
# it; register pairing must (Tenaya-NPU architecture, section 25, item 5).
# The patch swaps in the faulty change list, and the build remakes the
# revision's layout from release 1.3's final database.
[[fault]]
patch = "eco/revision/faults/bit_behind_capture.patch"
build = "make revision-final"
fails = "equiv"
needs = ["build/eco/spares/flow/final.def", "build/eco/spares/flow/final.odb"]
