.. ===========================================================================
.. rebuild_01.rst : the release layout rebuilt on another machine
.. ===========================================================================

===================================================
Run record: rebuild from committed files, DRC draws
===================================================

The machine of the earlier runs was replaced. This record rebuilds every
result from a clean checkout of commit ``417d510`` with ``build/`` a link
to an empty folder, and widens the DRC sample with other draws of
sign-off's windows.

1. Sign-off run ("full_06")
===========================

Command: ``make signoff SIGNOFF_FLAGS=--record`` (8 flow threads, sign-off
``-j 4``).

1. Verdict: ``SIGNOFF PASS``, 28 checks passed; frozen, antenna, rebuilt,
   levels, faults and record not applicable. ``record`` is not applicable
   because ``--record`` writes runs/signoff.csv instead of comparing it.
2. Time: 36.5 minutes in all; the flow took 3 minutes.
3. The synthesized netlist has MD5 ``1ffccb5cb028d055a3f8fb7451576cb4``
   and the routed netlist ``7b4b600cfb0d0f265d3f403b1ebcb5d7``: the same
   as full_04 and full_05.
4. runs/signoff.csv was written again and is unchanged, byte for byte:
   its 20 figures equal those of full_05.
5. The flow inserted 4,318 hold buffers over all stages (sum of the
   RSZ-0032 lines of ``build/flow/cts.log``, ``route.log`` and
   ``eco.log``: 34 and 2,114 in the tree stage, 20, 2, 20 and 2,083 in
   the route stage, 45 in the ECO stage).
6. The mutant check drew the same four survivors as function_b
   (runs/function_02.rst, section 4).

2. Hand-off ("handoff_06")
==========================

Command: ``make -j 2 handoff`` on the build of full_06 (29 s).

Every view has the SHA-256 of handoff_05 (runs/release_01.rst, section 4),
except the GDS: it has the same size (191,409,496 bytes) and other bytes
(SHA-256 ``e1da1e0e78017447`` here). The port report passed.

3. DRC on other windows ("drc_seeds_06")
========================================

ASAP7 has no sign-off DRC deck of its own: sign-off runs the flow's
KLayout deck on windows of 10 um, on a fifth of the die's 620 windows,
drawn anew with ``--seed``. Each draw below is ``signoff run
signoff/tenaya_npu.toml -j 4 --only drc --seed N --out
build/signoff/drc_seedN`` on the layout of full_06 (seeds 2 to 7 at
``-j 4``, three at a time; seeds 8 to 19 at ``-j 3``, four at a time).

======================  ========  ===========  ===========================
run                     windows   judged       markers in the rules that
                                  markers      stock blocks break too
======================  ========  ===========  ===========================
full_06 (default draw)  124       0            81,350 (14 rules)
seed 2                  124       0            80,413 (15 rules)
seed 3                  124       0            77,518 (15 rules)
seed 4                  124       0            80,465 (15 rules)
seed 5                  124       0            79,577 (14 rules)
seed 6                  124       0            83,966 (14 rules)
seed 7                  124       0            81,459 (15 rules)
seed 8                  124       0            84,454 (15 rules)
seed 9                  124       0            84,004 (14 rules)
seed 10                 124       0            81,913 (15 rules)
seed 11                 124       0            82,370 (15 rules)
seed 12                 124       0            78,820 (15 rules)
seed 13                 124       0            82,570 (15 rules)
seed 14                 124       0            82,354 (14 rules)
seed 15                 124       0            79,979 (15 rules)
seed 16                 124       0            83,878 (15 rules)
seed 17                 124       0            77,914 (15 rules)
seed 18                 124       0            84,311 (15 rules)
seed 19                 124       0            81,601 (15 rules)
======================  ========  ===========  ===========================

Each of the 19 draws passed. The fifteenth stock rule of some draws is
``GATE.ACTIVE.S.4``.

Windows were counted with ``scripts/drc_windows.py`` (``$PYTHON_EXE
scripts/drc_windows.py --def full/layout/final.def --lef`` each fakeram
LEF of the platform ``304.56 190.35 31 20`` and the 19 ``drc`` folders).
Together the draws ran the deck on 407 of the 620 windows (65.6%); seven
draws had covered 339. In the map below, the draws favoured
windows over standard-cell rows. Of the 213 windows that no draw checked,
168 have their centre over an SRAM macro, which sign-off reads as a black
box with its LEF pins, and 45 have it outside every macro: in the gaps
between macros and at the die's edge. The map, north row first (``#``
checked, ``m`` not checked and over a macro, ``.`` not checked and
outside the macros):

::

    mm.#mmm.mmm..m#mmmm######.####.
    mm..mmm.mmm.#mmmmmm############
    m#..m#m.m#m####mmmm############
    m#.#mmm.mmm###mmmmm############
    m#####m.mmm###mm##m############
    m#####m.m####mmm###############
    m####mm.mm####mm###############
    mm###mm.mmm#####m#############.
    mm###m##mmm#####m##############
    ###############################
    .##############################
    #m############################.
    mm##mmm.mmm#####m##############
    m###mmm.mm###mmm###############
    m#####m.mm####mmm##############
    mm##mmm.mmm##m##mm#m###########
    mm.###m.mmm##mmmm#m############
    mm..#mm.mm####mmmmmm###########
    m#.#m#m.mmm..m#mmmmm####.#...##
    m#..mmm.mm#.#mmmmm#####.#.#####

The script places each window by the centre of its shapes that span
under 15 um; in seeds 4 and 5 two windows each fell on one grid place, so
the union may be a few windows short. The script stops on a folder with no
window file (run once on an empty folder, and in ``make script-test``).

4. Continuous integration ("ci_06")
===================================

Command: ``env HOME=/tmp/emptyhome .ci/run`` on a clean clone of commit
``ea338de``, with no build folder. It exited 0 in 19.1 minutes. It ran
the model, schedule, case, unit and script tests (59 script tests), the
twelve bench runs with ten power-up seeds, the four-state reset check,
sign-off's function group, the flow to the ECO stage, the early and
layout checks, the scan flush (every chain passes, the broken chain
fails), sign-off's layout group, the target reports with the
register-file port report, and eqcheck (proof in both steps). The lines
that read FAIL in its log are the negative tests: the corrupted bench
case, the broken scan chain, the unit benches' injected errors, and the
reset check inside reset.

The same command on a clean clone of commit ``0d38d69`` ("ci_07", after the
change to ``scripts/drc_windows.py`` and its test) exited 0 in 17.1
minutes.
