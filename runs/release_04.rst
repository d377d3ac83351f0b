.. ===========================================================================
.. release_04.rst : spare cells on release 1.2's layout, release 1.3
.. ===========================================================================

=====================================================
Run record: spare cells and release 1.3
=====================================================

1. What was run
===============

Release 1.3 adds spare cells to release 1.2's routed database as an
all-layer change, so that a fix found in the chip's bring-up can later be
made in metal and via masks only. Releases 1.1's and 1.2's sources,
scripts and configurations are unchanged, with three exceptions that
change no result of theirs (section 8). ``make`` rebuilds release 1.1's
and 1.2's databases with the same routed DEFs as full_08 and full_09 (MD5
``afe40bee...`` and ``1783fc0b...``, run rebuild_10). The spare stages
(``flow/eco_spares/``, ``tools/spares.mk``) run on release 1.2's final
database; layout runs used 8 threads, sign-off ``-j 4``, DRC draws
``-j 3``.

===============  ============================================================  =========
run              command                                                       commit
===============  ============================================================  =========
spares_trial_1   first placement, without the M1 and M2 rules: the tie         working
                 route found no access point on 70 spare pins                  tree
spares_trial_2   as spares_flow_1, with each group gathered round a flop       working
                 that landed 6 um or more from its point                       tree
spares_trial_3   every free flop spot in the channel between the SRAM rows     working
                 counted with the M2 rules relaxed to bare overlap             tree
spares_flow_1    ``make spares-final``: the spare stages, from the mix and     7b4eb08
                 the points to the final DEF, netlist and GDS
rebuild_10       ``make final eco-final`` after the restitch script gained     18aada4
                 its spare rule: release 1.1 and 1.2 rebuilt, DEFs compared
spares_layout_1  ``signoff run signoff/tenaya_npu_spares.toml -j 4 --only      7b4eb08
                 frozen,placement,routing,slack`` on spares_flow_1
spares_checks_1  ``signoff run ... --only equiv,structure,constrained,clocks,  7b4eb08
                 electrical,crossings,sdc,exceptions,grid,lvs``
spares_reach_1   ``make spares-flop-reach``: every free spot for a spare       7b4eb08
                 flip-flop, and the cells no flop could bring within bound
spares_checks_2  ``make spares-checks``: spare report, change figures,         18aada4
                 except list, eqcheck, scan flush, reset check, chain check
                 and restitch, target reports, register-file port report
                 (the port report again at 5471180)
equiv_scan_3b    ``make spares-equivalence`` on a copy of the netlist with     working
                 one spare output wired to a live flop's D                     tree
full_10          ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout:  18aada4
                 the three configurations
drc_seeds_10     ``signoff run signoff/tenaya_npu_spares.toml -j 3 --only drc  18aada4
                 --seed N`` on spares_flow_1's layout
drc_seeds_10b    the same on release 1.2's layout, seeds 6 to 13               ae8d602
===============  ============================================================  =========

2. Spare groups
===============

2.1 Mix
-------

``scripts/spare_mix.py`` reads release 1.2's final netlist and chooses
each slot of the group from the design's own cell use. Clock-tree buffers
and clock gates are left out of the counts: a spare serves a data-path
fix.

1. Threshold voltage: LVT, which 71,054 of the 82,306 logic cells use.
   SLVT would raise the spares' leakage and count against the 25% SLVT
   limit.
2. Drives: the one that most cells of each family use, both threshold
   voltages counted.
3. AND-OR and OR-AND slots: the design has 5 AOI22 and 228 OAI22 cells,
   against 8,953 AO32 and 3,288 OA332 that synthesis picked. The group
   takes the AO32 and the OA332.

