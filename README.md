# Tenaya-NPU

`tenaya_npu` is an endoscope video enhancement engine: a partial-convolution
CNN for joint demosaic, denoise and glare inpainting, built as a flat ASAP7
hard macro clocked at 1.485 GHz. It takes one 1920x1080 quadrant of a 4K60
frame as packed RGGB quads on an AXI4-Stream input and returns four RGB
pixels for every active quad. A 3x3 segmentation head finds glare, and four
3x3 partial-convolution layers fill it in. Ten MAC lanes share one static
schedule around an operand register file, with nine line-buffer SRAMs and
two weight SRAMs. A daisy-chained register ring on its own 200 MHz clock
configures it.

![Placed layout: line-buffer macros along the north and south edges, compute core in the east](doc/layout.png)

## Targets and results

Every figure below comes from one layout: RTL and flow of commit 81e526f,
LANES 10. The runs that gave them (runs/release_01.rst):

1. "full_05": `make signoff` on a clean checkout of commit 9b1b97e, which
   rebuilt the layout from nothing (8 flow threads, sign-off `-j 4`).
   Verdict: SIGNOFF PASS, 29 checks passed, 5 not applicable (66.5 min).
2. "full_04": `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
   commit 81e526f. It wrote runs/signoff.csv. Both clean checkouts and the
   working tree's build gave the same synthesized and routed netlists
   (same MD5 digests).
3. "handoff_02": `make handoff` and `make target-reports` on the same
   layout, commit 81e526f (runs/handoff_02.rst).
4. "function_b": sign-off's bench, coverage and mutant checks on the RTL
   of commit 81e526f (runs/function_02.rst).
5. "full_06": `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
   commit 417d510 on another machine, from an empty build folder. It gave
   SIGNOFF PASS in 36.5 min, the same synthesized and routed netlists (MD5
   1ffccb5c... and 7b4b600c...), and runs/signoff.csv byte for byte.
   "handoff_06" (`make -j 2 handoff` on that build) gave the Liberty views
   and the LEF with the SHA-256 of handoff_05 (runs/rebuild_01.rst).
