# Tenaya-NPU

`tenaya_npu` is an endoscope video enhancement engine: a partial-convolution
CNN for joint demosaic, denoise and glare inpainting, built as a flat ASAP7
hard macro clocked at 1.485 GHz. It takes one 1920x1080 quadrant of a 4K60
frame as packed RGGB quads on an AXI4-Stream input and returns four RGB
pixels for every active quad. A 3x3 segmentation head finds glare, and four
3x3 partial-convolution layers fill it in. Ten MAC lanes share one static
schedule around an operand register file, with nine line-buffer SRAMs and
two weight SRAMs. A daisy-chained register ring on its own 200 MHz clock
configures it. From release 1.2 the ring also reads GLARE_COUNT, the glare
area of the last frame, added as a functional ECO on release 1.1's layout.
Release 1.3 adds 923 spare cells in 71 groups to release 1.2's layout, so
that a fix found in the chip's bring-up can be made in metal and via masks
only. Release 1.3.1 is the first such metal-only revision: the read-only
register REVISION (0x13) reads 1, built from two of release 1.3's spares
and 71.6 um of new wire on M2 to M4.

![Release 1.3.1's routed layout: line-buffer macros along the north and south edges, compute core in the east; the two spares that release 1.3.1 uses and its nine changed nets marked at the north edge, above the ring node (make revision-picture)](doc/layout.png)

## Targets and results

The releases, each named by its commit:

1. Release 1.0: commit 224ea61. Its layout is that of RTL and flow of
   commit 81e526f; 224ea61 adds the run records and the bench that the
   sign-off lock holds (see "Releases" below).
2. Release 1.1: commit 8ec472a. Its layout is
   that of commit f188439: the same RTL, bench and outline, with clock
   gating of held registers, scan chains stitched again by clock tree,
   and a new placement.
3. Release 1.2: commit 2301cdc, signed off from a clean checkout in
   full_09; later commits add the layout picture and the records. Release 1.1's layout with the register
   GLARE_COUNT (0x12) added by a functional ECO: release 1.1's RTL,
   bench and scripts stay as they are, and make applies the patches of
   eco/glare_count/ to a copy and the ECO stage to release 1.1's final
   database. Its figures are in a table of their own below.
4. Release 1.3: commit 18aada4, signed off from a clean checkout in
   full_10 with releases 1.1 and 1.2. Release 1.2's layout with 71 spare
   groups (923 cells) placed on its free sites and only their tie nets
   routed: no cell or wire of release 1.2 changes. Its figures are in a
   table of their own below.
5. Release 1.3.1: commit a971c23, signed off from a clean checkout in
   full_11 with releases 1.1, 1.2 and 1.3; later commits add records and
   change scripts without changing the final DEF. Release 1.3's layout
   with a change list on its spares: no cell added, removed, resized or
   moved, and no shape from V4 up changed. Its figures are in a table of
   their own below.

The runs that gave the figures:

| run | command | commit | record |
|---|---|---|---|
| full_05 | `make signoff` on a clean checkout; SIGNOFF PASS, 29 checks | 9b1b97e (layout of 81e526f) | runs/release_01.rst |
| full_06 | `make signoff SIGNOFF_FLAGS=--record` on a clean checkout, another machine; SIGNOFF PASS, same netlists as full_05 | 417d510 (layout of 81e526f) | runs/rebuild_01.rst |
| handoff_02 | `make handoff`, `make target-reports` | 81e526f | runs/handoff_02.rst |
| power_01 | `scripts/power_breakdown.py` on sign-off's power table of a clean checkout | 224ea61 | runs/power_01.rst |
| full_08 | `make signoff SIGNOFF_FLAGS=--record` on a clean checkout; SIGNOFF PASS, 28 checks; wrote runs/signoff.csv | f188439 | runs/release_02.rst |
| release_08 | `signoff run signoff/tenaya_npu.toml --release -j 4` on the build of full_08 | f188439 | runs/release_02.rst |
| handoff_08 | `make -j 2 handoff` and `make target-reports` on the build of full_08 | f188439 | runs/release_02.rst |
| ci_08 | `.ci/run` on a clean clone with an empty HOME; exit 0 in 18.1 min | 8ec472a | runs/release_02.rst |

Figures that rest on the abstract SRAM models (typical view only, 10%
derate) are estimates.

| target | specification | release 1.0 | release 1.1 | source (1.0; 1.1) |
|---|---|---|---|---|
| Function | bit-exact to the reference model | 12 of 12 bench runs exact; gate simulation 24 of 24 | 12 of 12; gate simulation 24 of 24 | full_05; full_08 |
| Throughput | one quad every 42 cycles at most | 34 cycles | 34 cycles | bench workload |
| Latency | at most 13,056 cycles at 64-quad lines | 12,733 cycles, spread 0 | 12,733 cycles, spread 0 | bench workload |
| Coverage | 90% of lines and branches | 99.88% lines, 99.60% branches | 99.88%, 99.60% | full_05; full_08 |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | full_05; full_08 |
| Equivalence | final netlist equal to the RTL | sign-off's equiv and rtl pass; eqcheck proof in both steps | the same, with gatesyn's hints and cloned gates | full_05; full_08 and `make equivalence` at f188439 |
| Core clock setup | 1.485 GHz at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | +27.1 ps at SS, +131.4 at TT, +177.4 at FF (func); +471.9 at SS (shift) | +26.9 ps at SS, +115.4 at TT, +148.9 at FF (func); +465.1 at SS (shift) | full_05; full_08 |
| Hold | met at FF, 8 ps uncertainty | +7.3 ps at FF, +11.7 at TT, +14.4 at SS | +9.1 ps at FF, +14.6 at TT, +24.8 at SS, both modes | full_05; full_08 |
| Ring | 200 MHz, 2.0 ns in and out | met; worst port path +2,806.3 ps | met; worst port path +2,797.1 ps | boundary reports of handoff_02; handoff_08 |
| Stream budgets | 270 ps in (west), 340 ps out (east) | +127.4 ps in, +170.8 ps out at SS | +82.9 ps in, +92.4 ps out at SS | handoff_02; handoff_08 |
| Reset crossing | rst_n only into synchronizers | pass | pass | full_05; full_08 crossings |
| Register-file ports | no negative slack | read +93.6 to +239.2 ps setup SS, +45.9 to +86.2 hold FF; write +128.7 to +364.1 setup, +11.9 to +19.0 hold | read +103.9 to +228.6 setup, +22.8 to +70.0 hold; write +168.5 to +368.9 setup, +13.8 to +18.5 hold | port reports of handoff_02; handoff_08 |
| Overflow over register file and lanes | zero | 0 | 0 | handoff_02; handoff_08 |
| Size | about 82,000 cells | 84,016 synthesized; 96,626 instances final | 72,475 synthesized; 83,864 instances final | full_05, handoff_02; full_08, handoff_08 |
| Cell area | (release 1.1: no growth) | 14,704.1 um2 | 13,823.0 um2 | full_05; full_08 |
| Outline | 1.6:1, 62% start | die 304.56 x 190.35 um; 62.25% at start, 66.90% final | the same die; 60.54% at start against the fixed outline (missed: 62%), 65.35% final | handoff_02; handoff_08 |
| Clock | slew at TT within 60 ps | 27.5 ps; skew 55.2 ps; mean latency 244.4 ps at SS | 27.1 ps; skew 62.2 ps; mean latency 268.7 ps at SS | full_05; full_08 |
| Port-register skew | within 5% of the period (33.7 ps) | 11.6 ps at SS | 25.9 ps at SS | full_05; full_08 |
| Static IR drop | at most 2.5% per rail | 1.53% on VDD, 1.21% on VSS (estimate) | 1.47% on VDD (10.3 mV), 1.17% on VSS (8.2 mV) (estimate) | full_05; full_08 |
| Power | (workload activity) | 122.7 mW at TT, 71.8 mW of it the SRAMs (estimate) | 108.5 mW at TT, 71.8 mW of it the SRAMs (estimate) | full_05; full_08 |
| Standard-cell power | release 1.1: at most 38.0 mW | 50.9 mW | 36.7 mW | power_01; full_08 |
| Delay cells | release 1.1: at most 2,000; at most 200 on shift paths | 4,376; 1,909 chains on shift paths | 2,429 (missed); 53 chains on shift paths | `scripts/hold_cells.py` on the routed netlists of full_05 (81e526f) and full_08 (f188439) |
| Vt mix | SLVT at most 25% of cells | 12.6% of 96,615 cells | 15.7% of 83,853 cells | handoff_02; handoff_08 |
| Scan | full scan, shift at 200 MHz | 15 chains of 1,161 to 1,162 flops on clk, 1 of 330 on ring_clk; every chain flushes | the same chains, stitched in clock-tree order; every chain flushes | `make scan-flush` in ci_05 (fb2fcf1, layout of 81e526f); ci_08 (8ec472a, layout of f188439) |
| DRC and LVS | clean | DRC: 0 markers in the 258 judged rules on 124 of 620 windows, 407 of 620 over 19 draws; LVS pass | DRC: 0 markers in the 258 judged rules on 124 of 620 windows; LVS pass; 0 router markers | full_05, drc_seeds_06; full_08 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 28 checks (record N/A: --record wrote it) | full_05; full_08 |

Standard-cell power by class, at TT on the workload run (mW; power_01
and `make power-report` on full_08):

| class | 1.0 cells | 1.0 mW | 1.1 cells | 1.1 mW |
|---|---|---|---|---|
| flip-flops | 17,754 | 25.972 | 17,754 | 14.308 |
| clock-tree buffers | 916 | 10.942 | 1,413 | 7.978 |
| combinational | 69,970 | 12.835 | 57,997 | 12.837 |
| other buffers | 3,583 | 0.881 | 3,764 | 0.987 |
| delay cells | 4,376 | 0.216 | 2,429 | 0.070 |
| clock gates | 16 | 0.095 | 496 | 0.539 |
| standard cells | 96,615 | 50.941 | 83,853 | 36.718 |

Flip-flop power by unit went from 7.853 to 0.560 mW in u_wgt, 4.481 to
1.914 mW in u_lbc and 1.809 to 0.473 mW in u_seq; the lanes stay at 7.9
mW behind the RTL's own gates. AO32x1 cells went from 14,411 to 8,914.

### Release 1.2: the functional ECO glare_count

Release 1.2's targets stand against release 1.1 (full_08). Sign-off of
its own configuration, signoff/tenaya_npu_glare_count.toml, judges them
with the same locked limits and a `[frozen]` table whose start is release
1.1's final DEF. Runs, each in runs/release_03.rst:

| run | command | commit |
|---|---|---|
| fn_eco | sign-off's design, bench, coverage and mutant checks on the patched design | working tree, RTL patch of 595453f |
| full_09 | `make signoff SIGNOFF_FLAGS=--record` on a clean checkout: both configurations | 2301cdc |
| eco_checks_5 | `make eco-changes eco-equivalence eco-reset-check eco-scan-flush eco-target-reports` | 2301cdc |
| hold_cells_5 | `python3 scripts/hold_cells.py` on the ECO's final netlist | 2301cdc |
| eco_handoff_5 | `make eco-handoff` | 2301cdc |
| drc_seeds_09 | `signoff run signoff/tenaya_npu_glare_count.toml --only drc --seed N`, N = 2 to 5 | 2301cdc |
| drc_seeds_11 | the same, N = 2 to 19, each draw's windows saved to runs/drc_windows_1.2/ with those of full_11's default draw (a971c23) | bee6528 (layout of 2301cdc) |
| ci_09 | `.ci/run` on a clean clone with an empty HOME; exit 0 in 59 min | 76a91fe |

| target | release 1.2 goal | release 1.1 | release 1.2 | source (1.2) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS in both configurations from one clean checkout, lock passing | SIGNOFF PASS | SIGNOFF PASS in both from one clean checkout: tenaya_npu 28 checks passed, tenaya_npu_glare_count 29; lock passing | full_09 |
| Frozen start | `[frozen]` passes; 0 cells moved; at most 600 cells added (plan: about 250) | | passes (9 of 9 items): 0 cells moved; 451 cells added; the 87 removed cells and 69 new clock sinks listed in its except list | full_09 |
| Cells added, removed, resized; nets rerouted | reported | | 451 added (67 flip-flops, 2 clock gates, 257 logic gates, 109 inverters, 16 buffers); 87 removed (the old read mux's gates, each listed); 0 resized; nets rerouted: 1,133 by sign-off's count, 595 by the project's (which compares each net's routed segments in the DEF) | full_09 (`frozen`); eco_checks_5 (`scripts/eco_changes.py`) |
| Setup at SS | at least +15 ps in both modes | +26.9 ps (func), +465.1 ps (shift) | +26.9 ps (func), +459.2 ps (shift) at SS; +115.4 at TT, +148.9 at FF (func) | full_09 |
| Hold at FF | at least +7.3 ps | +9.1 ps | +8.7 ps at FF, +14.6 at TT, +24.8 at SS, both modes | full_09 |
| Standard-cell power at TT | at most 38.0 mW | 36.7 mW | 36.8 mW (108.6 mW with the SRAMs' 71.8 mW) | `make power-report` on full_09 |
| Equivalence | eqcheck proof in both steps; sign-off's equiv and rtl pass | pass | proof in both steps (step 2 with gates as enables); equiv and rtl pass | eco_checks_5; full_09 |
| Function | patched bench passes; coverage and mutant bars hold | 12 of 12; 99.88%, 99.60%; 28/30, 18/20 | 12 of 12 runs and 5 GLARE_COUNT runs; gate simulation 24 of 24; coverage 99.88% lines, 99.62% branches; mutants 28 of 30, 19 of 20 | full_09 |
| Scan and reset | every chain flushes; four-state reset check passes | pass | 15 chains of 1,164 to 1,165 flops on clk, 1 of 353 on ring_clk; every chain flushes; reset check passes on the patched RTL and on the ECO netlist | eco_checks_5 |
| Register-file ports | no negative slack, zero overflow | read +103.9 to +228.6 ps setup, hold +22.8 to +70.0 ps; 0 | read +103.8 to +228.6 ps setup, +22.8 to +70.0 ps hold; write +168.6 to +368.9 setup, +13.8 to +18.5 hold; 0 tracks over | eco_checks_5 |
| IR drop | at most 2.5% per rail | 1.47%, 1.17% | 1.47% on VDD (10.3 mV), 1.17% on VSS (estimate) | full_09 |
| Vt mix | SLVT at most 25% | 15.7% | 15.6% of 84,217 cells | eco_checks_5 |
| Port-register skew | within 33.7 ps | 25.9 ps at SS | 25.8 ps at SS; clock slew 32.3 ps at TT | full_09 |
| Outline | die 304.56 x 190.35 um, fixed | the same | the same; 65.44% final utilization | eco_checks_5 |
| Delay cells | reported against 2,429 | 2,429 | 2,429 (the ECO added none) | hold_cells_5 |
| DRC | draws whose union covers at least the 407 windows of release 1.0 | 3 draws | 0 markers in the 258 judged rules in each of 19 draws (the default draw and seeds 2 to 19); their union 414 of 620 windows (`make eco-drc-windows`). full_09 and seeds 2 to 5 had reached 314 | full_11 (default draw), drc_seeds_11 (seeds 2 to 19), runs/release_05.rst section 8 |

### Release 1.3: spare cells on release 1.2's layout

Runs (runs/release_04.rst):

| run | command | commit |
|---|---|---|
| full_10 | `make signoff SIGNOFF_FLAGS=--record` on a clean checkout: the three configurations | 18aada4 |
| spares_layout_1 | `signoff run signoff/tenaya_npu_spares.toml --only frozen,placement,routing,slack` | 7b4eb08 |
| spares_checks_2 | `make spares-checks` (spare report, changes, except list, eqcheck, scan flush, reset check, chain check and restitch, target reports) | 18aada4; port report at 5471180 |
| spares_reach_1 | `make spares-flop-reach` | 7b4eb08 |
| drc_seeds_10 | `signoff run signoff/tenaya_npu_spares.toml --only drc --seed N`, N = 2 to 12 | 18aada4 |
| ci_10, ci_11 | `.ci/run` on a clean clone with an empty HOME: the old order (ae8d602), the new (tools/ci.mk, d306aaa) | |

| target | release 1.3 goal | release 1.2 | release 1.3 | source (1.3) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS for all three configurations from one clean checkout, lock passing | SIGNOFF PASS | SIGNOFF PASS for all three from one clean checkout of 18aada4: tenaya_npu 28 checks, tenaya_npu_glare_count 29, tenaya_npu_spares 29; lock passing | full_10 |
| Frozen start | `[frozen]` passes; 0 moved, removed, resized; at most 1,200 added, each a spare or its tie | | passes (9 of 9 items): 923 cells added, all spares and ties; 0 moved, removed, resized; the 71 spare flip-flops listed as clock sinks; nets rerouted 142, the tie nets | full_10, spares_layout_1 |
| Release 1.2's wires | no changed wire on a release 1.2 net | | 0 nets of release 1.2 with other wiring or pins; 142 tie nets added (971.4 um of centre line) | spares_checks_2 (`scripts/spares_changes.py`) |
| Setup at SS | at least +15 ps in both modes | +26.9 ps (func), +459.2 ps (shift) | +26.9 ps (func), +459.2 ps (shift) at SS; +115.4 at TT, +148.9 at FF (func) | full_10 |
| Hold at FF | at least +7.3 ps | +8.7 ps | +8.7 ps at FF, +14.6 at TT, +24.8 at SS, both modes | full_10 |
| Standard-cell power at TT | at most 38.0 mW; the spares' leakage reported | 36.8 mW | 36.8 mW (108.6 mW with the SRAMs' 71.8 mW); the 923 spares 0.9 uW, all leakage | `make power-report POWER_FLAGS=--spares` on full_10 |
| Register-file ports | no negative slack, zero overflow | read +103.8 to +228.6 ps setup, +22.8 to +70.0 ps hold; 0 | read +103.8 to +228.5 ps setup, +22.8 to +70.0 ps hold; write +168.2 to +368.9 setup, +13.8 to +18.5 hold; 0 tracks over | spares_checks_2 |
| IR drop | at most 2.5% per rail | 1.47%, 1.17% | 1.47% on VDD (10.3 mV), 1.17% on VSS (estimate) | full_10 |
| Vt mix | SLVT at most 25% | 15.6% | 15.4% of 85,140 cells | spares_checks_2 |
| Port-register skew | within 33.7 ps | 25.8 ps at SS | 25.8 ps at SS; clock slew 32.3 ps at TT | full_10 |
| Outline | unchanged; final utilization reported | 65.44% | the same die; 65.61% final utilization | spares_checks_2 |
| Spare report | passes: distance bounds for every type | | types, ties, open outputs and units pass; every type but the flip-flop within its bounds; the flip-flop misses 25 um for 1,768 of 48,922 cells (worst 41.9 um) | spares_checks_2, spares_reach_1 |
| Equivalence and gate simulation | eqcheck proof in both steps; equiv, rtl and gatesim pass | pass | proof in both steps (step 2 on the netlist without the spares); equiv, rtl and gatesim (24 of 24) pass; coverage 99.88%, 99.62%; mutants 28 of 30, 19 of 20 | spares_checks_2, full_10 |
| Scan and reset | every chain flushes; reset check passes | pass | 15 chains of 1,164 to 1,165 flops on clk, 1 of 353 on ring_clk, each flushes; reset check passes on the netlist | spares_checks_2 |
| DRC | every window holding a spare or tie wire judged in at most 12 draws | | 0 markers in each of 12 draws (default and seeds 2 to 12); 102 of the 120 windows that hold a spare or tie wire judged, 18 not (missed) | full_10, drc_seeds_10 |
| CI | 30 minutes | 59 min (ci_09) | 27.7 min (ci_11, exit 0; the old order took 71.5 min in ci_10) | ci_10, ci_11 |

### Release 1.3.1: the REVISION register, metal-only on release 1.3

Runs (runs/release_05.rst; runs/runs.csv):

| run | command | commit |
|---|---|---|
| full_11 | `make signoff SIGNOFF_FLAGS=--record` run step by step on one clean checkout: the builds (four final DEFs equal to full_10's and rev_full1's), the four configurations, then `make -k eco-checks spares-checks revision-checks` | a971c23 |
| rev_full1 | `signoff run signoff/tenaya_npu_revision.toml -j 4 --record` on the working build | 57cd27b |
| rev_checks_1 | `make -k revision-checks` | 57cd27b |
| rev_handoff_1 | `make revision-handoff` | aae59da |
| rev_fault_equiv2 | sign-off's equiv on the faulty change list's layout | 51ed034 |
| rev_drc_seed4 | `signoff run signoff/tenaya_npu_revision.toml --only drc --seed 4` | aae59da |
| ci_12 | `.ci/run` on a clean clone with an empty HOME; exit 0 in 27.2 min; the four final DEFs equal full_10's and rev_full1's | a9ce30f |

| target | release 1.3.1 goal | release 1.3 | release 1.3.1 | source (1.3.1) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS for all four configurations from one clean checkout, lock passing | SIGNOFF PASS (full_10) | SIGNOFF PASS for all four from one clean checkout, lock passing in each: tenaya_npu 28 checks, tenaya_npu_glare_count 29, tenaya_npu_spares 29, tenaya_npu_revision 30 (excerpt runs/signoff_excerpt_full_11.txt); rev_full1 on the working build gave the same for tenaya_npu_revision; full_12 gave the same for all four under the locked limits' 82,000-cell plan (working build of 4dc9cb5, runs/signoff_excerpt_full_12.txt) | full_11, rev_full1, full_12 |
| Frozen start | `[frozen]` with base layers: 0 added, removed, resized, moved; clock tree kept; nothing changed from V4 up | | passes (16 of 16 items): 0 cells added, removed, resized or moved; base layers, clock tree, ports, pins, outline and the 10 layers V4 to M9 unchanged | rev_full1 |
| Change report | names only the change list's nets | | 9 changed nets, all named by the change list; 0 cells, 0 supply shapes and 0 shapes from V4 up changed; 71.6 um of new wire (M2 0.4, M3 60.5, M4 10.7 um) | rev_checks_1 (`scripts/metal_changes.py`) |
| Mask list | nothing below M1 and V0; changed masks among M1 to M4 and V1 to V3 | | 7 of 43 layers changed: M1, V1, M2, V2, M3, V3, M4 | rev_checks_1 (`scripts/mask_list.py`) |
| Setup at SS | at least +15 ps in both modes | +26.9 ps (func), +459.2 ps (shift) | +26.9 ps (func), +459.2 ps (shift); every sink of a changed net at least +4,372.8 ps | rev_full1; `make revision-sink-timing` |
| Hold at FF | at least +7.3 ps | +8.7 ps | +8.7 ps; every sink of a changed net at least +31.0 ps (was +23.2) | rev_full1; `make revision-sink-timing` |
| Standard-cell power at TT | at most 38.0 mW | 36.8 mW | 36.8 mW (108.6 mW with the SRAMs) | `make power-report` on rev_full1 |
| Register-file ports | no negative slack, zero overflow | read +103.8 to +228.5 ps setup, +22.8 to +70.0 ps hold | read +103.8 to +228.5 ps setup, +22.8 to +70.0 ps hold; write +168.2 to +368.9 setup, +13.8 to +18.5 hold; 0 tracks over | rev_checks_1 (runs/port_report_1.3.1.txt) |
| IR drop | at most 2.5% per rail | 1.47%, 1.17% | 1.47% on VDD (10.3 mV), 1.17% on VSS (estimate) | rev_full1 |
| Vt mix | SLVT at most 25% | 15.4% | 15.4% of 85,140 cells | rev_checks_1 |
| Port-register skew | within 33.7 ps | 25.8 ps | 25.8 ps at SS; clock slew 32.3 ps at TT | rev_full1 |
| Outline | unchanged | 65.61% | the same die; 65.61% final utilization | rev_checks_1 |
| Equivalence | eqcheck proof in both steps; equiv, rtl and gatesim pass | pass | proof in both steps (step 2 keeps the 2 used spares and group 70's tie cells); equiv, rtl and gatesim (24 of 24, REVISION read in twoframe) pass | rev_checks_1, rev_full1 |
| Function | bench, coverage and mutant bars; REVISION reads; the faults caught | 12 of 12 | 12 of 12 runs, 5 GLARE_COUNT runs and revision_sweep; coverage 99.88% lines, 99.62% branches (99.8% and 99.4% by the design's own bench); mutants 28 of 30, 19 of 20; decode faults (0x12, 0x17) and the wrong bit fail the bench; the bit behind the capture fails eqcheck and equiv | rev_full1, rev_checks_1, rev_fault_equiv2 |
| Spare report | used spares marked; stock left by type and region | | `spares.csv` marks 2 spares used by 1.3.1; 921 left; the AO32 bound missed for 96 cells (worst 30.21 um) once group 70's is used (listed) | rev_checks_1 |
| DRC | each window holding a changed wire judged in the default draw or up to 11 seeded draws | | 2 windows, (23, 18) and (23, 19): 0 markers in the default draw and in seed 4; both windows judged (seeds 2, 3 and 5 stopped: their draws held neither) | rev_full1, rev_drc_seed4 |
| CI | within 30 minutes; runs the revision's stage, change report and eqcheck | 27.7 min | 27.2 min (ci_12, exit 0); the revision's step (stages, change report, spare outputs, eqcheck) took 1.3 min, from 19.4 to 20.7 min, off the longest path | ci_12 |

![Release 1.3.1: the change's neighbourhood, cells outlined, the two used spares in green and the nine changed nets in yellow (make revision-picture)](doc/layout_revision_detail.png)

The picture at the top shows the same marks on the whole die.

The picture at the top is release 1.3.1's final layout with its change marked (`make revision-picture`). doc/layout_spares.png (`make spares-picture`) marks release 1.3's 923 spares. doc/layout_eco_glare_count.png (`make eco-picture`) marks release 1.2's ECO cells; doc/layout_placement.png (`make layout-picture`) is release 1.1's placement with its density map. Releases 1.2 and 1.3 keep every one of its cells in place.

## Status

Closed:

1. Specification, reference model and the bit-exact RTL of every unit at
   full size, LANES 4 to 10 elaborating; the 960-quad line with the input
   store's spill.
2. Testbench: twelve sign-off runs, every beat checked against the model
   and its latency against the fixed figure. They include rst_n at its
   20 ns minimum in ten running states and in each cycle of a ring
   write's crossing, the interval cap, test mode, and the simultaneous
   requests of *Tenaya-NPU interface*, section 7. `tb/run.sh` adds ten
   seeds from a random start state, and `tb/run.sh breaks` inverts each
   check once (14 of 14 fail as they must). The bench is locked; `signoff
   lock` passes.
3. The flow from synthesis to GDS, with clock gating, scan, clock trees,
   the power grid, an ECO stage that repairs on extracted wires, and the
   hand-off views.
4. Sign-off: every check of full_08 (see the table); runs/signoff.csv.
5. Power recovery (runs/release_02.rst): standard-cell power 50.9 to
   36.7 mW; delay cells on shift paths 1,909 to 53 chains; setup +26.9 ps
   and hold +9.1 ps at sign-off; cell area and instance count down.
6. The register-file port report, the Vt mix, utilization and
   port-register skew on the final layout (handoff_08).
7. eqcheck proves the routed netlist equal to the RTL in two steps
   (runs/equivalence_01.rst; runs/release_02.rst, section 3).
8. Design review findings R1 to R8, S1 to S5 and D1 to D6
   (doc/design_review.rst).
9. Release 1.2: GLARE_COUNT in the specification (section 6.5) and
   doc/interface.rst; the RTL, model, case, bench and unit-test patches in
   eco/glare_count/; the ECO stage on release 1.1's final database; its
   sign-off configuration with a `[frozen]` table; review findings E1 to
   E4. Figures: the release 1.2 table above (runs/release_03.rst).
   DRC: the default draw and seeds 2 to 19 passed (0 markers each) and
   ran 414 of the 620 windows, against the 407 of release 1.0's 19 draws
   (full_11 and drc_seeds_11; `make eco-drc-windows` reads the saved
   lists in runs/drc_windows_1.2/). The six windows that hold the ECO's
   cells are among them.
10. Release 1.3: spare stages on release 1.2's final database
   (flow/eco_spares/, tools/spares.mk); the spare report, change report,
   except list and chain, restitch, equivalence, scan and reset checks of
   its layout; its sign-off configuration with a `[frozen]` table; review
   findings F1 to F6; the spare table in the hand-off views
   (doc/integration.rst, section 8). Figures: the release 1.3 table above
   (runs/release_04.rst).
11. CI as steps side by side (tools/ci.mk): ci_12, `.ci/run` on a clean clone of a9ce30f with an empty HOME, exited 0 in 27.2 min against the 30-minute aim (ci_11, before release 1.3.1's steps: 27.7 min). The longest path is release 1.2's register proofs (9.6 min), ECO stages (2.4 min) and its layout sign-off run (15.0 min). Release 1.3.1's synthesis runs beside release 1.1's flow, and its stages, change report and eqcheck after release 1.3's (1.3 min). ci_12's clean clone built the four final DEFs equal to full_10's and rev_full1's (MD5 afe40bee, 1783fc0b, b2164bd0, 692dfe9a). CI's own run on the landing of bee6528 (ci_13) passed in 25.1 min; ci_14, `.ci/run` on a clean clone of b912027, exited 0 in 27.3 min.
12. Release 1.3.1: the REVISION register in the specification (sections
   6.3 and 6.6) and doc/interface.rst; the RTL, model, bench and unit-test
   patches in eco/revision/; the change list on release 1.3's spares and
   the metal-only stages (flow/eco_metal/, tools/revision_flow.mk); the
   change report, per-sink timing, spare report, mask list, eqcheck with
   the used spares kept, the faulty list refused by eqcheck and sign-off's
   equiv, scan flush, reset check and target reports; its sign-off
   configuration with `[frozen]` base layers and V4 to M9; review findings
   G1 to G5; hand-off with spares.csv and the mask list; how the next
   revision is made (doc/integration.rst, section 9). Figures: the release
   1.3.1 table above (runs/release_05.rst).
13. Sign-off of all four configurations from one clean checkout of
   a971c23 (full_11): SIGNOFF PASS for each, lock passing. Builds 23 min,
   sign-off runs of 65, 64, 65 and 74 min at `-j 4`, one at a time, then
   the project's checks 47 min.
14. Sign-off configuration (commit 8622e00, runs/config_01.rst): the
   locked limits give the planned size of 82,000 cells, so the size check
   allows 123,000 synthesized cells (246,000 before). In cfg_01 the size
   check passed on all four configurations, with 72,313 to 72,747 cells
   judged. The reasons of the write_refused and rst_n crossings now give
   the order that the RTL has, and the crossings check passed on all four
   (9 of 9 items, and 11 of 11 with GLARE_COUNT). The lock passes.
   full_11 ran under the earlier limits (cells = 164000). full_12, `make
   signoff SIGNOFF_FLAGS=--record` on the working build of 4dc9cb5 under
   the new limits, gave SIGNOFF PASS for all four configurations (28, 29,
   29 and 30 checks; 49, 54, 49 and 57 min), with the lock passing, the
   figures of full_11 and runs/signoff.csv unchanged (excerpt
   runs/signoff_excerpt_full_12.txt). The project's checks that follow
   took 35 min; their one failure is the listed spare flip-flop bound.
15. Documents (commit d76e164, runs/function_03.rst): the block
   specification and doc/interface.rst state ten behaviours as the RTL
   has them: the TLAST of a TUSER quad, the lane-step placement, the
   STATUS bits of a quad that breaks several rules or comes in a flush or
   after an error, when an errored frame's slots start, WEIGHT_ADDR's
   reset and wrap, ignored weight words, a write in the last cycle of a
   frame, packets of another length, and the first quad after reset.
   Each was driven at the ports of release 1.3.1's RTL in probe27.

Open and known weaknesses:

1. Delay cells: 2,429 in release 1.1's netlist against the target of at
   most 2,000 (signoff/pending, row targets:delay_cells). 1,656 of the
   1,886 chains lie on register-to-register paths through logic, mostly
   into u_orf, whose registers sit behind the RTL's gates later in the
   tree than the registers that feed them. The best figure, 1,647, came
   from repairing hold only on extracted wires; that layout's ECO crowded
   2 tracks over capacity at u_orf's east edge, which the register-file
   port report does not allow (runs/release_02.rst, sections 5 and 6).
2. Starting utilization: the specification asks for 62% at RTL freeze;
   release 1.0 started at 62.25%. With the hold multiplexers gone,
   release 1.1 starts at 60.54% in the same, fixed outline (signoff/pending,
   row targets:start_utilization). scripts/utilization.py, which held the
   start to 62 +/- 0.5%, now holds the die to the fixed outline and fails
   only above 62.5%: that check was loosened for this release.
3. Four mutants survive (28 of 30 and 18 of 20 caught; the bars are 26
   and 14). Each was read against the RTL and changes no output at the
   ports (runs/function_02.rst, section 4). One of them sits in dead
   logic of `npu_mask` (review row D7), which the RTL keeps.
4. The inferred clock gates take `scan_en` as their test enable, not
   `test_mode` as the RTL's gates do: with `test_mode`, the routed netlist
   failed the bench's test-mode run (full_07). They open for every shift;
   in test mode with `scan_en` low they follow their enables.
5. eqcheck compares with `scan_en` at 0 and with `control_rule: off`:
   scan shift and the crossings are left to the scan flush, the bench and
   sign-off's crossings check. With clock gating, step 1 takes
   `clock_gates: as_enables` and step 2 `cloned_gates: allow`; eqcheck
   marks both as keys whose pass says less.
6. The SRAMs are fakeram abstracts with a typical view only and no drawn
   layout. Timing through them, their power and the IR figures are
   estimates; their 11 cells in the GDS are empty.
7. ASAP7 has no LVS deck: sign-off traced the GDS's metal and vias to the
   cells' pins and extracted no device.
8. The flow's extraction (laypnr's own engine) loads the nets 7.1% more
   than sign-off's extraction of the same layout with the same rules
   (runs/extraction_01.rst, release 1.0). On release 1.1 the flow's worst
   setup is +21.1 ps against sign-off's +26.9 ps.
9. Sign-off's DRC deck runs on a drawn fifth of the die's 10 um windows.
   Release 1.0's layout passed 19 draws (407 of 620 windows,
   runs/rebuild_01.rst). Release 1.1's layout passed the default draw and
   draws 2 and 3 (`--only drc --seed 2` and `3`, 124 windows each; the
   union was not counted).
10. Port-register skew is 25.9 ps at SS against the limit of 33.7 ps
   (11.6 ps in release 1.0): the tree behind the clock gates balances
   coarser.
11. Release 1.2 added 451 cells against the plan's estimate of about 250
   (the limit is 600): the copied cones of the new registers are about
   345 cells and the copied read mux about 137, less 94 cone cells that
   start cells already computed. The RTL patch has 67 new flops against
   the plan's 64: the counter's registered carry and two flags that take
   compares off the commit's paths, each added after the ECO's placed
   timing missed (-237.3 ps, then -58.2 ps at SS).
12. Release 1.2, function: sign-off at a release counts only the design's
   own bench, whose largest count is 661: the counter's carry into its
   upper half is reached only by the extra GLARE_COUNT runs (listed as
   `[[extra_bench]]`), the npu_mask unit bench and the model tests. No
   mutant of the draw fell in the new logic; six faults made by hand were
   each caught by the run meant for them (runs/release_03.rst). The
   assertion that the held count stands while a copy is pending is bound
   in by the patched tb/run.sh and the ring unit test, not by sign-off's
   bench.
13. Release 1.2, eqcheck: step 2 takes the clock gates as enables
   (`clock_gates: as_enables`), since the ECO's synthesis numbers its
   inferred gates anew while the routed netlist keeps release 1.1's
   names; eqcheck marks that key as one whose pass says less.
14. CI: ci_12 met the 30-minute aim (27.2 min) with 2.8 min to spare, on a
   machine with nothing else running; with other work beside it, as in
   ci_09, it will take longer. Its two layout sign-off runs peaked at 17.8
   and 22.3 GB side by side in ci_12.
15. Release 1.3, spare flip-flop distance: 1,768 of the 48,922 cells
   outside the lane fences and the register file lie farther than 25 um
   from a spare flip-flop (worst 41.9 um), in the channel between the SRAM
   rows (signoff/pending, row targets:spare_distance_sdfh). SDFHx1 draws
   M2 on five of its row's seven tracks, and release 1.2's M2 wires, which
   the release may not move, leave no clean spot there: with a flop on
   every free spot, 1,685 would still be over (spares_reach_1). The other
   nine types meet their bounds. In 16 groups the flip-flop stands 6 to
   43 um from the group's other cells, on a tie wire of that length.
16. Release 1.3, full scan: the 71 spare flip-flops are on no chain; their
   D, SI, SE and CLK are tied low. A revision that uses one must stitch it
   or list it outside scan.
17. Release 1.3, eqcheck: step 2 reads a copy of the netlist without the
   spares and their tie nets (`tools/strip_spares.py`). eqcheck 0.14.0
   proves the unstripped netlist too, leaving out registers that nothing
   reads without a message; the strip keeps the proof off that. A spare
   wired into live logic leaves an undriven net in the copy, which eqcheck
   refuses.
18. Release 1.3, register-file port report: its overflow is read from
   release 1.2's database, which holds release 1.1's last full global
   route; release 1.3's database, read from a DEF, keeps no global-route
   markers. The tie nets' own global route had no congested edge.
19. Release 1.3 changed four scripts of releases 1.1 and 1.2 without
   changing their results (runs/release_04.rst, section 8): the restitch
   (spares are no chain members; a port's tail buffers found where repair
   renamed them), the floorplan's chain check, tools/equivalence.sh and
   the port report (an option each). Release 1.1's tree stage reran and
   gave the same database byte for byte.
20. CI runs no sign-off layout check of release 1.3's configuration: a
   third sign-off run beside release 1.1's and 1.2's would not fit in
   memory. In CI, release 1.3 rests on its router check of the whole
   layout, the change report (no wire of release 1.2 changed), the spare
   report, eqcheck, the scan flush and the reset check; `make signoff`
   runs its sign-off in full.
21. Release 1.3, DRC: the default draw and seeds 2 to 12 passed (0
   markers each) and judged 102 of the 120 windows that hold a spare cell
   or tie wire (`make spares-windows`, `scripts/drc_windows.py
   --changed`); 18 were judged by none (signoff/pending, row
   targets:drc_windows_1.3).
22. Release 1.3.1, spare stock: with group 70's AO32 used, 96 cells (90 in
   u_ring) lie more than 25 um from an unused AO32, worst 30.21 um
   (signoff/pending, row targets:spare_stock_1.3.1). The flip-flop's miss
   of item 15 stands.
23. Release 1.3.1, routing: the router reads a changed net's kept wiring
   as its initial routing and may still tear it up. Two versions of the
   faulty change list showed it (runs/release_05.rst, section 6.2): a tie
   net that kept pins beside pins that left it, and taps whose wiring runs
   on M5, which the router rerouted whole on M2 to M4. The splice fails
   the stage then; a tap must keep to M1 to M4.
24. Release 1.3.1, bench: at the top level the first write after a reset
   gets its done bit after the core is ready, so the bench checks that a
   write to REVISION gets the same done bit as one to ID; the done-clear
   case itself is in the ring unit test only.
25. CI runs no sign-off layout check of release 1.3.1, as of release 1.3
   (item 20); it runs the revision's stages, change report and eqcheck.
   The sign-off layout checks run in `make signoff`.
26. Release 1.3.1, per-sink timing: the project's own extraction
   (`scripts/metal_sink_timing.tcl`, couplings written and read back as
   SPEF), one corner and one mode a session; sign-off times the whole
   layout, not these sinks one by one.
27. Sign-off's crossings check judges structure only. The reasons of the
   qualified crossings (hold_address and hold_data, write_refused,
   glare_held) were read against the RTL (runs/config_01.rst, section 3)
   and are not checked by a tool.
28. `make -j 2 final eco-final` on an empty build folder stops at once:
   `build/flow/final.odb`, which the ECO stage writes, has no rule of its
   own. `make signoff` at `-j 1` builds the targets in order.
29. probe27, the bench behind the documents' ten behaviours, is not in
   the project, and CI does not run it (runs/function_03.rst, section 4).

## Releases

Release 1.0 is commit 224ea61. Its layout is that of commit 81e526f,
signed off in full_05 (commit 9b1b97e) and again in full_06 (commit
417d510, runs/rebuild_01.rst) with the same synthesized and routed
netlists. A tag `v1.0` on commit d6242ee was named as release 1.0 before;
the repository holds no tags. d6242ee has the same RTL and flow, and the
bench before a refactor that merged its two clock-edge searches; the
sign-off lock holds the later bench, so 224ea61 is the commit that builds
and signs off today. To rebuild release 1.0:

    git checkout 224ea61
    make signoff        # from an empty build/; SIGNOFF PASS (full_06)
    make handoff

Release 1.1 is commit 8ec472a, which adds runs/release_02.rst; its
layout is that of commit f188439. The later commits change documents
and run records, and one moves two flow procedures into flow/common.tcl;
the flow rebuilt after that move gives the same routed netlist and DEF
as full_08 (MD5 340f41e4... and afe40bee...).

1. Signed off: `make signoff SIGNOFF_FLAGS=--record` on a clean checkout
   of f188439 (full_08) gave SIGNOFF PASS and wrote runs/signoff.csv.
   `signoff run signoff/tenaya_npu.toml --release` on the same build
   (release_08) gave SIGNOFF PASS with the release bars, 29 checks, none
   left out. signoff/pending is not empty: it holds the project's own
   rows targets:delay_cells and targets:start_utilization, the two
   targets that release 1.1 misses (see "Open and known weaknesses",
   items 1 and 2). Excerpts:
   runs/signoff_excerpt_1.1.txt, runs/port_report_1.1.txt.
2. The project's own checks on that layout pass: scan flush, four-state
   reset check, eqcheck proof in two steps, target reports and the
   register-file port report (working tree of f188439, and `.ci/run`
   on a clean clone: see runs/release_02.rst, section 7).
3. Not signed off, or outside sign-off: the items under "Open and known
   weaknesses" above.
4. Hand-off (`make handoff`, handoff_08): tenaya_npu.gds, tenaya_npu.lef,
   tenaya_npu_ss.lib and tenaya_npu_ff.lib (mode func, one corner a
   session), tenaya_npu.v, tenaya_npu_ss.spef and tenaya_npu_ff.spef,
   tenaya_npu_func.sdc and tenaya_npu_shift.sdc, the port report, the
   boundary, pin and strap tables, and README.txt with the SHA-256 of
   each. doc/integration.rst describes them, with release 1.1's figures.

To rebuild release 1.1: check out its commit and run `make signoff`, then
`make handoff`.

Release 1.2 is commit 2301cdc (full_09). The later commits add
scripts/eco_picture.tcl, doc/layout_eco_glare_count.png, the run records
and documents; none changes what make builds. Its RTL, bench, constraints and flow
scripts are release 1.1's, unchanged; `make` rebuilds release 1.1's
database (the same routed netlist and DEF as full_08), and the ECO is
built on it:

1. `make eco-source` copies rtl/, tb/, model/, tests/cases and
   tests/unit to build/eco/glare_count/src and applies the patches of
   eco/glare_count/ (no fuzz allowed), regenerates the cases with the
   patched generator, and writes a design.json copy.
2. `make eco-synth` synthesizes the patched RTL with release 1.1's script
   and settings; `make eco-registers` lists the registers whose
   next-state logic differs, with a proof for each.
3. `make eco-final` runs the ECO's stages on release 1.1's final
   database (tools/eco.mk, tools/eco_route.mk, flow/eco_glare_count/),
   each saving a database in build/eco/glare_count/flow.
4. `make signoff` runs both configurations, signoff/tenaya_npu.toml and
   signoff/tenaya_npu_glare_count.toml, then the ECO's own checks
   (`make eco-checks`). `make eco-handoff` builds release 1.2's hand-off
   views from the ECO's database.

Signed off: full_09 gave SIGNOFF PASS for both configurations from one
clean checkout of 2301cdc, with the lock passing, and `make eco-checks`
passed (runs/release_03.rst; excerpts runs/signoff_excerpt_1.2.txt and
runs/port_report_1.2.txt). signoff/pending then added the project's row
targets:drc_windows_1.2 to release 1.1's two rows. drc_seeds_11 met that
target on the same layout (414 of 620 windows against 407; `make
eco-drc-windows`), and the row was removed; release 1.1's two rows stand.
To rebuild release 1.2: check out 2301cdc, run `make signoff`, then `make
eco-handoff`.

Release 1.3 is commit 18aada4 (full_10). The later commits let the port
report read its congestion from a named database, list spares.csv in the
hand-off manifest, run CI as steps side by side, sum the spares' power
apart, tidy the placement script (the same final DEF, MD5 b2164bd0...),
and add the records. Releases 1.1's and 1.2's databases are rebuilt as
before (the same DEFs as full_08 and full_09), and the spare stages run on
release 1.2's final database:

1. `make spares-final` writes the group's mix from release 1.2's netlist
   (`scripts/spare_mix.py`) and the groups' points (`scripts/spare_grid.py`),
   places the spares and routes their tie nets with every other net held
   (`flow/eco_spares/place_route.sh`), then lays fill and writes the final
   DEF, netlist, database and GDS in build/eco/spares/flow.
2. `make signoff` runs the three configurations, signoff/tenaya_npu.toml,
   signoff/tenaya_npu_glare_count.toml and signoff/tenaya_npu_spares.toml,
   then `make eco-checks spares-checks`.
3. `make spares-handoff` builds the views of release 1.3 with spares.csv.

Signed off: full_10 gave SIGNOFF PASS for all three configurations from one
clean checkout of 18aada4, with the lock passing (excerpt
runs/signoff_excerpt_1.3.txt, port report runs/port_report_1.3.txt).
Its `make spares-checks` failed on two items: the spare report's
flip-flop distance bound (listed) and the port report, which at 18aada4
refused congestion from release 1.2's database; 5471180 names that
database, and the report then passed (spares_checks_2). signoff/pending
adds targets:spare_distance_sdfh and targets:drc_windows_1.3: release 1.3
is not free of open items. To rebuild release 1.3: check out 18aada4, run
`make signoff`, then `make spares-handoff`.

Release 1.3.1 is commit a971c23 (full_11). The later commits add the run
records, the layout picture and the DRC window lists, and let the change
report read the change list through scripts/change_list.py (the same
report and final DEF, MD5 692dfe9a...). Its build, on top of release
1.3's:

1. `make revision-source revision-synth` applies release 1.2's patches and
   then those of eco/revision/ to a copy in build/eco/revision/src, and
   synthesizes it with release 1.1's script and settings; `make
   revision-registers` proves that only bit 0 of
   `u_ring.u_node.read_word` changes its next state.
2. `make revision-final` applies eco/revision/change_list.txt to release
   1.3's final database and runs the stages metal_apply, metal_route and
   metal_final, then the GDS, in build/eco/revision/flow.
3. `make signoff` runs the four configurations, then `make eco-checks
   spares-checks revision-checks`. `make revision-handoff` builds the views
   with spares.csv and mask_list.txt.

Signed off: full_11 gave SIGNOFF PASS for all four configurations from one
clean checkout of a971c23, with the lock passing in each (excerpt
runs/signoff_excerpt_full_11.txt). `--record` left runs/signoff.csv
unchanged: each configuration's figures equal those recorded before. `make
-k eco-checks spares-checks revision-checks` failed on one item, release
1.3's spare flip-flop distance bound (listed). signoff/pending adds
targets:spare_stock_1.3.1: release 1.3.1 is not free of open items. To
rebuild release 1.3.1: check out a971c23, run `make signoff`, then `make
revision-handoff`.

## Use

The test command is `make ci`; `.ci/run` calls it. The main targets:

| target | what it does |
|---|---|
| `make test` | model tests, schedule and case checks, unit benches, the testbench |
| `make function` | sign-off's bench, coverage and mutant checks on the RTL |
| `make place` | synthesis, floorplan, power grid, scan swap and placement |
| `make final` | the whole flow to GDS |
| `make signoff` | the flow, then the whole sign-off run (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make handoff` | the hand-off views of the final layout (doc/integration.rst) |
| `make target-reports` | cell count, utilization, Vt mix, port-register skew and the register-file port report |
| `make equivalence` | eqcheck of the routed netlist against the RTL |
| `make power-report` | sign-off's power table by cell class and unit |
| `make hold-cells` | delay cells of the routed netlist by path class |
| `make eco-test` | release 1.2: the patched copy's model tests, unit benches and testbench |
| `make eco-final` | release 1.2: the ECO stages on release 1.1's final database, to GDS |
| `make eco-checks` | release 1.2: frozen list, scan flush, reset check, eqcheck and target reports of the ECO layout |
| `make eco-handoff` | release 1.2: hand-off views from the ECO's database |
| `make spares-final` | release 1.3: the spare stages on release 1.2's final database, to GDS |
| `make spares-checks` | release 1.3: spare report, changes, except list, eqcheck, scan flush, reset check, chain check and restitch, target reports |
| `make spares-handoff` | release 1.3: hand-off views with spares.csv |
| `make spares-flop-reach` | release 1.3: every free spot for a spare flip-flop, and the cells none could serve |
| `make revision-final` | release 1.3.1: the change list on release 1.3's final database, metal-only stages, to GDS |
| `make revision-checks` | release 1.3.1: tests, register proof, change report, sink timing, spare report, mask list, eqcheck, the faulty list's eqcheck, scan flush, reset check, target reports |
| `make revision-handoff` | release 1.3.1: hand-off views with spares.csv and mask_list.txt |
| `make revision-picture` | release 1.3.1: doc/layout.png and doc/layout_revision_detail.png |

One command rebuilds every result from the committed files: `make signoff`
on a clean checkout, with `build/` empty or absent.

Tools: the machine's `signoff` command (the project's sign-off), gatesyn
(synthesis), laypnr (place and route), Poppy and Verilator (simulation),
eqcheck (equivalence), OpenROAD (pictures) and KLayout (GDS). See
tools/README.rst for versions and which tool runs each step. Python 3 with
NumPy runs the model.

## Layout of the repository

| folder | contents |
|---|---|
| spec/ | the block specification |
| doc/ | plan, interface, integration notes, design review |
| model/ | reference model, schedule generator, case generator |
| rtl/ | Verilog, one module per file |
| tb/ | testbench and simulation models of the macros and the clock gate |
| eco/ | the RTL, model, bench and unit-test patches of glare_count (release 1.2) and revision (release 1.3.1); release 1.3.1's change list and its faulty copy |
| tests/ | bench cases, unit benches, the reset check, tests of the project's scripts |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | layout stages in Tcl; flow/eco_glare_count/ the ECO's stages; flow/eco_spares/ the spare stages; flow/eco_metal/ the metal-only revision stages |
| scripts/ | the project's own reports |
| tools/ | synthesis script and the tool commands |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | run table, run records, runs/signoff.csv (written by `signoff run --record`), sign-off report excerpts |