=======  =====  ======================  ===========================================
type     cells  master                  reason
=======  =====  ======================  ===========================================
inv      2      INVx1_ASAP7_75t_L       14,181 of 17,563 inverters
buf      1      BUFx2_ASAP7_75t_L       1,062 of 3,780 buffers
nand2    2      NAND2x1_ASAP7_75t_L     779 of 814 NAND2
nor2     2      NOR2x1_ASAP7_75t_L      1,046 of 1,067 NOR2
ao32     1      AO32x1_ASAP7_75t_L      the AND-OR cell used most: 8,953
oa332    1      OA332x1_ASAP7_75t_L     the OR-AND cell used most: 3,288
xor2     1      XOR2x2_ASAP7_75t_L      2,652 of 2,861 XOR2
sdfh     1      SDFHx1_ASAP7_75t_L      17,614 of 17,821 scan flip-flops
tielo    1      TIELOx1_ASAP7_75t_L     the kit's only TIELO
tiehi    1      TIEHIx1_ASAP7_75t_L     the kit's only TIEHI
=======  =====  ======================  ===========================================

A group is 13 cells. The TIELO ties the inverters, the buffer, the NOR2,
the AO32 and the flip-flop (16 pins); the TIEHI ties the NAND2, the OA332
and the XOR2 (14 pins). The flip-flop's D, SI, SE and CLK are on the
TIELO's net, and it is on no chain. Outputs are open.

2.2 Points
----------

``scripts/spare_grid.py`` places one point per group on release 1.2's
layout:

1. A staggered grid, 20 um pitch outside the lane fences and the register
   file and 34 um inside, so that every place lies within one pitch
   (Manhattan) of a point. Grid points with no cell of their class within
   half a pitch (over a macro, off the rows) are dropped: 41 kept, 4 of
   them inside.
2. Gap points where cells remain beyond their bound less a margin of
   4 um, each on the cell that brings the most of them within reach: 30,
   all outside the fences, most along the macros' edges.

71 groups, 923 cells: 1.08% of release 1.2's 85,151 instances (fill
aside) and within the limit of 1,200 cells added.

2.3 Placement (stage spares_place)
----------------------------------

Fill removed (583,188 cells), then each cell of each group on the free
sites nearest its point, widest first, FIXED:

1. No site under a cell of release 1.2; none in the two rows above the
   north lane fences (205.0 to 279.8 um, 163.0 to 163.6 um), in a macro's
   halo (2.16 um left and right, 1.08 um above and below) or in the first
   and last micron of a row segment.
2. Two free sites on each side of each spare. With one, the router found
   no access to a flip-flop's CLK pin next to its neighbour.
