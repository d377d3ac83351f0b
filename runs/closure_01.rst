.. ===========================================================================
.. closure_01.rst : setup at SS, macro gaps, clock tree and hold cells
.. ===========================================================================

=========================================================
Run record: closure of the frozen RTL's layout, round one
=========================================================

The RTL is that of commit ``d1ad8fd`` throughout. "Before" is the layout
that the clean checkout of commit ``8e5c58b`` built ("layout_02") and the
ECO stage of the same flow in the working build. "After" is the layout of
commit ``d4e9bad``, built from the floorplan on ("layout_03"), judged by
``signoff run signoff/tenaya_npu.toml -j 4 --only
placement,macros,grid,routing,slack,crossings,clocks,electrical
--out build/signoff/layout_03``. The layout stages ran at 8 threads up to
placement and 6 after it.

1. Setup at SS
==============

Cause of the 20 ps between the flow and sign-off
------------------------------------------------

1. CI's target ``layout-signoff`` depended on ``flow-ci``, which ended at
   the route stage. The route stage writes ``final.def``; the ECO stage,
   which repairs setup on extracted wires, writes it again, but CI had not
   run it when sign-off read the file. Sign-off therefore judged the route
   stage, and the flow's +1.3 ps was the ECO stage's figure.
2. On the same route-stage layout the flow's extracted timing read
   -18.8 ps (``build/flow/reports/route_slack.rpt``) and sign-off read
   -19.2 ps: 0.4 ps apart. Extraction rules, corner, derates and SRAM
   derates were the same in both.
3. One difference in set-up remained: the kit's technology LEF gives cut
   layers no resistance, and sign-off's extraction sets the platform's via
   values (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3).
   The flow now sets the same values before each extraction
   (``extract_routed`` in ``flow/common.tcl``; ``scripts/clock_report.tcl``).

Fixes: ``flow-ci`` now ends with the ECO stage, so CI judges the layout
that ``make signoff`` judges. The ECO stage ends with
``repair_routed_timing``: rounds of repair, routing and extraction until
setup meets a 3 ps margin and hold a 2 ps margin at SS and FF.

Residual on the new layout: the flow's ECO read +5.3 ps on the worst
endpoint (``g_rnq[0].u_rnq.in_bias[16]``, from ``u_seq.pick_channel[2]``);
sign-off read +1.8 ps on the same path. The data path differs by 0.4 ps.
Sign-off's clock arrives 6.8 ps later at the launch flop (291.8 against
285.0 ps) and 2.9 ps later at the capture flop (264.9 against 262.0 ps):
its timer reads the clock tree's latency up to 2.3% higher than the
flow's. The 3 ps margin covered that on this layout by 1.8 ps. It is not
a margin for every layout: a later layout whose worst path has more
launch-side tree than capture-side may need 5 ps.

The lane final add
------------------

The 13 failing endpoints of layout_02 were lane final adds
(``acc_carry_stored`` / ``acc_sum`` to ``result_q``). Their launch flops
sit behind the lane's clock gate, whose branch arrived 15 to 40 ps after
the capture flop's free branch (derated, SS), and the 5% late and early
derates on the 240 ps of clock path below the common point took another
24 ps. On the new layout the worst lane final add (``g_lane[4]``, to
``result_q[25]``) has +102.2 ps in the flow's timing. No RTL change was
made.

2. Macro gaps
=============

Each SRAM obstructs M1 to M4 over its whole outline and has its pins on
M4, flush with one edge. Where macros touched, the router left M4 wires
beside a neighbour's obstruction: 21 markers in the flow after 9 rounds
(pairs l2/l3, l4/wmem and mask/wmem1) and 1 in sign-off at
(169.84, 47.93) um, where ``u_lb_mask``'s lowest pins ran east along
``u_wmem1``'s top edge.

``flow/floorplan.tcl`` now keeps every pair of macros at least 2.16 um
apart (the tap halo of 1.08 um on each side, so no row enters the gap),
and puts ``u_lb_mask`` over ``u_wmem1`` with its pin edge in line with
``u_wmem1``'s east edge, 2.16 um above it, so that its pins face
``u_mask`` and the register file with no macro beside their wires. The
floorplan stage stops if two macros stand closer, and
``scripts/floorplan_check.py`` (``make layout-check``) fails on it; it
found 6 such pairs in the layout of commit ``8e5c58b``.

======================================  ======  =====
figure                                  before  after
======================================  ======  =====
router markers, flow (``eco_drc.rpt``)  21      0
router markers, sign-off routing        1       0
global-route overflow, all regions      0       0
======================================  ======  =====

