.. ===========================================================================
.. place_01.rst : first placements of the full netlist at LANES 10
.. ===========================================================================

==================================
Run record: first placements
==================================

1. What was run
===============

``make -f Makefile.flow place`` ran synthesis, floorplan, power grid, scan
swap and placement on the full RTL at LANES 10, three times. Runs 1 and 2
used the RTL before commit ``218d6d9``; run 3 used commit ``218d6d9``.
Timing is at SS with 5% derates, ideal clocks and placement parasitics,
in the functional mode with scan_en and test_mode left free. Area is the
cells, taps and macros. Scan flops and clock gates are in the netlist. Overflow is from a global route after
placement. No clock tree, detailed route or sign-off timing was run.

2. Findings and fixes
=====================

1. Run 1 left 14 gcells over capacity, one track each, at the west edge of
   u_orf's region (x = 195.5 to 196.6 um, y = 91.8 to 100.9 um). The window
   data of the line buffers enters the register file there, and the region
   began 1 um from the weight macros' column. The region now starts 6 um
   east of that column, and the unit regions are sized at a fill of 0.50
   in place of 0.55. Run 2 had no overflow over u_orf and the lanes.
2. Runs 1 and 2 missed setup from ``u_lbc.slot_cycle`` through the step
   table in u_seq to the register file's select flops: -39.5 ps in run 1
   and -127.6 ps in run 2, on a path of 16 cells whose OR2x6 stood 50 um
   from the rest. The path moves with placement: a trial with a region for
   u_seq between the weight macros gave -70.2 ps and 334 tracks of
   overflow over the register file, and was dropped. The RTL now reads the
   table a cycle ahead and registers it (commit ``218d6d9``). Run 3 missed
   by 2.0 ps on one path inside lane 2's compression tree.
3. The reset release reaches every flop in one core cycle from
   ``u_reset.u_core_reset_sync.stage2``. In run 1 this path missed by
   39.5 ps, through inverters that synthesis placed in the lanes' regions.
   It met in run 3 (slack above 6.7 ps for every path but the one above).

Report lines of run 3::

    worst slack max -2.0
    tns max -2.0
    worst slack min 6.6
    Startpoint: g_lane[2].u_lane.in_weight[16]$_DFF_P_
    Endpoint: g_lane[2].u_lane.u_tree.g_stage[4].g_row[0].g_bit[8].g_register.stored$_DFF_P_
    [INFO GRT-9010] 567 gcell edges exceed the adjusted capacity by 575 tracks; all have free tracks.
    Congested gcells: 543 in the die (575 tracks over), 0 over u_orf and the lanes (0 tracks over)

3. Results
==========

The table gives the figures of the three runs.

==================================  ==========  ==========  ==========
figure                              run 1       run 2       run 3
==================================  ==========  ==========  ==========
setup WNS at placement (ps)         -39.5       -127.6      -2.0
setup TNS at placement (ps)         -1,429.1    -4,767.6    -2.0
hold WNS, ideal clocks (ps)         7.6         16.0        6.6
worst read-port slack (ps)          122.5       165.1       162.4
worst write-port slack (ps)         338.8       277.7       355.0
overflow over u_orf, lanes (tr.)    14          0           0
overflow in the die (tracks)        346         690         575
instances, taps aside               90,558      90,393      89,509
cell area after placement (um2)     14,133      14,124      14,085
SLVT share of cells                 12.6%       11.6%       10.0%
==================================  ==========  ==========  ==========

Run 3 in detail: synthesis gave 83,199 cells and 11,809 um2 of standard
cells; the core is 301.10 x 188.19 um, the die 304.56 x 190.35 um
(1.600 : 1), 62.17% used at the start and 65.80% with taps after
placement. The 17,663 scan flops form 15 chains of 1,155 or 1,156 flops on
clk and one of 330 on ring_clk. The ten read ports have 162.4 to 279.5 ps
of slack, the write ports 355.0 to 436.3 ps.

4. Not run or open
==================

1. Clock tree, detailed routing and extraction: slack here uses ideal
   clocks, so hold and the port budgets are not yet judged.
2. The die still has 575 tracks of overflow, all west of the weight macros:
   173 in the band between the two rows of line-buffer macros, the rest in
   the channel between l3 and l4 and over the l3 macros, where M1 to M4
   are blocked and only M6 runs east to west.
3. ``signoff run --early`` on run 3's DEF passed lock, placement, sdc,
   constrained and exceptions in both modes (SIGNOFF PARTIAL).
