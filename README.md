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

Each figure names the commit and the run that gave it. "Open" means the
target has not been shown met yet.

| target | specification | measured | source |
|---|---|---|---|
| Function | bit-exact to the reference model | 10 of 10 bench runs exact, 14 of 14 sign-off bench items | `signoff --only bench`, commit e5bdfa9 |
| Throughput | one quad every 42 cycles at most | 34 cycles (LANES 10) | bench workload, commit e5bdfa9 |
| Latency | at most 5 packed lines + 24 QI (13,056 cycles at 64-quad lines) | 12,733 cycles, spread 0 | bench workload, commit e5bdfa9 |
| Coverage | 90% of lines and branches | 99.88% lines, 99.01% branches | `signoff --only coverage`, commit e5bdfa9 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 90% | `signoff --only mutants`, commit e5bdfa9 |
| Core clock | 1.485 GHz at SS, 0.63 V, 100 C, 5% OCV | open: see runs/ | |
| Hold | met at FF | open | |
| Size | about 82,000 cells | 83,734 cells synthesized | flow synthesis, commit 68b9dc5 |
| Outline | 1.6:1, 62% start | core 301.54 x 188.46 um, die 304.99 x 190.62 um | floorplan, commit 68b9dc5 |
| Static IR drop | at most 2.5% per rail | open | |
| Vt mix | SLVT at most 25% of cells | open | |
| Sign-off | SIGNOFF PASS | not signed off | |

## Status

Closed:

1. Specification, reference model and the bit-exact RTL of every unit at
   full size, LANES 4 to 10 elaborating and exact on the workload in the
   project's own simulation.
2. Testbench: ten runs, every beat checked against the model and its
   latency against the fixed figure.
3. Design review findings R1 to R8, S1 to S5 and D1 to D3 (doc/design_review.rst).

Open:

1. Timing closure at SS and FF after routing, the full sign-off run, IR drop
   and the hand-off views (runs/).
2. Six surviving mutants, listed in runs/function_01.rst.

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
