# =============================================================================
# tenaya_npu_glare_count.toml : sign-off configuration of release 1.2, the
# functional ECO glare_count (register GLARE_COUNT) on release 1.1
# =============================================================================

# The same locked limits as release 1.1. The design is the patched copy that
# make writes (scripts/eco_source.py); the netlists are the ECO's synthesis
# and the ECO stage's final layout (tools/eco.mk, tools/eco_route.mk).
include = "signoff/tenaya_npu.limits.toml"
design  = "build/eco/glare_count/src/design.json"

[files]
synth = "build/eco/glare_count/synth/tenaya_npu.v"
def   = "build/eco/glare_count/flow/final.def"
gds   = "build/eco/glare_count/flow/final.gds"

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
# Frozen: release 1.1's final layout is the start
# =============================================================================

[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
# The except list is written from the patch stage's lists
# (build/eco/glare_count/removed_cells.txt and clock_sinks.txt) by
# scripts/eco_frozen_except.py; make eco-frozen-check compares them.
except = [
    # begin: written by scripts/eco_frozen_except.py
    # Cells swept by the patch stage: no load once the ECO's logic drives
    # their registers.
    "u_ring._2501_",  # NAND2x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[0]: no load after the patch
    "u_ring._2385_",  # AO221x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[10]: no load after the patch
    "u_ring._2388_",  # AO221x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[11]: no load after the patch
    "u_ring._2390_",  # AO221x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[12]: no load after the patch
    "u_ring._2391_",  # AO221x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[13]: no load after the patch
    "u_ring._2393_",  # AO221x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[14]: no load after the patch
    "u_ring._2395_",  # AO221x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[15]: no load after the patch
    "u_ring._2397_",  # AO221x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[16]: no load after the patch
    "u_ring._2400_",  # AO221x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[17]: no load after the patch
    "u_ring._2402_",  # AO221x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[18]: no load after the patch
    "u_ring._2405_",  # AO221x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[19]: no load after the patch
    "u_ring._2503_",  # INVx1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[1]: no load after the patch
    "u_ring._2376_",  # NAND2x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[2]: no load after the patch
    "u_ring._2504_",  # NAND2x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[3]: no load after the patch
    "u_ring._2472_",  # NAND2x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[4]: no load after the patch
    "u_ring._2506_",  # INVx1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[5]: no load after the patch
    "u_ring._2514_",  # NAND2x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[6]: no load after the patch
    "u_ring._2382_",  # INVx1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[7]: no load after the patch
    "u_ring._2523_",  # AO221x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[8]: no load after the patch
    "u_ring._2524_",  # NAND2x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[9]: no load after the patch
    "u_ring._2330_",  # OA211x2_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[0]: no load after the patch
    "u_ring._2372_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[0]: no load after the patch
    "u_ring._2044_",  # AO332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[10]: no load after the patch
    "u_ring._2387_",  # NAND2x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[11]: no load after the patch
    "u_ring._2389_",  # AO332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[12]: no load after the patch
    "u_ring._2045_",  # AO332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[13]: no load after the patch
    "u_ring._2392_",  # AO332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[14]: no load after the patch
    "u_ring._2394_",  # AO332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[15]: no load after the patch
    "u_ring._2396_",  # AO332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[16]: no load after the patch
    "u_ring._2399_",  # NAND2x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[17]: no load after the patch
    "u_ring._2401_",  # AO332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[18]: no load after the patch
    "u_ring._2404_",  # NAND2x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[19]: no load after the patch
    "u_ring._2502_",  # AND5x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[1]: no load after the patch
    "u_ring._2375_",  # OA211x2_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[2]: no load after the patch
    "u_ring._2032_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[2]: no load after the patch
    "u_ring._2332_",  # OA211x2_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[3]: no load after the patch
    "u_ring._2377_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[3]: no load after the patch
    "u_ring._2471_",  # OA211x2_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[4]: no load after the patch
    "u_ring._2036_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[4]: no load after the patch
    "u_ring._2505_",  # AND5x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[5]: no load after the patch
    "u_ring._2507_",  # OA211x2_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[6]: no load after the patch
    "u_ring._2040_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[6]: no load after the patch
    "u_ring._2381_",  # AND3x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[7]: no load after the patch
    "u_ring._2497_",  # NAND2x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[8]: no load after the patch
    "u_ring._2496_",  # OA211x2_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[9]: no load after the patch
    "u_ring._2027_",  # INVx1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[9]: no load after the patch
    "u_ring._2029_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[0]: no load after the patch
    "u_ring._2028_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[0]: no load after the patch
    "u_ring._2386_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[11]: no load after the patch
    "u_ring._2398_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[17]: no load after the patch
    "u_ring._2403_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[19]: no load after the patch
    "u_ring._2031_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[1]: no load after the patch
    "u_ring._2030_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[1]: no load after the patch
    "u_ring._2373_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[1]: no load after the patch
    "u_ring._2331_",  # OR2x2_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[1]: no load after the patch
    "u_ring._2033_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[2]: no load after the patch
    "u_ring._2374_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[2]: no load after the patch
    "u_ring._2035_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[3]: no load after the patch
    "u_ring._2034_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[3]: no load after the patch
    "u_ring._2037_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[4]: no load after the patch
    "u_ring._2378_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[4]: no load after the patch
    "u_ring._2039_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[5]: no load after the patch
    "u_ring._2038_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[5]: no load after the patch
    "u_ring._2379_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[5]: no load after the patch
    "u_ring._2333_",  # OR2x2_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[5]: no load after the patch
    "u_ring._2041_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[6]: no load after the patch
    "u_ring._2146_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[6]: no load after the patch
    "u_ring._2380_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[7]: no load after the patch
    "u_ring._2043_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[7]: no load after the patch
    "u_ring._2042_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[7]: no load after the patch
    "u_ring._2383_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[8]: no load after the patch
    "u_ring._2334_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[8]: no load after the patch
    "u_ring._1938_",  # INVx1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[9]: no load after the patch
    "u_ring._2024_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[9]: no load after the patch
    "u_ring._2384_",  # OA332x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[9]: no load after the patch
    "u_ring._1933_",  # INVx1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[0]: no load after the patch
    "u_ring._1936_",  # INVx1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[0]: no load after the patch
    "u_ring._1988_",  # INVx1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[0]: no load after the patch
    "u_ring._1990_",  # INVx1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[0]: no load after the patch
    "u_ring._1930_",  # INVx1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[0]: no load after the patch
    "u_ring._1997_",  # INVx1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[11]: no load after the patch
    "u_ring._2025_",  # NAND2x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[1]: no load after the patch
    "u_ring._1954_",  # INVx1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[1]: no load after the patch
    "u_ring._2001_",  # INVx1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[1]: no load after the patch
    "rebuffer3724",  # INVx1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[7]: no load after the patch
    "u_ring._1950_",  # AND5x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[1]: no load after the patch
    "u_ring._2000_",  # AND3x1_ASAP7_75t_L: old read logic of u_ring.u_node.read_word[1]: no load after the patch
    # New clock sinks: the ECO's registers and clock gates, each on an
    # ungated leaf of its clock or behind its own new gate.
    "u_mask.glare_carry$_SDFF_PP0_",  # clk, on clknet_leaf_246_clk from clkbuf_leaf_246_clk
    "u_mask.glare_counter_high[0]$_DFFE_PP_",  # clk, on eco_glare_u_mask._0324_ from eco_glare_u_mask.clockgate$_11
    "u_mask.glare_counter_high[1]$_DFFE_PP_",  # clk, on eco_glare_u_mask._0324_ from eco_glare_u_mask.clockgate$_11
    "u_mask.glare_counter_high[2]$_DFFE_PP_",  # clk, on eco_glare_u_mask._0324_ from eco_glare_u_mask.clockgate$_11
    "u_mask.glare_counter_high[3]$_DFFE_PP_",  # clk, on eco_glare_u_mask._0324_ from eco_glare_u_mask.clockgate$_11
    "u_mask.glare_counter_high[4]$_DFFE_PP_",  # clk, on eco_glare_u_mask._0324_ from eco_glare_u_mask.clockgate$_11
    "u_mask.glare_counter_high[5]$_DFFE_PP_",  # clk, on eco_glare_u_mask._0324_ from eco_glare_u_mask.clockgate$_11
    "u_mask.glare_counter_high[6]$_DFFE_PP_",  # clk, on eco_glare_u_mask._0324_ from eco_glare_u_mask.clockgate$_11
    "u_mask.glare_counter_high[7]$_DFFE_PP_",  # clk, on eco_glare_u_mask._0324_ from eco_glare_u_mask.clockgate$_11
    "u_mask.glare_counter_high[8]$_DFFE_PP_",  # clk, on eco_glare_u_mask._0324_ from eco_glare_u_mask.clockgate$_11
    "u_mask.glare_counter_high[9]$_DFFE_PP_",  # clk, on eco_glare_u_mask._0324_ from eco_glare_u_mask.clockgate$_11
    "u_mask.glare_counter_low[0]$_DFFE_PP_",  # clk, on eco_glare_u_mask._0323_ from eco_glare_u_mask.clockgate$_10
    "u_mask.glare_counter_low[1]$_DFFE_PP_",  # clk, on eco_glare_u_mask._0323_ from eco_glare_u_mask.clockgate$_10
    "u_mask.glare_counter_low[2]$_DFFE_PP_",  # clk, on eco_glare_u_mask._0323_ from eco_glare_u_mask.clockgate$_10
    "u_mask.glare_counter_low[3]$_DFFE_PP_",  # clk, on eco_glare_u_mask._0323_ from eco_glare_u_mask.clockgate$_10
    "u_mask.glare_counter_low[4]$_DFFE_PP_",  # clk, on eco_glare_u_mask._0323_ from eco_glare_u_mask.clockgate$_10
    "u_mask.glare_counter_low[5]$_DFFE_PP_",  # clk, on eco_glare_u_mask._0323_ from eco_glare_u_mask.clockgate$_10
    "u_mask.glare_counter_low[6]$_DFFE_PP_",  # clk, on eco_glare_u_mask._0323_ from eco_glare_u_mask.clockgate$_10
    "u_mask.glare_counter_low[7]$_DFFE_PP_",  # clk, on eco_glare_u_mask._0323_ from eco_glare_u_mask.clockgate$_10
    "u_mask.glare_counter_low[8]$_DFFE_PP_",  # clk, on eco_glare_u_mask._0323_ from eco_glare_u_mask.clockgate$_10
    "u_mask.glare_counter_low[9]$_DFFE_PP_",  # clk, on eco_glare_u_mask._0323_ from eco_glare_u_mask.clockgate$_10
    "u_mask.glare_held[0]$_SDFFE_PP0P_",  # clk, on clknet_leaf_253_clk from clkbuf_leaf_253_clk
    "u_mask.glare_held[10]$_SDFFE_PP0P_",  # clk, on clknet_leaf_253_clk from clkbuf_leaf_253_clk
    "u_mask.glare_held[11]$_SDFFE_PP0P_",  # clk, on clknet_leaf_246_clk from clkbuf_leaf_246_clk
    "u_mask.glare_held[12]$_SDFFE_PP0P_",  # clk, on clknet_leaf_246_clk from clkbuf_leaf_246_clk
    "u_mask.glare_held[13]$_SDFFE_PP0P_",  # clk, on clknet_leaf_246_clk from clkbuf_leaf_246_clk
    "u_mask.glare_held[14]$_SDFFE_PP0P_",  # clk, on clknet_leaf_253_clk from clkbuf_leaf_253_clk
    "u_mask.glare_held[15]$_SDFFE_PP0P_",  # clk, on clknet_leaf_253_clk from clkbuf_leaf_253_clk
    "u_mask.glare_held[16]$_SDFFE_PP0P_",  # clk, on clknet_leaf_257_clk from clkbuf_leaf_257_clk
    "u_mask.glare_held[17]$_SDFFE_PP0P_",  # clk, on clknet_leaf_257_clk from clkbuf_leaf_257_clk
    "u_mask.glare_held[18]$_SDFFE_PP0P_",  # clk, on clknet_leaf_257_clk from clkbuf_leaf_257_clk
    "u_mask.glare_held[19]$_SDFFE_PP0P_",  # clk, on clknet_leaf_257_clk from clkbuf_leaf_257_clk
    "u_mask.glare_held[1]$_SDFFE_PP0P_",  # clk, on clknet_leaf_249_clk from clkbuf_leaf_249_clk
    "u_mask.glare_held[2]$_SDFFE_PP0P_",  # clk, on clknet_leaf_249_clk from clkbuf_leaf_249_clk
    "u_mask.glare_held[3]$_SDFFE_PP0P_",  # clk, on clknet_leaf_249_clk from clkbuf_leaf_249_clk
    "u_mask.glare_held[4]$_SDFFE_PP0P_",  # clk, on clknet_leaf_249_clk from clkbuf_leaf_249_clk
    "u_mask.glare_held[5]$_SDFFE_PP0P_",  # clk, on clknet_leaf_248_clk from clkbuf_leaf_248_clk
    "u_mask.glare_held[6]$_SDFFE_PP0P_",  # clk, on clknet_leaf_248_clk from clkbuf_leaf_248_clk
    "u_mask.glare_held[7]$_SDFFE_PP0P_",  # clk, on clknet_leaf_248_clk from clkbuf_leaf_248_clk
    "u_mask.glare_held[8]$_SDFFE_PP0P_",  # clk, on clknet_leaf_248_clk from clkbuf_leaf_248_clk
    "u_mask.glare_held[9]$_SDFFE_PP0P_",  # clk, on clknet_leaf_258_clk from clkbuf_leaf_258_clk
    "u_mask.glare_toggle$_SDFFE_PP0P_",  # clk, on clknet_leaf_245_clk from clkbuf_leaf_245_clk
    "u_mask.h_inside_halo$_DFF_P_",  # clk, on clknet_leaf_258_clk from clkbuf_leaf_258_clk
    "u_mask.h_last$_DFF_P_",  # clk, on clknet_leaf_259_clk from clkbuf_leaf_259_clk
    "u_ring.u_node.glare_count_copy[0]$_SDFFE_PP0P_",  # ring_clk, on clknet_leaf_15_ring_clk from clkbuf_leaf_15_ring_clk
    "u_ring.u_node.glare_count_copy[10]$_SDFFE_PP0P_",  # ring_clk, on clknet_leaf_15_ring_clk from clkbuf_leaf_15_ring_clk
    "u_ring.u_node.glare_count_copy[11]$_SDFFE_PP0P_",  # ring_clk, on clknet_leaf_15_ring_clk from clkbuf_leaf_15_ring_clk
    "u_ring.u_node.glare_count_copy[12]$_SDFFE_PP0P_",  # ring_clk, on clknet_leaf_15_ring_clk from clkbuf_leaf_15_ring_clk
    "u_ring.u_node.glare_count_copy[13]$_SDFFE_PP0P_",  # ring_clk, on clknet_leaf_16_ring_clk from clkbuf_leaf_16_ring_clk
    "u_ring.u_node.glare_count_copy[14]$_SDFFE_PP0P_",  # ring_clk, on clknet_leaf_16_ring_clk from clkbuf_leaf_16_ring_clk
    "u_ring.u_node.glare_count_copy[15]$_SDFFE_PP0P_",  # ring_clk, on clknet_leaf_16_ring_clk from clkbuf_leaf_16_ring_clk
    "u_ring.u_node.glare_count_copy[16]$_SDFFE_PP0P_",  # ring_clk, on clknet_leaf_16_ring_clk from clkbuf_leaf_16_ring_clk
    "u_ring.u_node.glare_count_copy[17]$_SDFFE_PP0P_",  # ring_clk, on clknet_leaf_8_ring_clk from clkbuf_leaf_8_ring_clk
    "u_ring.u_node.glare_count_copy[18]$_SDFFE_PP0P_",  # ring_clk, on clknet_leaf_8_ring_clk from clkbuf_leaf_8_ring_clk
    "u_ring.u_node.glare_count_copy[19]$_SDFFE_PP0P_",  # ring_clk, on clknet_leaf_8_ring_clk from clkbuf_leaf_8_ring_clk
    "u_ring.u_node.glare_count_copy[1]$_SDFFE_PP0P_",  # ring_clk, on clknet_leaf_8_ring_clk from clkbuf_leaf_8_ring_clk
    "u_ring.u_node.glare_count_copy[2]$_SDFFE_PP0P_",  # ring_clk, on clknet_leaf_9_ring_clk from clkbuf_leaf_9_ring_clk
    "u_ring.u_node.glare_count_copy[3]$_SDFFE_PP0P_",  # ring_clk, on clknet_leaf_9_ring_clk from clkbuf_leaf_9_ring_clk
    "u_ring.u_node.glare_count_copy[4]$_SDFFE_PP0P_",  # ring_clk, on clknet_leaf_9_ring_clk from clkbuf_leaf_9_ring_clk
    "u_ring.u_node.glare_count_copy[5]$_SDFFE_PP0P_",  # ring_clk, on clknet_leaf_9_ring_clk from clkbuf_leaf_9_ring_clk
    "u_ring.u_node.glare_count_copy[6]$_SDFFE_PP0P_",  # ring_clk, on clknet_leaf_7_ring_clk from clkbuf_leaf_7_ring_clk
    "u_ring.u_node.glare_count_copy[7]$_SDFFE_PP0P_",  # ring_clk, on clknet_leaf_7_ring_clk from clkbuf_leaf_7_ring_clk
    "u_ring.u_node.glare_count_copy[8]$_SDFFE_PP0P_",  # ring_clk, on clknet_leaf_7_ring_clk from clkbuf_leaf_7_ring_clk
    "u_ring.u_node.glare_count_copy[9]$_SDFFE_PP0P_",  # ring_clk, on clknet_leaf_7_ring_clk from clkbuf_leaf_7_ring_clk
    "u_ring.u_node.glare_toggle_seen$_DFF_P_",  # ring_clk, on clknet_leaf_10_ring_clk from clkbuf_leaf_10_ring_clk
    "u_ring.u_node.u_glare_sync.stage1$_DFF_P_",  # ring_clk, on clknet_leaf_10_ring_clk from clkbuf_leaf_10_ring_clk
    "u_ring.u_node.u_glare_sync.stage2$_DFF_P_",  # ring_clk, on clknet_leaf_10_ring_clk from clkbuf_leaf_10_ring_clk
    "eco_glare_u_mask.clockgate$_10",  # clk, on clknet_leaf_245_clk from clkbuf_leaf_245_clk
    "eco_glare_u_mask.clockgate$_11",  # clk, on clknet_leaf_245_clk from clkbuf_leaf_245_clk
    # end: written by scripts/eco_frozen_except.py
]
reason = "the ECO removes only the gates that its patch leaves without load (release 1.1's read-mux logic of read_word), and adds to the clock tree only its own registers and the two clock gates that synthesis infers for the glare counter's halves"

# =============================================================================
# Targets of release 1.2, against release 1.1 (full_08)
# =============================================================================

[[goal]]
figure = "cells_added"          # plan: about 250
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"       # both modes, at SS
min = 0.015

[[goal]]
figure = "hold_slack_ns"        # at FF, as release 1.1
min = 0.0073