3. No M1 wire of release 1.2 within 18 nm of the cell, the cell's own M2
   shapes (the flip-flop has seven, on five of the row's seven tracks)
   clear of release 1.2's M2 wires by 18 nm across and 36 nm along the
   track, and an M2 track over each pin free for a via. Before these
   rules the first tie route found no access point on 70 spare pins.
4. Where the tie route still refuses a spot, ``scripts/spare_refused.py``
   names the spare and the stage runs again with that spot barred
   (``flow/eco_spares/place_route.sh``). spares_flow_1 took two rounds:
   ``spare_g36_oa332_1`` left a short on M3 in the first.

Of the 852 cells other than the flip-flops, 638 lie within 2 um of their
group's point and all within 11.0 um. The flip-flop fits only where
release 1.2's M2 leaves its five tracks free: in 16 groups it stands 6 to
43 um from its point, and its tie wire runs that far.

3. Tie route
============

Stage spares_route (``flow/eco_spares/route.tcl``, ``routed.tcl``):

1. A scratch session reads the placed DEF. Each of release 1.2's 91,472
   signal nets becomes special, each shape of its wire a special box of
   the same layer and size, each via the same via.
2. Global route of the 142 tie nets on M2 to M4: 0 congested gcell
   edges.
3. Detailed route: 0 markers, ``check_wiring`` 0 faults.
4. ``scripts/spare_splice.py`` copies only the tie nets' statements into
   the placed DEF; every other line is copied as it is.
5. The spliced DEF is read into a new database: ``detailed_route
   -check_only`` over the whole layout finds 0 markers; ``check_wiring``
   0 faults.

Tie wire: 3,787 segments, 971.4 um of centre line (``make
spares-windows``). The scratch route took 60 to 150 s; the whole stage,
both rounds, about 5 minutes.

4. Changes against release 1.2
==============================

``scripts/spares_changes.py`` (spares_checks_2) and sign-off's frozen
check (spares_layout_1, full_10):

===========================  ==============================================
figure                       release 1.3 against release 1.2
===========================  ==============================================
cells added                  923: 142 inverters, 71 buffers, 497 logic
                             gates, 71 flip-flops, 142 tie cells
cells removed                0
cells resized                0
cells moved                  0
nets of release 1.2 changed  0 (wiring and pins)
nets added                   142 tie nets
nets rerouted (sign-off)     142, the tie nets
M8, M9, V7, V8               802 statements, the same
fill                         583,188 cells before, 579,842 after
cell area                    13,874.6 to 13,974.0 um2 (+99.4 um2)
final utilization            65.44% to 65.61%
===========================  ==============================================

5. Spare report
===============

``make spares-report`` (``scripts/spares.py``) on the final DEF
(spares_checks_2): read, groups, ties, outputs and units pass; the
distance bounds fail for the flip-flop only.

1. 71 groups of the fixed 13 cells.
2. 2,130 spare inputs, each on its group's tie net; 142 tie nets, each
   one tie output and spare inputs.
3. 781 spare outputs, all on no net.
4. By unit: u_reset 18 cells, 0 spares; u_ring 1,670, 19; u_lbc 10,224,
   157; u_mask 2,305, 26; u_orf 8,282, 25; u_wgt 11,348, 233; u_scale 105,
   1; u_seq 5,101, 59; g_lane[*].u_lane 24,623, 41; g_rnq[*].u_rnq 7,441,
   123; u_d2s 203, 2; top level 18,879, 237; 91,122 standard cells in all.
5. Distances, worst cell to the nearest spare of each type:

=======  ==========================  ==========================
type     lane fences and register    elsewhere (bound 25 um)
         file (bound 40 um)
=======  ==========================  ==========================
inv      34.9 um                     24.1 um
buf      35.3 um                     23.6 um
nand2    35.5 um                     23.8 um
nor2     34.8 um                     22.8 um
ao32     35.9 um                     23.4 um
oa332    35.5 um                     23.3 um
xor2     35.4 um                     23.3 um
sdfh     36.6 um                     41.9 um: 1,768 of 48,922
                                     cells over (missed)
tielo    35.8 um                     23.7 um
tiehi    35.5 um                     23.3 um
=======  ==========================  ==========================

The flip-flop's miss lies in the horizontal channel between the SRAM rows
(x 80 to 170 um, y 80 to 110 um): 716 of the 1,768 cells in u_lbc, 554 in
u_wgt, 486 at the top level, 13 in u_seq. The channel's routes run on M2,
the preferred horizontal layer, over every free site. spares_reach_1
lists every free spot that passes the placement's rules for the
flip-flop: 139,379 spots (every second site) on the die. Three attempts
were made to bring the flip-flop nearer:

1. Rules relaxed to bare overlap (spares_trial_3): of 9,705 free flop
   spots in x 120 to 168 um, y 80 to 115 um, 9 overlap no M2 wire and none
   keeps the spacing.
2. Groups gathered round their flip-flop where it landed more than 6 um
   away (spares_trial_2): the other types then missed their bound in the
   same channel, 1,529 to 1,854 cells over for each type.
3. More groups on the best free flop spots (spares_reach_1): with a
   flip-flop on every free spot 1,685 cells would still lie beyond 25 um
   (worst 40.8 um); three more groups would bring 83 cells in.

Meeting the bound needs M2 wires of release 1.2 moved, which the release
forbids (hold at FF has 1.4 ps over its target). The miss stands in
``signoff/pending`` as ``targets:spare_distance_sdfh``.

6. Sign-off and timing
======================

full_10 ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
18aada4 (220 min for the build and the three runs, with DRC draws beside
it):

1. ``signoff/tenaya_npu.toml``: SIGNOFF PASS, 28 checks; the same figures
   as full_08 (final DEF MD5 ``afe40bee...``).
2. ``signoff/tenaya_npu_glare_count.toml``: SIGNOFF PASS, 29 checks; the
   same figures as full_09 (``1783fc0b...``).
3. ``signoff/tenaya_npu_spares.toml``: SIGNOFF PASS, 29 checks, the lock
   passing (``b2164bd0...``; excerpt runs/signoff_excerpt_1.3.txt).

Then ``make eco-checks`` passed, and ``make spares-checks`` failed on the
spare report's flip-flop bound (section 5) and on the port report, which
at 18aada4 refused congestion read from another database; at 5471180 the
report passed (spares_checks_2, section 7).

=================================  ==================  ==================
figure (sign-off, full_10)         release 1.2         release 1.3
=================================  ==================  ==================
setup at SS, func                  +26.9 ps            +26.9 ps
setup at SS, shift                 +459.2 ps           +459.2 ps
setup at TT / FF, func             +115.4 / +148.9 ps  +115.4 / +148.9 ps
hold at FF, both modes             +8.7 ps             +8.7 ps
hold at TT / SS                    +14.6 / +24.8 ps    +14.6 / +24.8 ps
power at TT, whole block           108.55 mW           108.55 mW
standard cells (power_mw less      36.79 mW            36.79 mW
macro_power_mw)
the 923 spares                                         0.904 uW, leakage
IR drop, VDD / VSS                 1.47% / 1.17%       1.47% / 1.17%
port-register skew at SS, clk      25.8 ps             25.8 ps
clock slew at TT                   32.3 ps             32.3 ps
clock pins of the tree             17,832              17,832
frozen: cells added / moved        451 / 0             923 / 0
frozen: removed / resized          87 / 0              0 / 0
frozen: nets rerouted              1,133               142 (the tie nets)
coverage, lines / branches         99.88% / 99.62%     99.88% / 99.62%
mutants, all / control             28 of 30 / 19 of    28 of 30 / 19 of
                                   20                  20
gate simulation                    24 of 24            24 of 24
DRC, default draw                  0 markers           0 markers
=================================  ==================  ==================

Release 1.3's figures equal release 1.2's to the printed digit. The tie
wires are static: their coupling moved three register-file port paths by
0.1 to 0.4 ps (section 7) and no figure above. The spares' power comes
from ``make power-report POWER_FROM=... POWER_FLAGS=--spares`` on
full_10's power table.

7. Other checks
===============

1. Equivalence (``make spares-equivalence``, spares_checks_2): step 1,
   release 1.2's patched RTL against its synthesis, PROOF in 28.0 s; step
   2, that synthesis against a copy of the final netlist without the 923
   spares and 142 tie nets (``tools/strip_spares.py``), PROOF in 6.2 s.
   It runs once the spare report shows read, groups, ties and outputs
   passing. On a copy with ``spare_g2_inv_1``'s Y driving the D of
   ``u_seq.capture_index[0]``, eqcheck refused the stripped netlist (exit
   3, an undriven net; equiv_scan_3b). eqcheck 0.14.0 also proves the
   unstripped netlist: it leaves out registers that nothing reads (389
   against release 1.2's 318, the 71 spare flip-flops) without a message.
2. Scan flush of the final netlist: 15 chains of 1,164 to 1,165 flops on
   clk and one of 353 on ring_clk, as release 1.2; every chain passes; a
   broken copy fails.
3. Four-state reset check of the final netlist: pass after reset; the
   check fails inside reset, as it must.
4. Chain check (``scripts/floorplan_check.py`` on the routed DEF before
   fill): 17,821 scan flops, all chained; the 71 spare flops are left out
   by name. On the final DEF the same script fails on utilization (94.7%
   with fill), which it judges for a placed DEF.
5. Restitch by clock on a copy of the final database
   (``flow/eco_spares/restitch_check.tcl``): 16 chains restitched, 440
   repeaters left without loads removed, every spare flop still on its
   tie net. With release 1.2's restitch procedures it stops at
   ``spare_g10_sdfh_1``, which has no clock. On a routed database the
   procedure needed one more change: repair had replaced four of the
   placement's ``scan_out_buffer_N`` cells, so the tail is now found by
   walking back from the port.
6. Register-file port report (``make spares-port-report``, at 5471180):
   read ports +103.8 to +228.5 ps setup at SS, +22.8 to +70.0 ps hold at
   FF; write ports +168.2 to +368.9 ps setup, +13.8 to +18.5 ps hold; 0
   tracks over u_orf and the lanes. Against release 1.2 three setup
   figures moved by 0.1 to 0.4 ps (the tie wires' coupling). Its overflow
   comes from release 1.2's final database, the last full global route,
   which release 1.3's database (read from a DEF) does not keep; the tie
   route's own global route showed no congested edge.
7. Cell count 85,151 instances (budget 110,000); SLVT 15.4% of 85,140
   cells; port-register skew 27.1 ps at SS by the project's script, the
   same as release 1.2's by the same script.

8. Scripts of releases 1.1 and 1.2 that changed
===============================================

Each change leaves every result of releases 1.1 and 1.2 as it was
(rebuild_10: the same DEFs).

1. ``flow/scan_restitch.tcl``: spare flops are no chain members, and a
   port's tail buffers are found when repair renamed them. The tree stage
   of release 1.1 reran; its output was byte for byte the same.
2. ``scripts/floorplan_check.py``: spare flops are no chain members.
3. ``tools/equivalence.sh``: ``EQUIV_STEP2_SPARES=strip``; unset, it runs
   as before.
4. ``scripts/port_report.py`` and ``tools/handoff.mk``: the database that
   the congestion comes from may be named (``HANDOFF_CONGESTION_DB``);
   by default it is the timed one, as before.
5. ``scripts/drc_windows.py``: ``--changed`` counts a list of windows.

9. DRC windows
==============

``make spares-windows`` lists the windows of sign-off's 31 x 20 grid that
hold a spare cell or a tie wire: 120 of 620 (108 hold a spare cell, 118 a
tie wire). Each draw judges 124 windows. All 12 draws passed with 0
markers in the 258 judged rules:

==================  ==============================  =====================
draw                changed windows judged in it    changed windows so far
==================  ==============================  =====================
seed 2              37                              37
seed 3              36                              61
seed 4              45                              77
seed 5              36                              85
seed 6              35                              91
seed 7              37                              94
seed 8              37                              98
seed 9              33                              99
seed 10             33                              100
seed 11             35                              100
seed 12             42                              101
default (full_10)   (counted with the rest)         102
==================  ==============================  =====================

18 changed windows were judged by no draw (``targets:drc_windows_1.3``):
columns 0, 2 and 3 along the west edge (rows 3, 4, 9, 16 to 19), row 0
along the south edge (columns 12, 23, 25, 29), and columns 25 (rows 1
and 2), 16 (row 11), 11 (row 19) and 30 (row 3). The draws favour
windows with more wiring; these hold little besides the spares. Each draw
took 22 to 31 minutes at ``-j 3``.

Release 1.2's own layout (drc_seeds_10b): seeds 6 to 13 passed with 0
markers each. With the default draw of full_09 and seeds 2 to 5 the union
is 392 of 620 windows, against the 407 that release 1.0's 19 draws
reached; 55 of the 228 unreached windows lie over standard-cell rows.
``targets:drc_windows_1.2`` stands with that figure. (Later, drc_seeds_11
reached 414 windows with seeds 2 to 19; runs/release_05.rst, section 8.)

10. Continuous integration
==========================

1. ci_10: ``.ci/run`` on a clean clone of ae8d602, each target timed:
   71.5 min, with other runs on the machine. The two layout sign-off runs
   took 14.5 and 14.6 min, simulation 12.5 min, release 1.2's register
   proofs 9.6 min, the two scan flushes 5.6 min, release 1.1's flow 4.7
   min.
2. ``tools/ci.mk`` runs the same checks as steps side by side: release
   1.2's register proofs beside release 1.1's flow, simulation beside
   layout, the two layout sign-off runs together, release 1.3's spare
   stages and checks beside them. ``tools/ci_step.py`` times each step
   and its peak memory.
3. ci_11: ``.ci/run`` on a clean clone of d306aaa with an empty HOME,
   the machine otherwise idle: exit 0 in 27.7 min. Release 1.3's step
   (``spares-ci``) took 8.2 min beside the sign-off runs and added
   nothing to the total. The longest path: register proofs 9.8 min, ECO
   stages 2.4 min, release 1.2's layout sign-off run 15.2 min.

11. Scripts of release 1.3
==========================

The rules that the spare scripts apply, beyond those of sections 2 to 9:

1. ``flow/eco_spares/place_route.sh`` runs stage spares_place, the scratch
   route, the splice and stage spares_route in turn, at most five rounds.
   ``scripts/spare_refused.py`` names a refused spare in two ways: a pin
   without an access point (DRT-0073 and DRT-0074 in the log), and a
   router marker on a tie net, for which the spare of that group nearest
   the marker is named. It fails when it names none.
2. Stage spares_place writes ``base_cells.txt`` (release 1.2's cells but
   fill, with master, position and orientation) and ``spare_cells.txt``
   (the spares). Stages spares_route and spares_final check every cell of
   the first list against the database.
3. ``scripts/spare_splice.py`` fails when a tie net is missing or unrouted
   in the scratch DEF, has other pins there than in the placed DEF, or
   names a via that neither the placed DEF nor the technology LEF defines,
   and when the scratch DEF's NETS section holds any other net.
4. Stage spares_final writes ``final.v`` before fill goes in, without fill
   and taps. It then inserts fill, connects the supplies, checks the
   placement and writes ``final.def`` and ``final.odb``.
   ``flow/finish.py`` streams ``final.def`` to ``final.gds``.
5. ``scripts/spare_mix.py`` fails on a netlist with no cell of a slot's
   family. ``scripts/spare_grid.py`` numbers the groups from the bottom
   left, row by row.
6. ``scripts/spares.py`` exits 0 only when its six checks pass (read,
   groups, ties, outputs, units, bounds). Distances run between cell
   centres. Fill is left out of every figure. Taps count at the top level
   and are left out of the bounds.
7. ``scripts/spares_changes.py`` fails on an added cell not named
   ``spare_g*``, on a cell of release 1.2 removed, resized or moved, on a
   net of release 1.2 with other pins or wiring, on an added net other
   than a tie net, and on any change on M8 or M9.
8. ``scripts/spares_frozen_except.py`` compares the configuration's except
   list, between its marker lines, with the spare flip-flops of
   ``spare_cells.txt``; with ``--write`` it rewrites that block.
9. ``tools/strip_spares.py`` removes every instance named ``spare_g*``, by
   name alone, and the declarations of the nets that only spares named.
   A net that a spare drove and live logic reads stays, undriven, so
   that eqcheck refuses the copy. ``--list`` writes each removed instance
   and each net with its fate. The script fails on a netlist that is not
   one flat module, and on one without spares.
10. ``flow/eco_spares/restitch_check.tcl`` takes ``RESTITCH_SCRIPT``,
    another copy of the restitch procedures, to see the check fail on one
    that takes spare flops for chain members.

12. What failed or went unchecked
=================================

1. The flip-flop's distance bound: 1,768 cells beyond 25 um (section 5).
2. DRC: 18 of the 120 changed windows judged by none of the 12 draws
   (section 9).
3. Release 1.2's DRC union: 392 of the 407 windows asked for.
4. CI runs no sign-off layout check of release 1.3's configuration (a
   third sign-off run beside two would not fit in memory); in CI release
   1.3 rests on the router's check of the whole layout, the change
   report, the spare report, eqcheck, the scan flush and the reset check.
5. full_10's own checks at 18aada4 failed the port report on the source
   of its congestion; the report passed at 5471180, which names that
   source. The figures of section 6 are full_10's; those of section 7
   are spares_checks_2's.
6. The spare flip-flops are on no scan chain; a revision that uses one
   stitches it or lists it outside full scan.
7. Not run: a metal-only revision on release 1.3 (the next job), and
   sign-off's ``--release`` run of release 1.3.
