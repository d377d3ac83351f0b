.. ===========================================================================
.. release_01.rst : layout of the fixed RTL, whole sign-off and release 1.0
.. ===========================================================================

=================================================
Run record: sign-off of the release layout
=================================================

1. What was run
===============

The RTL of commit ``81e526f`` carries the fixes of review rows D5 and D6
(*Run record: second function sign-off*) and the ECO stage's setup margin
of 5 ps (``flow/eco.tcl``). The layout flow is otherwise that of commit
``d4e9bad``. All runs used 8 flow threads and ``-j 4`` for sign-off.

==========  ===========================================================  =========
run         command                                                      commit
==========  ===========================================================  =========
layout_04   ``make final`` in the working tree, then ``signoff run ...   81e526f
            --only placement,macros,grid,routing,slack,crossings,
            clocks,electrical``
full_04     ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout  81e526f
            (``build`` a link to an empty folder under ``/var/cache``)
handoff_02  ``make -j 2 handoff`` on that checkout                       81e526f
full_05     ``make signoff`` on a clean checkout                         9b1b97e
handoff_05  ``make -j 2 handoff`` on the checkout of full_05              9b1b97e
release_05  ``signoff run signoff/tenaya_npu.toml --release -j 4``       9b1b97e
            on the build of full_05
ci_05       ``.ci/run`` on a clean clone, ``HOME`` an empty folder       fb2fcf1
==========  ===========================================================  =========

The flow of layout_04, full_04 and full_05 gave the same synthesized
netlist (MD5 ``1ffccb5c...``) and the same routed netlist (MD5
``7b4b600c...``): the flow repeats exactly at a pinned thread count.
Commit ``9b1b97e`` changes no input of the flow; full_05 rebuilt the
layout from nothing.

2. Layout of the fixed RTL against layout_03
============================================

layout_03 is the layout of RTL ``d1ad8fd`` (*Run record: closure round
one*). The figures of layout_04 are sign-off's unless the row says
otherwise.

=============================================  ====================  ====================
figure                                         layout_03             layout_04
=============================================  ====================  ====================
setup, func, SS                                +1.8 ps               +27.1 ps
setup, func, TT / FF                           +113.6 / +144.2 ps    +131.4 / +177.4 ps
setup, shift, SS                               +459.3 ps             +471.9 ps
hold, FF / TT / SS (both modes)                +6.9 / +11.6 /        +7.3 / +11.7 /
                                               +20.6 ps              +14.4 ps
flow's ECO stage: setup SS / hold FF           +5.3 / +7.2 ps        +17.2 / +6.9 ps
router markers, flow and sign-off              0 and 0               0 and 0
clock skew, clk                                56.3 ps               55.2 ps
clock latency, clk, SS (mean)                  271.3 ps              244.4 ps
clock slew at TT                               26.2 ps               27.5 ps
port-register skew, SS                         23.6 ps               11.6 ps
instances (taps and fill aside)                95,866                96,626
HB delay cells (``scripts/hold_cells.py``)     3,921                 4,376
SLVT share                                     17.1%                 12.6%
utilization, final, with taps                  66.83%                66.90%
=============================================  ====================  ====================

The worst setup endpoint in sign-off is ``g_rnq[1].u_rnq.out_z[1]`` (from
``rounded_shift[4]``, +27.1 ps). The flow's worst endpoint,
``g_lane[5].u_lane.u_tree.g_stage[4].g_row[2].g_bit[8]`` (from
``in_weight[43]``), reads +17.2 ps in the flow and +29.0 ps in sign-off. On
layout_03 the flow read 3.5 ps more than sign-off on its worst path; here
it reads 11.8 ps less. The cause of that difference was not analysed in
this round. Sign-off is the judge, and its figure is positive at every
corner in both modes.

Delay-cell chains by path class (``python3 scripts/hold_cells.py
build/flow/final.v``):

===================================  =========  =========
class                                layout_03  layout_04
===================================  =========  =========
scan shift (ends on SI)              2,153      1,909
register to register, no logic       34         36
register to register, through logic  562        978
SRAM input                           6          10
input port                           39         41
output port                          0          1
===================================  =========  =========

