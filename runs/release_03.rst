.. ===========================================================================
.. release_03.rst : functional ECO glare_count and release 1.2
.. ===========================================================================

=======================================================
Run record: functional ECO glare_count and release 1.2
=======================================================

1. What was run
===============

Release 1.2 adds the read-only register GLARE_COUNT (0x12,
*Tenaya-NPU block specification*, section 6.5) as a functional ECO on
release 1.1's routed database. Release 1.1's RTL, bench, constraints and
flow scripts are unchanged; ``make`` rebuilds its database with the same
routed netlist and DEF as full_08 (MD5 ``340f41e4...`` and
``afe40bee...``). The ECO's RTL, bench, model and case changes are the
patches in ``eco/glare_count/``, which ``scripts/eco_source.py`` applies
to a copy under ``build/eco/glare_count/src``. Every layout run used 8
threads (6 where two ran side by side; the ECO's final DEF is the same
with either), and sign-off ``-j 4``.

===============  ============================================================  =========
run              command                                                       commit
===============  ============================================================  =========
fn_eco           ``signoff run`` of a scratch configuration of the patched     working
                 design, ``--only design,bench,coverage,mutants``              tree
eco_layout_1     first ECO layout: 20-bit counter in one cycle; placement      working
                 read -237.3 ps at SS into the counter                         tree
eco_layout_2     counter in two halves with a registered carry: placement      working
                 read -58.2 ps into glare_held                                 tree
eco_layout_3     publish and halo compares taken into flops; ``eco_full1``     e8e05fe
                 (full sign-off, stopped after gatesim)
eco_layout_4     new registers under the database's escaped names; new cells   working
                 padded by two sites                                           tree
eco_layout_5     as eco_layout_4, new cells kept out of the two rows above     595453f
                 the north lane fences; the layout of release 1.2
eco_full2        ``signoff run signoff/tenaya_npu_glare_count.toml -j 4`` on   2301cdc
                 eco_layout_5; stopped after 26 checks passed, to free
                 memory for full_09
eco_checks_5     ``make eco-changes eco-equivalence eco-reset-check            2301cdc
                 eco-scan-flush eco-target-reports`` on eco_layout_5
full_09          ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout,  2301cdc
                 both configurations, then ``make eco-checks``
ci_09            ``.ci/run`` on a clean clone with an empty ``HOME``           76a91fe
eco_handoff_5    ``make eco-handoff`` on eco_layout_5                          2301cdc
drc_seeds_09     ``signoff run signoff/tenaya_npu_glare_count.toml -j 3        2301cdc
                 --only drc --seed N`` on eco_layout_5
===============  ============================================================  =========

2. Logic
========

