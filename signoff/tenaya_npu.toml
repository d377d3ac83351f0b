# =============================================================================
# tenaya_npu.toml : sign-off configuration of the flat block
# =============================================================================

include = "signoff/tenaya_npu.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/tenaya_npu.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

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