The register-to-register chains through logic rose by 416. Two things
changed between the layouts: the ECO stage's setup margin (5 ps against
3 ps) and the placement that the new netlist gave. Which of them added
the chains was not separated.

3. Whole sign-off
=================

full_04 passed 28 checks. ``record`` failed only because
``signoff/pending`` still listed it; the run wrote ``runs/signoff.csv``,
and commit ``9b1b97e`` removed the row.

full_05 rebuilt the layout from an empty build folder and ended in
``SIGNOFF PASS``: 29 checks passed and 5 were not applicable (frozen,
antenna, rebuilt, levels, faults). The run took 66.5 minutes: about 8 for
the flow and 58 for sign-off at ``-j 4``. ``record`` compared 20 figures
with ``runs/signoff.csv``; each was equal. The check lines are in
``runs/signoff_excerpt.txt``.

=================================  =================================================
figure (full_05)                   value
=================================  =================================================
setup, func, SS / TT / FF          +27.1 / +131.4 / +177.4 ps
hold, both modes, FF / TT / SS     +7.3 / +11.7 / +14.4 ps
clock skew / mean latency, SS      55.2 / 244.4 ps
clock slew at TT                   27.5 ps (limit 60 ps)
port-register skew, SS             11.6 ps (limit 33.7 ps)
static IR drop                     VDD 1.53% (10.7 mV), VSS 1.21% (8.5 mV); estimate
power, TT, workload run            122.7 mW, 71.8 mW of it the SRAMs; estimate
DRC                                0 markers in the 258 judged rules
LVS                                pass (metal and vias traced to the cells' pins)
router markers                     0
bench, coverage, mutants           16 of 16 items; 99.88% lines, 99.60% branches;
                                   28 of 30 and 18 of 20 mutants caught
gate simulation                    24 of 24 runs
synthesized cells                  84,016
=================================  =================================================

Sign-off's DRC note: 81,350 markers lie in 14 rules that stock blocks
break too, and are not judged.

4. Hand-off of the release commit
=================================

handoff_05 built the 13 views of *Tenaya-NPU integration*, section 7. Its
LEF, SS Liberty view and port report are those of handoff_02 (same
SHA-256, or the same lines below the header for the port report); the
GDS has the same size (191,409,496 bytes) and other bytes. SHA-256, first
16 hex digits, from ``build/handoff/README.txt``:

==============================  ================
view                            SHA-256
==============================  ================
``tenaya_npu.gds``              75f1fc541d5212a7
``tenaya_npu.lef``              2f7c261363a90f00
``tenaya_npu_ss.lib``           a6f1c35a06556e5a
``tenaya_npu_ff.lib``           ad94557ad1b152db
``tenaya_npu.v``                77799c478835756f
``tenaya_npu_ss.spef``          86c70d5bf271b1d5
``tenaya_npu_ff.spef``          4501ec981765e230
``tenaya_npu_func.sdc``         2452f599ed5c41ae
``tenaya_npu_shift.sdc``        35affb18cf52f473
``tenaya_npu_port_report.txt``  ef1fb0cf4b408995
``tenaya_npu_boundary.txt``     e90fce6c97904d9e
``tenaya_npu_m9_straps.txt``    51df90626fd21154
``tenaya_npu_pins.txt``         b92206a4ed35ce9e
==============================  ================

5. Release bars
===============

release_05 ran every check with the release bars on the build of full_05
(``--out build/signoff/release``). It ended in ``SIGNOFF PASS``: 29
checks passed, 5 were not applicable, none was left out, and
``report.json`` records ``"release": true`` with an empty ``not_run``
list. Its figures line equals that of full_05. It left nothing open.

6. Continuous integration
=========================

``.ci/run`` on a clean clone of commit ``fb2fcf1``, with ``HOME`` an empty
folder and ``build`` an ordinary folder in the clone, ended with exit 0
in 36.6 minutes. It ran the model, schedule and case checks, the unit
benches, ``tb/run.sh``, the four-state reset check, 55 script tests,
sign-off's function group, the flow to the ECO stage, the floorplan and
early checks, the scan flush, sign-off's layout checks, the target
reports with the register-file port report, and eqcheck (PROOF in both
steps). Commits after ``fb2fcf1`` change only documents and run
records.