6. "drc_seeds_06": 18 further draws of sign-off's DRC windows (`--only drc
   --seed 2` to `19`) on the layout of full_06, commit 417d510
   (runs/rebuild_01.rst).

Figures that rest on the abstract SRAM models (typical view only, 10%
derate) are estimates.

| target | specification | measured | source |
|---|---|---|---|
| Function | bit-exact to the reference model | 12 of 12 bench runs exact; gate simulation of the synthesized and routed netlists, 24 of 24 | full_05 |
| Throughput | one quad every 42 cycles at most | 34 cycles (LANES 10) | bench workload, full_05 |
| Latency | at most 5 packed lines + 24 QI (13,056 cycles at 64-quad lines) | 12,733 cycles, spread 0 | bench workload, full_05 |
| Coverage | 90% of lines and branches | 99.88% lines, 99.60% branches | full_05 |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 18 of 20 | full_05 |
| Equivalence | final netlist equal to the RTL | sign-off's equiv and rtl pass; eqcheck proves RTL = synthesis and synthesis = routed (`make equivalence`) | full_05; ci_05 at fb2fcf1 |
| Core clock setup | 1.485 GHz at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | +27.1 ps at SS, +131.4 ps at TT, +177.4 ps at FF (func); +471.9 ps at SS (shift) | full_05 |
| Hold | met at FF, 8 ps uncertainty | +7.3 ps at FF, +11.7 ps at TT, +14.4 ps at SS, both modes | full_05 |
| Ring | 200 MHz, 2.0 ns in and out | met in full_05; worst port path +2,806.3 ps (ring outputs, SS) | full_05 slack; handoff_02 boundary report |
| Stream budgets | 270 ps in (west), 340 ps out (east) | met; worst +127.4 ps in, +170.8 ps out at SS | handoff_02 boundary report |
| Reset crossing | rst_n only into synchronizers | pass | full_05 crossings |
| Register-file ports | no negative slack | read ports +93.6 to +239.2 ps setup SS, +45.9 to +86.2 ps hold FF; write ports +128.7 to +364.1 ps setup, +11.9 to +19.0 ps hold | handoff_02 port report |
| Overflow over register file and lanes | zero | 0 gcell edges | handoff_02 port report |
| Size | about 82,000 cells | 84,016 synthesized; 96,626 instances final (budget 110,000) | full_05 size; handoff_02 |
| Outline | 1.6:1, 62% start | die 304.56 x 190.35 um (57,973 um2, 1.600:1); 62.25% at start, 66.90% final | full_05; handoff_02 |
| Clock | slew at TT within 60 ps | 27.5 ps; skew 55.2 ps; mean latency 244.4 ps at SS | full_05 clocks |
| Port-register skew | within 5% of the period (33.7 ps) | 11.6 ps at SS | full_05 clocks |
| Static IR drop | at most 2.5% per rail | 1.53% on VDD (10.7 mV), 1.21% on VSS (8.5 mV), at u_lb_mask (estimate) | full_05 |
| Power | (workload activity) | 122.7 mW at TT on the workload run, 71.8 mW of it the SRAMs (estimate) | full_05 |
| Vt mix | SLVT at most 25% of cells | 12.6% of 96,615 cells | handoff_02 target reports |
| Scan | full scan, shift at 200 MHz | 15 chains of 1,161 to 1,162 flops on clk, 1 of 330 on ring_clk; every chain flushes | `make scan-flush` at 81e526f; ci_05 |
| DRC and LVS | clean | DRC: 0 markers in the 258 judged rules on the 124 of 620 windows that sign-off drew, and 0 on 407 of 620 windows over 19 draws; LVS pass; 0 router markers; 81,350 markers in 14 rules that stock blocks break too are not judged by sign-off | full_05; drc_seeds_06 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass; frozen, antenna, rebuilt, levels and faults not applicable | full_05 |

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
   check once (14 of 14 fail as they must).
3. The flow from synthesis to GDS, with scan, clock trees, the power grid,
   an ECO stage that repairs on extracted wires, and the hand-off views.
4. Sign-off: every check of full_05 (see the table); runs/signoff.csv.
5. The register-file port report, the Vt mix, utilization and
   port-register skew on the final layout (handoff_02).
6. eqcheck proves the routed netlist equal to the RTL in two steps
   (runs/equivalence_01.rst).
7. Design review findings R1 to R8, S1 to S5 and D1 to D6
   (doc/design_review.rst). D5 and D6 were RTL faults that the new reset
   runs found: a reset while beats leave sent one stray beat, and a
   second quad 4,095 cycles after the first set INTERVAL.

Open and known weaknesses:

1. Four mutants survive (28 of 30 and 18 of 20 caught; the bars are 26
   and 14). Each was read against the RTL and changes no output at the
   ports (runs/function_02.rst, section 4). One of them sits in dead
   logic of `npu_mask` (review row D7), which the RTL keeps.
2. Hold at FF has 7.3 ps of margin. 1,909 of the 2,975 delay-cell chains
   sit on scan shift paths; stitching the chains again by clock leaf
   after the tree would remove most of them. Not done.
3. eqcheck compares with `scan_en` and `test_mode` at 0 and with
   `control_rule: off`: scan shift and the crossings are left to the
   scan flush, the bench and sign-off's crossings check.
4. The SRAMs are fakeram abstracts with a typical view only and no drawn
   layout. Timing through them, their power and the IR figures are
   estimates; their 11 cells in the GDS are empty.
5. ASAP7 has no LVS deck: sign-off traced the GDS's metal and vias to the
   cells' pins and extracted no device.
6. The flow's extraction (laypnr's own engine) loads the nets 7.1% more
   than sign-off's extraction (OpenROAD 26Q2) of the same layout with the
   same rules. The flow therefore reads its worst setup path 11.8 ps below
   sign-off: +17.2 against +29.0 ps. With sign-off's SPEF, the flow's
   timer reads +28.6 ps. No laypnr setting tried (four other extraction
   engines, coupling reach, LEF resistance) matched sign-off's
   capacitance. The flow errs on the slow side for setup; on hold the two
   agree within 0.4 ps (runs/extraction_01.rst, run compare_01).
7. Sign-off's DRC deck runs on a drawn fifth of the die's 10 um windows.
   19 draws on the layout of full_06 passed and covered 407 of the 620
   windows. Of the 213 windows not checked, 168 lie over SRAM macros and
   45 in the gaps between macros and at the die's edge
   (runs/rebuild_01.rst).

## Release 1.0

Release 1.0 is the tag `v1.0`. Its layout is that of commit 81e526f; commit
9b1b97e adds runs/signoff.csv and empties signoff/pending, and the later
commits change only documents and run records (runs/release_01.rst).
After the tag, one commit merges two copies of the bench's clock-edge
search into one function; sign-off's function group on it (function_c)
gives the same figures: 16 of 16 bench items, 99.88% lines, 99.60%
branches, 28 of 30 and 18 of 20 mutants.

1. Signed off: `make signoff` on a clean checkout of commit 9b1b97e
   (full_05) gave SIGNOFF PASS, and `signoff run signoff/tenaya_npu.toml
   --release` on the same build (release_05) gave SIGNOFF PASS with the
   release bars, no check left out and nothing open. The sign-off figures
   of both runs are those of the table above and of runs/signoff.csv.
2. The project's own checks on that layout pass: scan flush, four-state
   reset check, eqcheck proof in two steps, target reports and the
   register-file port report (`.ci/run` on a clean clone of fb2fcf1,
   exit 0 in 36.6 minutes; again on commit ea338de on another machine,
   ci_06, exit 0 in 19.1 minutes).
3. Not signed off, or outside sign-off: the items under "Open and known
   weaknesses" above. Figures through the SRAMs, power and IR drop are
   estimates on the fakeram models.
4. Hand-off (`make handoff`, built on the clean checkout of 9b1b97e,
   handoff_05): tenaya_npu.gds, tenaya_npu.lef (pins, M9 straps,
   obstructions), tenaya_npu_ss.lib and tenaya_npu_ff.lib (mode func, one
   corner a session), tenaya_npu.v, tenaya_npu_ss.spef and
   tenaya_npu_ff.spef, tenaya_npu_func.sdc and tenaya_npu_shift.sdc, the
   port report, the boundary, pin and strap tables, and README.txt with
   the SHA-256 of each. doc/integration.rst describes them.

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
| tests/ | bench cases, unit benches, the reset check, tests of the project's scripts |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | layout stages in Tcl |
| scripts/ | the project's own reports |
| tools/ | synthesis script and the tool commands |
| signoff/ | sign-off configuration, locked limits, pending items |
| runs/ | run table, run records, runs/signoff.csv (written by `signoff run --record`), sign-off report excerpts |
