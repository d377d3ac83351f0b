.. ===========================================================================
.. release_05.rst : metal-only revision of release 1.3, release 1.3.1
.. ===========================================================================

=====================================================
Run record: the REVISION register and release 1.3.1
=====================================================

1. What was run
===============

Release 1.3.1 is the first metal-only revision of release 1.3. It adds
REVISION (address 0x13, read-only, value 1) from two of release 1.3's
spare cells and new wires on M1 to M4. No cell is added, removed, resized
or moved, fill included. Releases 1.1 to 1.3 keep their sources and
scripts; the scripts that changed for the revision change no result of
theirs (section 10). The revision's stages (``flow/eco_metal/``,
``tools/revision_flow.mk``) run on release 1.3's final database
(``build/eco/spares/flow/final.odb``, DEF MD5 ``b2164bd0...``). Layout
stages used 8 threads, the register proofs 4, sign-off ``-j 4`` and DRC
draws ``-j 3``.

==================  ==========================================================  =========
run                 command                                                     commit
==================  ==========================================================  =========
rev_part1           ``signoff run signoff/tenaya_npu_revision.toml --only       a644c51
                    frozen,equiv,structure,placement,routing``                  (layout)
rev_full1           ``signoff run signoff/tenaya_npu_revision.toml -j 4         57cd27b
                    --record``
rev_checks_1        ``make -k revision-checks`` (tests, register proof,         57cd27b
                    change report, sink timing, spare report, mask list,
                    eqcheck, the faulty list's eqcheck, scan flush, reset
                    check, target reports)
rev_handoff_1       ``make revision-handoff``                                   aae59da
rev_fault_equiv     ``signoff run ... -D revision_def=<faulty layout> --only    51ed034
                    equiv``, first faulty list, unrouted (metal_apply.def)
rev_fault_equiv2    the same on the faulty list of section 6.3, routed          51ed034
rev_drc_seed4       ``signoff run signoff/tenaya_npu_revision.toml --only drc   aae59da
                    --seed 4``; seeds 2, 3 and 5 started and stopped
                    (section 8)
rev_bad_inputs      the change report and the sink report on bad inputs         3236557
                    (section 6.1)
ci_12               ``.ci/run`` on a clean clone with an empty HOME: exit 0     a9ce30f
                    in 27.2 min
rev_route_1         ``make revision-final`` into a second folder                a644c51
                    (``REV_FLOW_DIR=build/eco/revision/flow_mk``): the same
                    final DEF, MD5 ``692dfe9a...``
full_11             ``make signoff SIGNOFF_FLAGS=--record`` run step by step    a971c23
                    on one clean checkout, then ``make -k eco-checks
                    spares-checks revision-checks`` (section 7)
drc_seeds_11        ``signoff run signoff/tenaya_npu_glare_count.toml -j 3      bee6528
                    --only drc --seed N`` on release 1.2's layout, N = 2 to
                    19 (section 8)
==================  ==========================================================  =========

The layout of every run above is the same: final DEF MD5 ``692dfe9a...``.

2. The change list and why those spares
=======================================

2.1 Function
------------

