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

Each figure names the commit and the run that gave it. Two layouts were
judged:

1. "full_01": the first whole sign-off run (`signoff run
   signoff/tenaya_npu.toml`), on the layout of the RTL at commit 218d6d9
   with the flow of commit 2cb09d0 (runs/route_01.rst).
2. "layout_02": sign-off's placement, macros, grid, slack and crossings
   checks (`make layout-signoff`) on the layout of the frozen RTL, commit
   d1ad8fd, built from a clean checkout of commit 8e5c58b.

Figures that rest on the abstract SRAM models (typical view only, 10%
derate) are estimates.

| target | specification | measured | source |
|---|---|---|---|
| Function | bit-exact to the reference model | 10 of 10 bench runs exact | full_01; `make function` at 8e5c58b |
| Throughput | one quad every 42 cycles at most | 34 cycles (LANES 10) | bench workload, full_01 |
| Latency | at most 5 packed lines + 24 QI (13,056 cycles at 64-quad lines) | 12,733 cycles, spread 0 | bench workload, full_01 |
| Coverage | 90% of lines and branches | 99.88% lines, 99.01% branches | full_01 |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 90% | full_01 |
| Gate simulation | bench on synthesized and final netlists | pass | full_01 |
| Equivalence | final netlist equal to synthesis and RTL | pass (sign-off's equiv, rtl) | full_01 |
| Core clock setup | 1.485 GHz at SS, 0.63 V, 100 C, 5% OCV | -19.2 ps at SS on 13 lane endpoints; TT and FF met | layout_02 |
| Hold | met at FF, 8 ps uncertainty | met in both modes at SS, TT and FF | layout_02 |
| Reset crossing | rst_n only into synchronizers | pass | layout_02 |
| Ring and port budgets | 200 MHz; 270 ps in, 340 ps out | met; port-register skew 26.4 ps | full_01 |
| Register-file ports | no negative slack | read ports +162.4 to +279.5 ps, write ports +355.0 to +436.3 ps | placement run 3, commit 218d6d9 |
| Overflow over register file and lanes | zero | 0 | placement run 3; full_01 route |
| Size | about 82,000 cells | 83,403 synthesized at d1ad8fd; 99,649 placed in full_01 (budget 110,000) | flow synthesis; full_01 |
| Outline | 1.6:1, 62% start | core 301.104 x 188.19 um, die 304.56 x 190.35 um; 62.2% at start | floorplan of d1ad8fd |
| Clock | slew at TT within 60 ps | 26.7 ps; skew 79.9 ps | full_01 |
| Static IR drop | at most 2.5% per rail | 1.53% (10.7 mV) | full_01 |
| Power | (workload activity) | 123.4 mW, 71.8 mW of it the SRAMs (estimate) | full_01 |
| Vt mix | SLVT at most 25% of cells | 10.0% | placement run 3 |
| Scan | 16 chains, one clock each | 15 chains of 1,161 to 1,162 flops on clk, 1 of 330 on ring_clk; all flush | `tests/scan_flush/run.sh`, layout of d1ad8fd |
| DRC and LVS | clean | DRC 0, LVS pass; 1 router marker | full_01 |
| Sign-off | SIGNOFF PASS | not signed off: setup at SS, one router marker, the record | signoff/pending |

RTL freeze: the RTL is frozen at commit d1ad8fd. The outline that 62%
starting utilization and 1.6:1 gave for its synthesis (12,202.7 um2 of
cells, 23,030.3 um2 of macros) is fixed from here on: core 301.104 x
188.19 um, die 304.56 x 190.35 um.

## Status

Closed:

1. Specification, reference model and the bit-exact RTL of every unit at
   full size, LANES 4 to 10 elaborating; the 960-quad line with the input
   store's spill.
2. Testbench: ten runs, every beat checked against the model and its
   latency against the fixed figure; coverage and mutants above their bars.
   All ten runs also pass with LANES 4 (`tb/run.sh` on a copy of the top
   with LANES 4, at commit 8491641).
3. The flow from synthesis to GDS, with scan, clock trees, the power grid,
   an ECO stage and the hand-off views (`make handoff`).
4. The reset crossing, hold in every mode and corner, the scan flush and
   the four-state reset check.
5. Design review findings R1 to R8, S1 to S5 and D1 to D4
   (doc/design_review.rst).

Open (signoff/pending):

1. Setup at SS, -19.2 ps on 13 endpoints of the lanes' final add. The
   flow's own timing of that layout read +1.3 ps; its repair needs the
   20 ps by which sign-off's extraction is slower there.
2. One router marker where u_lb_mask stands on u_wmem1 with no gap.
3. runs/signoff.csv, written once the items above pass.
4. eqcheck of the routed netlist against the RTL (`make equivalence`) has
   not yet ended with a proof; sign-off's own equiv and rtl checks pass.
5. Six surviving mutants of the first mutant run, listed in
   runs/function_01.rst.

The design is not signed off.

## Use

The test command is `make ci`; `.ci/run` calls it. The main targets:

| target | what it does |
|---|---|
| `make test` | model tests, schedule and case checks, unit benches, the testbench |
| `make function` | sign-off's bench, coverage and mutant checks on the RTL |
| `make place` | synthesis, floorplan, power grid, scan swap and placement |
| `make signoff` | the full flow to GDS, then the whole sign-off run |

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
| runs/ | run table and run records |