``make eco-synth`` synthesizes the patched RTL with release 1.1's script
and settings. ``scripts/eco_registers.py`` compares every register's
next-state logic with release 1.1's synthesized netlist: a structural
comparison shortlists, and a SAT proof settles each shortlisted register.
Of the 17,754 registers in both netlists, 20 differ (the ring node's
``read_word[19:0]``, whose read mux gains 0x12) and the others are proved
equal; 67 registers are new. ``flow/eco_glare_count/expected_registers.txt``
lists what may appear, and the check fails on anything else (seen to fail
on a netlist with one unrelated register's D rewired).

The new registers:

1. ``u_mask``: ``glare_counter_low[9:0]`` and ``glare_counter_high[9:0]``
   with the registered carry ``glare_carry``, ``glare_held[19:0]``,
   ``glare_toggle``, and the flags ``h_inside_halo`` and ``h_last``.
2. ``u_ring.u_node``: ``u_glare_sync`` (two flops),
   ``glare_toggle_seen`` and ``glare_count_copy[19:0]``.

The plan's estimate was 64 flops. The RTL patch took its final form in
two steps, each forced by the placed timing of the ECO's new paths at SS:

1. A 20-bit increment in one cycle: -237.3 ps at placement (gatesyn built
   it as a 16-level chain). The count rises at most once a slot, QI = 34
   cycles apart, so the upper half now takes the lower half's carry one
   cycle later: -58.2 ps.
2. The publish decision (stage 0 at (FRAME_LINES, 0) and the cut row) and
   the halo compare drove the enable of 20 held bits: both are now flops
   taken every cycle, since stage 0's position changes only at the slot
   pulse and the commit comes in cycle K_COMMIT: +50.8 ps at placement.

With release 1.1's settings, synthesis infers a clock gate for each
counter half (10 bits, one enable each) and none for the other new
registers: the ring node holds an RTL gate, behind which synthesis adds
none, and the held register's enable is late. The ECO keeps the two
gates (``eco_glare_u_mask.clockgate$_10`` and ``$_11``, sized to
ICGx4_ASAP7_75t_SL as the clock tree stage sizes every gate), ties their
test enable to ``scan_en`` and hangs them on an ungated leaf of ``clk``.
The other 45 new flops hang on ungated leaves of their own clocks, at
most four new sinks a leaf; none is behind a release 1.1 gate
(``build/eco/glare_count/clock_sinks.txt``).

3. Layout
=========

Stages, each saving a database in ``build/eco/glare_count/flow``:

1. eco_patch: the listed registers' fan-in cones and the read mux copied
   from the ECO's synthesis into release 1.1's final database, down to the
   outputs of registers, kit cells and ports that both netlists share. 94
   cone cells were not copied because a start cell of the same function
   already sits on the same signals. The 87 cells that lost every load
   (release 1.1's read-mux logic of ``read_word``) were swept, each listed
   with its reason in ``build/eco/glare_count/removed_cells.txt``.
2. eco_place: fillers removed (584,974), every start cell locked, each new
   cell at the centre of the pins that it connects, padded by two sites,
   and kept out of the two cell rows above the north lane fences while
   legalized; 89,759 start cells compared after it, 0 moved.
3. eco_scan: the new flops inserted in their clock leaves' runs, and the
   ``clk`` chains cut again into 15 of 1,164 to 1,165 flops; chain 15 holds
   the 353 flops of ``ring_clk``. 131 scan pins on 146 nets were rewired
   (``build/eco/glare_count/scan_rewired.txt``).
4. eco_route: incremental global route and detailed route of the changed
   nets: 0 overflowed gcell edges, 0 router markers, 0 wiring faults.
5. eco_repair: setup and hold repair on extracted wires, start cells
   locked, clock network unchanged: 2 hold buffers.
6. eco_final: fill, final netlist, DEF and GDS.

The whole chain takes about 2.5 minutes after synthesis and the register
proof (about 5 minutes).

Figures (``scripts/eco_changes.py``, final DEF against release 1.1's):

============================  ==============================================
figure                        eco_layout_5
============================  ==============================================
cells added                   451: 67 flip-flops, 2 clock gates, 257 logic
                              gates, 109 inverters, 16 buffers, 0 delay
                              cells
cells removed                 87, each a swept gate of the old read mux
cells resized                 0
cells moved                   0
nets rerouted                 595 (187 of them with the same pins)
M8, M9, V7, V8                802 wiring statements, 0 differ
delay cells in the netlist    2,429 (release 1.1: 2,429)
============================  ==============================================

The plan estimated about 250 cells; the copied cones of the new
registers are about 345 cells and the read mux about 137.

4. Closure trials
=================

The port report judges global-route overflow over u_orf and the lanes.
eco_layout_3 and eco_layout_4 missed it; eco_layout_5 met it:

=============  ===============================================  ============
layout         placement of the new cells                       overflow
                                                                over lanes
=============  ===============================================  ============
eco_layout_3   at the centre of their pins, packed               6 tracks on
                                                                 5 edges
eco_layout_4   padded by two sites                               3 tracks on
                                                                 3 edges
eco_layout_5   padded, and out of the two rows above the north   0
               lane fences
=============  ===============================================  ============

The crowded gcell edges lay in the row along lane_1's top edge, where the
new cone cells of ``npu_mask`` sat; their nets were among each marker's
sources.

eco_full1 (eco_layout_3) failed three checks that eco_layout_5 passes:
``frozen``, until its except list named the swept cells and the new
clock sinks; ``parasitics``, ``power`` and ``ir``, because 60 new
registers had bare brackets in their names, so the netlist and the
parasitics named them differently.

5. Function
===========

fn_eco ran ``signoff run`` on a scratch configuration with the patched
design.json copy, the ECO's ``[[extra_bench]]`` and ``--only
design,bench,coverage,mutants -j 4``, on the final RTL patch: design 14 of
14, bench 16 of 16 (all 12 runs pass), coverage 99.88% of lines (1,700 of
1,702) and 99.62% of branches (518 of 520), mutants 28 of 30 and 19 of
20. The design's own bench alone reaches 99.8% and 99.4%. The three
survivors lie in release 1.1's logic (``npu_orf`` line 218,
``npu_mask`` line 155 of review row D7, ``npu_lbc`` line 139); no mutant
of the draw fell in the new logic. Six faults were made by hand in the
new logic of an earlier RTL patch; five were run, and each was caught
(withholding removed: ``glare_errors``; halo bound off by one: every run
that reads the count; copy without reset: ``glare_reset``; copy one ring
cycle late and publish one slot late: ``glare_races``). The sixth, the
counter not cleared at frame start, no longer applied after the counter
was split, and was not run.

``make eco-test`` (the patched copy's 45 model tests and case check, the
ring unit test with four nodes reading 0x12, the new ``npu_mask`` unit
bench reaching 982,080, the patched bench's 17 runs and 10 power-up
seeds, and 23 of 23 inverted checks failing as they must) exited 0.

The patched bench reads GLARE_COUNT after the workload frame against
the model, after both frames of ``twoframe``, and in five runs of its
own. The timing that the specification states was measured on the RTL at
10 lanes: the held count changes at clk edge ``n + (W + 2) T + 16`` after
the last quad's transfer at edge ``n`` (W = 16 at T = 34 and 68, W = 72
at T = 34 and 45, W = 968 at T = 34); at LINE_QUADS 8 and T = 34 the
update leads the fall of BUSY by 2,637 clk cycles (1,775.8 ns), and the
ring copy leads STATUS's BUSY bit by 354 to 355 ring_clk cycles.

Weaknesses: the workload run's ``bench_cycles`` moves from 111,923 to
112,005 with the read at its end; a write of 0x12 while the core is in
reset (done bit clear) is stated but not tested; ``glare_reset`` does not
cover resets in test mode; the ``npu_mask`` unit bench commits in cycle 3
of 5-cycle slots, not at K_COMMIT.

6. Sign-off
===========

full_09 rebuilt release 1.1 and the ECO from a clean checkout of
``2301cdc`` and ran both configurations with ``--record``:

1. ``signoff/tenaya_npu.toml``: SIGNOFF PASS, 28 checks passed (release
   1.1's layout: the same routed netlist and DEF as full_08, MD5
   ``afe40bee...`` of final.def; its 20 figures in runs/signoff.csv are
   unchanged).
2. ``signoff/tenaya_npu_glare_count.toml``: SIGNOFF PASS, 29 checks
   passed, lock passing; ``record`` wrote its 20 figures.

The ECO's final DEF of full_09 has the MD5 of eco_layout_5
(``1783fc0b...``).

=================================  =================  ====================
figure (sign-off of the ECO)       release 1.1        release 1.2
                                   (full_08)          (full_09)
=================================  =================  ====================
setup, func, SS / TT / FF          +26.9 / +115.4 /   +26.9 / +115.4 /
                                   +148.9 ps          +148.9 ps
setup, shift, SS                   +465.1 ps          +459.2 ps
hold, FF / TT / SS (both modes)    +9.1 / +14.6 /     +8.7 / +14.6 /
                                   +24.8 ps           +24.8 ps
frozen                             (none)             9 of 9 items; 451
                                                      added, 87 removed,
                                                      0 resized, 0 moved,
                                                      1,133 nets rerouted
power at TT, workload              108.5 mW           108.6 mW
standard cells                     36.7 mW            36.8 mW
  flip-flops                       14.31 mW           14.36 mW
  clock-tree buffers               7.98 mW            8.00 mW
  combinational                    12.84 mW           12.83 mW
IR drop VDD / VSS                  1.47 / 1.17%       1.47 / 1.17%
port-register skew, SS             25.9 ps            25.8 ps
clock slew at TT                   27.1 ps            32.3 ps
coverage, lines / branches         99.88 / 99.60%     99.88 / 99.62%
mutants                            28/30, 18/20       28/30, 19/20
gate simulation                    24 of 24           24 of 24
DRC (default draw)                 0 markers          0 markers in 258
                                                      rules on 124 windows
cell area                          13,823.0 um2       13,874.6 um2
synthesized cells                  72,475             72,921
=================================  =================  ====================

The clock slew's worst pin is ``u_mask.glare_toggle``'s, on a leaf that
took new sinks. The ``frozen`` check counts a net as rerouted where any
of its wiring differs, fill-side shapes included; ``scripts/eco_changes.py``
compares each net's routed segments, and counts 595.

The ECO's own checks (eco_checks_5, and ``make eco-checks`` in full_09):

1. ``make eco-frozen-check``: the except list names the 87 swept cells
   and the 69 new clock sinks, as the patch stage made them.
2. ``make eco-equivalence``: PROOF in both steps (patched RTL against the
   ECO's synthesis in 18.7 s; that synthesis against the final netlist in
   4.2 s, with ``clock_gates: as_enables``).
3. ``make eco-reset-check``: RESET_X PASS on the patched RTL and on the
   ECO's final netlist (there without ``scan_out``, which shows the
   chains' last flops), and RESET_X FAIL inside reset, as it must.
4. ``make eco-scan-flush``: every chain passes; the broken copy fails.
5. ``make eco-target-reports``: 84,228 instances, utilization 65.44%
   final, SLVT 15.6% of 84,217 cells, port-register offset at most
   27.1 ps (flow's own timing), and the register-file port report PASS:
   read setup +103.8 to +228.6 ps at SS, hold +22.8 to +70.0 ps at FF;
   write setup +168.6 to +368.9 ps, hold +13.8 to +18.5 ps; 0 tracks
   over capacity over u_orf and the lanes.
6. Delay cells (``scripts/hold_cells.py`` on the final netlist): 2,429 in
   1,886 chains, 52 of them on shift paths; release 1.1 had 2,429 and 53.

ci_09: ``.ci/run`` on a clean clone of ``76a91fe`` with an empty
``HOME`` exited 0 in 59 min, with full_09 running beside it on the same
machine. It ran release 1.1's CI as before and ``make eco-ci``: the
patched copy's tests, the ECO stages through the final netlist, the
frozen list, sign-off's layout checks of the ECO configuration (7
passed), the scan flush, the reset check and eqcheck (PROOF in both
steps).

eco_handoff_5: ``make eco-handoff`` built release 1.2's 13 views; the
boundary report passed. doc/integration.rst gives its figures beside
release 1.1's.

7. DRC draws
============

Each draw is ``signoff run signoff/tenaya_npu_glare_count.toml -j 3
--only drc --seed N --out build/signoff/eco_drc_seedN`` on eco_layout_5
(seeds 2 and 3 side by side at ``-j 3``, then seeds 4 and 5 at ``-j 4``),
beside full_09's default draw:

======================  ========  ===========  =====================
run                     windows   judged       rules with markers
                                  markers      that stock blocks
                                               break too
======================  ========  ===========  =====================
full_09 (default draw)  124       0            14 (83,006 markers)
seed 2                  124       0            15
seed 3                  124       0            15
seed 4                  124       0            15
seed 5                  124       0            14
======================  ========  ===========  =====================

Each draw passed. ``scripts/drc_windows.py`` (the final DEF, the four
fakeram LEFs, ``304.56 190.35 31 20`` and the five ``drc`` folders) counts
their union: 314 of the 620 windows (50.6%), against the 407 that release
1.0's 19 draws reached. Of the 306 windows that no draw checked, 213 have
their centre over an SRAM macro, which sign-off reads as a black box, and
93 over standard-cell rows. The ECO's added cells lie in columns 22 and 23
of the three north rows: five of those six windows were checked; the
window of column 22 in the north row was not. The target of at least 407
windows is not met: each draw took 20 to 26 minutes here, and more draws
did not fit in the time that remained. It stands in ``signoff/pending``
as the project's row ``targets:drc_windows_1.2``.

The map, north row first (``#`` checked, ``m`` not checked and over a
macro, ``.`` not checked and over standard-cell rows)::

    mm..mmm.mmm.#m#mmmmm##.#.##....
    mm..mmm.mmm##mmmmmmm.########..
    mm..mmm.mmm####mmmm######.#####
    mm.#mmm.mm###mmmmmmm#####.####.
    mm##m#m.mmm###mmmmmm########.##
    mm.###m.mm###mmmm#########.#.#.
    m###mmm.mm####mmm##############
    mm##mmm.mmm###mmm########.#####
    mm##mmm.mmm###mmm##.##########.
    ..############################.
    .#####.##############.#########
    m###mmm.m#m##mm#m####.########.
    mm##mmm.mmm###mm###############
    m###mmm.mm####mm##########.##.#
    m####mm.mm#.##mm###m##..#####..
    mm..mmm.mmm##mmmmmmm.#########.
    mm..#mm.mmm##mmmm#mm###.#.##.#.
    mm..#mm.mmm#.mmmmmmm#####..###.
    mm..mmm.mmm.#m#mmmmm.#####.#.##
    mm.#mmm.mmm..mmmmmm###.....##..