``u_ring.u_node.read_word`` is captured through its clock gate
(``clknet_0_u_ring__0522_``): its D pins take ``read_value`` directly,
with no hold mux. The set bit therefore joins ``read_value[0]`` at the D
pin of ``read_word[0]``, which lies ahead of the capture enable:

    read_word[0].D = read_value[0] | (packet_address == 8'h13)

2.2 Taps
--------

A probe evaluated every net of release 1.3's netlist whose cone holds only
``packet_address`` flops (256 input values each). Nets that fit:

=============================  ==========================  =======  ================
net                            function                    loads    wiring
=============================  ==========================  =======  ================
``eco_glare_u_ring._0933_``    a7..a4 == 4'b0001           2        M2 to M4
``eco_glare_u_ring._0932_``    a3..a2 == 2'b00             6        M2 to M4
``u_ring._0122_``              !a1, QN of                  6        M2 to M3
                               packet_address[1]
``u_ring._0121_``              !a0, QN of                  6        M2 to M4
                               packet_address[0]
``eco_glare_u_ring._1279_``    read_value[0] of release    1        M2 to M4
                               1.2 (old D net)
=============================  ==========================  =======  ================

No net gives a1 & a0 or the full decode of 0x13. The true nets of a1 and
a0 (``u_ring._0555_``, ``u_ring._0781_``) run on M5, and a tapped net
with wiring above M4 is rerouted whole by the router (section 6.2).

2.3 Spares
----------

Group 70 lies 6 um above ``read_word[0]`` (227.8, 182.3 um) and 10 to 12
um above the address flops and the taps. Two of its spares serve:

1. ``spare_g70_nor2_1``: ``NOR(!a1, !a0) = a1 & a0`` on the new net
   ``rev1_address_low_ones``.
2. ``spare_g70_ao32_1``: ``A1 & A2 & A3 | B1 & B2`` with A1 to A3 the
   decode and B1 the old D net; B2 moves from ``spare_g70_lo`` to
   ``spare_g70_hi``. Its output ``rev1_read_value_0`` goes to
   ``read_word[0]/D``.

The list (``eco/revision/change_list.txt``) declares 2 nets and moves 10
pins. Group 60's spares lie 8 um from the taps but 16 um from
``read_word[0]``; group 70's total is the shorter.

3. Stages
=========

==================  ======  ==========================================================
stage               wall    result
==================  ======  ==========================================================
metal_apply         3 s     10 pins moved, 2 new nets, 9 changed nets; 670,975
                            instances (fill included) checked unchanged
metal_trim          2 s     ``eco_glare_u_ring._1279_``: 12 of 13 pieces removed (M2
                            2.448, M3 1.626, M4 0.468 um); ``spare_g70_lo``: 21 of 62
                            removed (M2 1.800, M3 0.540 um); nothing on V4 and up
metal_route         12 s    scratch session: 91,607 nets held as special wiring; 0
                            router markers; splice: every kept piece kept
metal_route check   4 s     spliced layout: 0 router markers, 0 wiring faults
                            (``detailed_route -check_only``, ``check_wiring``)
metal_final         2 s     final.v, final.def, final.odb; 670,975 instances
                            unchanged; ``check_placement`` clean
GDS                 58 s    ``flow/finish.py``
==================  ======  ==========================================================

4. Changed nets
===============

``scripts/metal_changes.py`` against release 1.3's final DEF: 9 changed
nets, each named by the change list; 0 cells, 0 supply shapes and 0
shapes from V4 up changed. Length is new centre line in um.

=============================  =========================  ================  =================================
net                            gains                      loses             new wire (um)
=============================  =========================  ================  =================================
``eco_glare_u_ring._0932_``    ao32 A2                    -                 M2 0.072, M3 11.056, M4 2.448
``eco_glare_u_ring._0933_``    ao32 A1                    -                 M2 0.126, M3 12.489, M4 1.708
``eco_glare_u_ring._1279_``    ao32 B1                    read_word[0] D    M2 0.022, M3 7.686, M4 0.252
``rev1_address_low_ones``      nor2 Y, ao32 A3            (new)             M2 0.036, M3 0.432, M4 0.828
``rev1_read_value_0``          ao32 Y, read_word[0] D     (new)             M2 0.009, M3 6.102, M4 2.628
``spare_g70_hi``               ao32 B2                    -                 M2 0.090, M3 0.022
``spare_g70_lo``               -                          ao32 A1 to B2,    0 (21 pieces removed)
                                                          nor2 A, B
``u_ring._0121_``              nor2 B                     -                 M2 0.036, M3 12.237, M4 0.396
``u_ring._0122_``              nor2 A                     -                 M2 0.000, M3 10.480, M4 2.484
=============================  =========================  ================  =================================

In all 71.6 um of new wire: M2 0.391, M3 60.504, M4 10.744 um.

5. Masks and timing
===================

5.1 Mask list
-------------

``scripts/mask_list.py`` (KLayout, cell by cell) on release 1.3's and
1.3.1's GDS: 7 of 43 layers changed, all among M1 to M4 and V1 to V3;
every layer below M1 and V0, and every layer from V4 up, unchanged.

===========  =========  ============  ============  =========  ===========
layer        GDS        shapes 1.3    shapes 1.3.1  only 1.3   only 1.3.1
===========  =========  ============  ============  =========  ===========
M1           19/0       2,559,052     2,559,054     3          5
V1           21/0       3,783,381     3,783,383     3          5
M2           20/0       1,325,427     1,325,447     19         39
V2           25/0       500,225       500,238       7          20
M3           30/0       1,004,667     1,004,724     14         71
V3           35/0       195,176       195,200       2          26
M4           40/0       451,600       451,637       4          41
===========  =========  ============  ============  =========  ===========

5.2 Sinks of the changed nets
-----------------------------

``make revision-sink-timing``: eight sessions (release 1.3 and 1.3.1; SS
and FF; func and shift), one corner and one mode each, wires extracted
with couplings and read back as SPEF. Full table:
``build/eco/revision/flow/reports/sink_timing.txt``. Slack in ps, before
/ after; func and shift gave the same figures on these ``ring_clk``
paths.

==============================================  ==================  =================
sink                                            setup SS            hold FF
==============================================  ==================  =================
``read_word[0]/D`` (old net, then new)          4,424.7 / 4,372.8   44.5 / 55.4
``packet_address[0]/SI`` (on ``_0122_``)        4,865.8 / 4,843.4   23.2 / 31.0
``packet_address[2]/SI`` (on ``_0121_``)        4,863.8 / 4,840.9   25.1 / 32.5
``u_ring._1864_/A`` (on ``_0121_``)             4,431.3 / 4,372.8   41.2 / 51.1
``u_ring._1503_/A`` (on ``_0122_``)             4,427.8 / 4,381.7   43.9 / 55.1
worst new spare input                           4,372.8 (ao32 B1)   55.4 (ao32 A3)
==============================================  ==================  =================

Every sink's hold slack rose, by 3.6 to 11.2 ps: the added load slows
the tapped nets' edges. Setup fell by at most 58.6 ps against a 5 ns
``ring_clk``. The worst after the revision: setup +4,372.8 ps, hold
+31.0 ps, against targets of +15 and +7.3 ps.

6. Checks seen to fail
======================

6.1 Refused copies and lists
----------------------------

1. Step-2 copy without ``spare_g70_tiehi_1`` (G2): ``tools/equivalence.sh``
   in ``strip_unused`` mode exits 1 in 6 s: ``strip_spares: FAIL: net
   spare_g70_hi stays in the copy and is left undriven (on
   spare_g70_ao32_1/B2)``. The old ``strip`` mode on release 1.3.1's
   netlist makes eqcheck exit 3, since ``rev1_read_value_0`` has no
   driver there.
2. Mask list: release 1.2's GDS against release 1.3's fails the
   metal-only target (15 base layers and BOUNDARY changed); hand-made
   cases with a V4 shape, an unmapped layer 150/0 and a truncated GDS
   fail.
3. Spare report: release 1.3.1's DEF read without the change list fails
   ties (6) and outputs (2).
4. Change report (``scripts/metal_changes.py``, exit 1 each): with the
   line ``connect spare_g70_ao32_1 A2 ...`` left out of a copy of the
   list, ``eco_glare_u_ring._0932_ changed but is not named by the change
   list``; against release 1.2's DEF, 8,105 cells added, 10,528 removed
   and 719 moved or resized (fill); with one M5 segment of
   ``u_ring._0555_`` moved 36 nm in a copy of the DEF, ``u_ring._0555_:
   wires or vias on V4 and above differ``.
5. Sink report (``scripts/metal_sink_report.py``, exit 1 each): a copy of
   the tables with the hold figure 55.4 ps edited to 5.4 ps fails three
   sinks below 7.3 ps; with one table deleted it fails on the missing
   file.

6.2 Splice
----------

Two first versions of the faulty list (section 6.3) failed the splice.
The first left AO32 B1 and B2 on ``spare_g70_lo`` while A1 to A3 left it;
the router then tore up four of the tie net's kept M2 pieces. The second
tapped ``u_ring._0555_`` and ``u_ring._0781_``, whose wiring runs on M5;
routed on M2 to M4 only, both nets were rerouted whole (43 and 27 kept
pieces lost). ``scripts/metal_splice.py`` failed the stage each time.

6.3 The bit joined behind the capture (G4)
------------------------------------------

``eco/revision/faults/bit_behind_capture.txt`` joins the bit on
``read_word[0]``'s output into the read-byte mux (``u_ring._2090_/A2``)
through five spares of group 70. Its layout passes the stages and the
change report (12 changed nets).

1. ``make revision-fault-equivalence``: step 1 PROOF; step 2
   NOT-EQUIVALENT at ``u_ring.u_node.read_word[0]``, in 4.4 s.
2. Sign-off's equiv (rev_fault_equiv2): FAIL, registers 2 of 17,821
   differ: ``u_ring.u_node.read_word[0]``, ``u_ring.u_node.ring_out_data[0]``.
3. The same fault as a ``[[fault]]`` of the revision's configuration
   (``eco/revision/faults/bit_behind_capture.patch``), judged by
   sign-off's faults check in rev_full1.

6.4 RTL faults
--------------

``tb/run.sh faults`` of the patched bench runs twoframe and
revision_sweep on each: the decode at 0x17, at 0x12, and bit 1 set for
bit 0. All six runs end in BENCH FAIL, for example ``twoframe after
second: register 0x13 reads 0x00000000, the model gives 0x00000001``.
The ring unit test fails on the 0x17 and bit-1 faults at its first seed.

7. Sign-off
===========

rev_full1 (``signoff run signoff/tenaya_npu_revision.toml -j 4 --record``
on the build of 57cd27b) gave SIGNOFF PASS, 30 checks passed; antenna,
rebuilt, levels and record not applicable (``--record`` wrote the
configuration's 20 figures into runs/signoff.csv). Excerpt:
runs/signoff_excerpt_1.3.1.txt.

==========================  ==============================================
item                        figure
==========================  ==============================================
frozen                      16 of 16: ports, pins, pin_order, outline,
                            base_layers, clock_tree and V4 to M9: 0
                            changes each
goals                       cells added, removed, resized and moved 0;
                            setup +26.9 ps; hold +8.7 ps
setup at SS                 +26.9 ps (func), +459.2 ps (shift)
hold at FF                  +8.7 ps, both modes; +14.6 at TT, +24.8 at SS
power at TT                 108.6 mW; standard cells 36.793 mW (``make
                            power-report POWER_FROM=build/signoff/rev_full1
                            POWER_FLAGS=--spares``); the 923 spares 0.904 uW
IR drop                     1.47% on VDD (10.3 mV), 1.17% on VSS
port-register skew          25.8 ps at SS; clock slew 32.3 ps at TT
equiv, rtl                  pass; 17,821 registers
gatesim                     24 of 24; twoframe's log on the final netlist:
                            "registers 0x11 to 0x14 read, 0 differ from the
                            model", from each of 4 starts
coverage                    99.88% lines, 99.62% branches (99.8% and 99.4%
                            by the design's own bench)
mutants                     28 of 30, 19 of 20 in control
faults                      1 of 1: the faulty change list fails equiv
drc                         258 rules, 0 markers, 124 windows
lvs                         7 of 7
==========================  ==============================================

full_11 ran the recipe of ``make signoff SIGNOFF_FLAGS=--record`` step
by step on one clean checkout of a971c23, one configuration at a time at
``-j 4``. Excerpt: runs/signoff_excerpt_full_11.txt.

Steps, one after another:

1. ``make final eco-final spares-final revision-source revision-synth
   revision-final``: 23 min; final DEFs ``afe40bee...``, ``1783fc0b...``,
   ``b2164bd0...`` and ``692dfe9a...``.
2. signoff/tenaya_npu.toml: 65 min; SIGNOFF PASS, 28 checks.
3. signoff/tenaya_npu_glare_count.toml: 64 min; SIGNOFF PASS, 29 checks.
4. signoff/tenaya_npu_spares.toml: 65 min; SIGNOFF PASS, 29 checks.
5. signoff/tenaya_npu_revision.toml: 74 min; SIGNOFF PASS, 30 checks.
6. ``make -k eco-checks spares-checks revision-checks``: 47 min; one
   failure, release 1.3's spare flip-flop distance bound (listed).

Results:

1. The lock passed in each configuration.
2. Setup at SS +26.9 ps and hold at FF +9.1 ps (release 1.1), +8.7 ps
   (releases 1.2, 1.3 and 1.3.1), as in full_10 and rev_full1.
3. ``--record`` left runs/signoff.csv unchanged: every recorded figure of
   the four configurations came out equal.
4. Two DRC draws of drc_seeds_11 ran beside the last three configurations
   (section 8).
5. In the checks, eqcheck gave PROOF in both steps for releases 1.2, 1.3
   and 1.3.1; every scan chain flushed on the three netlists; the mask
   list passed with the same 7 layers; the faulty change list was refused
   again.

8. DRC windows
==============

``scripts/metal_windows.py``: the changed wires lie in 2 windows of the
31 x 20 grid, (23, 18) and (23, 19).

===============  ========================================  ==================
draw             result                                    changed windows
===============  ========================================  ==================
default          0 markers in 258 rules (rev_full1)        (23, 18)
seed 4           0 markers in 258 rules (rev_drc_seed4)    (23, 18), (23, 19)
===============  ========================================  ==================

Both windows are judged (``scripts/drc_windows.py --changed`` over the two
folders; together 202 of 620 windows). Seeds 2, 3 and 5 were started and
stopped once their window files were cut: none of their 124 windows held
a changed wire, so they judged neither, and their decks did not finish.

Release 1.2's windows (drc_seeds_11)
------------------------------------

Release 1.2's target asks its draws to reach at least the 407 windows that
release 1.0's 19 draws reached. Its earlier draws (the default draw of
full_09 and seeds 2 to 13) had reached 392, and their window files were
deleted. drc_seeds_11 ran 19 draws on release 1.2's layout (DEF MD5
``1783fc0b...``): the default draw of full_11 and seeds 2 to 19, two at a
time at ``-j 3`` beside full_11, then four at a time. Each took 25 to 30
min and peaked at 4.3 GB.

1. Each draw passed: 0 markers in the 258 judged rules, 124 windows.
2. After each draw, ``scripts/drc_windows.py --save`` wrote its windows to
   runs/drc_windows_1.2/ and its window files were deleted.
3. The default draw and seeds 2 to 13 again gave 392 windows: a draw's
   windows depend on its seed and the layout only.
4. All 19 draws ran 414 of the 620 windows (66.8%). Of the 206 left, 162
   lie over a macro and 44 over standard-cell rows. ``make
   eco-drc-windows`` reads the saved lists and fails under 407.
5. The six windows that hold the ECO's cells, columns 22 and 23 of rows
   17 to 19, are all among them.
6. The row targets:drc_windows_1.2 left signoff/pending.

9. CI
=====

ci_12 ran ``.ci/run`` on a clean clone of a9ce30f with an empty HOME, on a
machine with nothing else running: exit 0 in 27.2 min (ci_11, before the
revision's steps: 27.7 min). The longest path is release 1.2's: register
proofs 9.6 min, ECO stages 2.4 min, its layout sign-off run 15.0 min. The
revision's synthesis (0.3 min) runs beside release 1.1's flow; its step
``revision-ci`` (stages to the final netlist, change report, spare
outputs, eqcheck in both steps) ran from 19.4 to 20.7 min, after release
1.3's spare step, at a peak of 2.5 GB.

The clean clone built the four final DEFs with the MD5s of full_10 and
rev_full1: ``afe40bee...`` (1.1), ``1783fc0b...`` (1.2), ``b2164bd0...``
(1.3) and ``692dfe9a...`` (1.3.1).

ci_13 is CI's own run of ``.ci/run`` on the landing of bee6528: it passed
in 1,503 s (25.1 min). Its step times are not on record.

ci_14 ran ``.ci/run`` on a clean clone of b912027 with an empty HOME, with
nothing else running: exit 0 in 27.3 min. The scripts' tests (129,
including the DRC window lists' tests) passed. The revision's step took
1.2 min, and release 1.2's layout sign-off run 15.7 min at a peak of 20.1
GB.

10. Scripts of earlier releases that changed
============================================

1. ``scripts/eco_source.py`` takes stacked patch sets
   (``glare_count+revision``). With one name its copy is byte-identical
   to release 1.2's.
2. ``tools/strip_spares.py``, ``tools/equivalence.sh``,
   ``scripts/spares.py``: one option each (``--change-list``,
   ``strip_unused``, ``--used``); release 1.3's outputs without them are
   byte-identical.
3. ``scripts/handoff_manifest.py``: ``spares.csv``'s description and a
   ``mask_list.txt`` entry.
4. ``flow/eco_spares/*``, ``scripts/spare*.py``,
   ``tools/strip_spares.py``: headers cut to their banners; comments
   only.

11. What failed or went unchecked
==================================

1. The spare stock after release 1.3.1: 96 cells are more than 25 um
   from an unused AO32 (worst 30.21 um); listed as
   targets:spare_stock_1.3.1.
2. The router may tear up kept wiring of a changed net (section 6.2). The
   splice then fails the stage; the remedy is another choice of spares
   or taps, not a repair.
3. At the top level the first write after a reset gets its done bit
   after ``core_ready_ring`` rises, so the bench checks that REVISION's
   done bit equals ID's; the done-clear case itself is tested in the ring
   unit test, which holds the core not ready.
4. ``make -k spares-checks`` still fails on release 1.3's spare
   flip-flop distance bound, listed as targets:spare_distance_sdfh.