3. Clock tree and hold cells
============================

Where the skew came from
------------------------

Latency of every clk flop at SS on the tree stage's estimates
(``scripts/clock_branches.tcl``, then ``scripts/clock_branches.py``), with
the flow of commit ``7c97ac1`` and SLVT tree buffers:

====================  =====  ======  =======  ======
branch                flops  min ps  mean ps  max ps
====================  =====  ======  =======  ======
free register leaves  9,783  291.4   303.4    331.6
lane clock gates      3,730  305.5   332.0    363.4
u_orf clock gates     2,496  282.6   299.6    344.8
u_wgt bias gate       1,184  317.6   319.2    321.3
====================  =====  ======  =======  ======

The lanes' gated branches were up to 60 ps behind the free branches. Each
ICGx1 drove its gated tree's root over up to 40 um and took 30 to 60 ps,
by lane. Three trials on the same placement changed nothing: a skew
bound of 50 ps in place of 25, a bound with no skew on purpose
(``-may_skew 0 -useful_skew 0``), and ``repair_clock_tree -no_timing``
after the tree. Leaving out the move of leaf buffers to their sinks
raised the spread from 42.7 to 75.2 ps, so the move stays.

Fix: the tree stage sizes the 16 clock gates from ICGx1 to
ICGx4_ASAP7_75t_SL before the tree is built, and builds the tree of SLVT
buffers (about 750 cells, under 1% of the instances).

===============================================  ==================  ====================
figure                                           before              after
===============================================  ==================  ====================
flop latency spread, SS, tree stage              80.8 ps             42.7 ps
tree builder's skew (flops and SRAMs, CTS-0901)  90.8 ps             70.6 ps
tree builder's latency                           317.8 to 408.6 ps   259.9 to 330.5 ps
sign-off clock skew                              79.9 ps (full_01)   56.3 ps (layout_03)
sign-off clock latency                           370.0 ps (full_01)  271.3 ps (layout_03)
sign-off clock slew at TT                        26.7 ps             26.2 ps
sign-off port-register skew                      26.4 ps             23.6 ps
hold cells inserted (RSZ-0032, all stages)       7,185               3,868
delay cells in the final netlist                 5,753               3,921
===============================================  ==================  ====================

Remaining delay cells by path class
-----------------------------------

``python3 scripts/hold_cells.py build/flow/final.v`` follows each chain
of HB delay cells to its ends:

===================================  =============  ============
class                                chains before  chains after
===================================  =============  ============
scan shift (ends on SI)              2,152          2,153
register to register, no logic       32             34
register to register, through logic  1,127          562
SRAM input                           6              6
input port                           41             39
output port                          0              0
===================================  =============  ============

Scan shift paths are now 77% of the chains. Each runs from a flop's QN
to the next flop's SI with no logic, in the functional mode with scan_en
free, at 1.485 GHz and FF: 42 ps of clock spread between neighbours on
different branches exceeds a flop's clock-to-output less its hold time.
The chains are stitched by location after the first global placement,
before the tree exists. Stitching them again by leaf buffer after the
tree would remove most of these; it was not done in this round.

Hold in sign-off: +6.9 ps at FF, +11.6 ps at TT, +20.6 ps at SS, in both
modes (layout_03).

4. Results of layout_03
=======================

======================================================  ====================================================================
check                                                   result
======================================================  ====================================================================
placement, grid, crossings, macros, electrical, clocks  pass
routing                                                 0 markers
setup                                                   SS +1.8 ps, TT +113.6 ps, FF +144.2 ps (func); shift +459.3 ps at SS
hold                                                    FF +6.9 ps, TT +11.6 ps, SS +20.6 ps
======================================================  ====================================================================

5. Whole sign-off of the same layout ("full_03")
================================================

``signoff run signoff/tenaya_npu.toml -j 4 --out build/signoff/full_03``
ran on the layout of commit ``d4e9bad`` in 2,748 s. The working tree then
held a testbench under change, which Verilator did not build (an
unsupported ``%+`` format) and whose reset run failed on the gate
netlists. Every check of the layout passed: placement, grid, crossings,
macros, electrical, clocks, slack, corners, parasitics, routing, drc, lvs,
ir, power, equiv, rtl, structure, size, sdc, constrained and exceptions
(23 checks). bench, coverage, mutants, gatesim and goals failed or did not
run on that bench; record was open. Figures: power 123.24 mW, setup
+1.8 ps, hold +6.9 ps, 83,392 synthesized cells.
