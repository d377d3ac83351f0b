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
release_05  ``signoff run signoff/tenaya_npu.toml --release -j 4``       9b1b97e
            on the build of full_05
ci_05       ``.ci/run`` on a clean clone, ``HOME`` an empty folder       see 5.
==========  ===========================================================  =========

The flow of layout_04 and of full_04 gave the same synthesized netlist
(MD5 ``1ffccb5c...``) and the same routed netlist (MD5 ``7b4b600c...``):
the flow repeats exactly at a pinned thread count. Commit ``9b1b97e``
changes no input of the flow; full_05 rebuilt the layout from nothing.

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

4. Release bars
===============

@RELEASE05@

5. Continuous integration
=========================

@CI05@
