.. ===========================================================================
.. extraction_01.rst : why the flow's worst path reads below sign-off's
.. ===========================================================================

=======================================================
Run record: the flow's timing against sign-off's timing
=======================================================

The layout is that of RTL and flow of commit ``81e526f``, rebuilt by
``make signoff`` on a clean checkout of commit ``417d510`` ("full_06"; the
same synthesized and routed netlists as full_05, MD5 ``1ffccb5c...`` and
``7b4b600c...``). The comparison ("compare_01") times one path in laypnr
under several set-ups with ``scripts/timing_compare.tcl`` and compares the
nets' capacitance with ``scripts/spef_caps.py``.

1. The question
===============

On this layout the flow's ECO stage reads its worst setup path at SS
11.8 ps below sign-off:

=======================================  ========  ========
path, func, SS                           flow      sign-off
=======================================  ========  ========
``g_lane[5].u_lane.in_weight[43]`` to    +17.2 ps  +29.0 ps
``u_tree.g_stage[4].g_row[2].g_bit[8]``
=======================================  ========  ========

2. Stage by stage
=================

From ``build/flow/reports/eco_timing.rpt`` and sign-off's
``timing/func/SS/setup.rpt`` of full_06:

=========================================  ========  ========  ===========
part of the path                           flow      sign-off  effect on
                                                               slack
=========================================  ========  ========  ===========
launch clock arrival                       271.3 ps  276.5 ps  -5.2 ps
data, clock pin to D (11 stages)           588.7 ps  576.8 ps  +11.9 ps
capture clock arrival                      228.4 ps  233.2 ps  +4.8 ps
clock reconvergence pessimism              28.0 ps   28.4 ps   +0.4 ps
library setup time                         32.7 ps   32.8 ps   -0.1 ps
slack                                      +17.2 ps  +29.0 ps  +11.8 ps
=========================================  ========  ========  ===========

Every data stage is slower in the flow, by 0.2 to 5.8 ps; the largest is
the full adder ``_3970_`` (111.8 against 106.0 ps), whose output load is
3.1 fF in the flow and 2.9 fF in sign-off. The clock arrivals move by
about 5 ps the other way at both ends and almost cancel.

3. Set-ups tried
================

Each row is one laypnr session on ``build/flow/final.odb`` at SS in the
functional mode (``scripts/timing_compare.tcl``):

===  ==========================  ======================================  ========
run  libraries                   wires                                   slack
===  ==========================  ======================================  ========
a    SS only                     laypnr extraction, ``-for_timing``      +17.2 ps
c    SS and FF, two corners      laypnr extraction, ``-for_timing``      +17.2 ps
d    SS only                     laypnr extraction, SPEF written, read   +17.2 ps
b    SS only                     sign-off's SPEF of full_06, read        +28.6 ps
===  ==========================  ======================================  ========

1. The number of corners loaded does not change the figure (a, c).
2. The way the wires reach the timer does not change it (a, d: the same
   report, byte for byte).
3. Sign-off's parasitics in the flow's timer give +28.6 ps, 0.4 ps from
   sign-off's +29.0 ps (b). The remaining 0.4 ps is the timer and its
   libraries: sign-off also reads the RVT libraries and a copy of the
   sequential libraries whose clock-gate arcs have no ``when`` condition.

The difference is therefore the extraction. Sign-off extracts with the
OpenROAD release that it carries (``*PROGRAM "OpenROAD"``, version 26Q2 in
``parasitics/SS.spef``); the flow extracts with laypnr's own engine. Both
read the platform's ``rcx_patterns.rules`` and the same via resistances.

4. Capacitance of every net
===========================

``python3 scripts/spef_caps.py d.spef parasitics/SS.spef`` (laypnr's
extraction first, sign-off's second), over 103,772 nets:

================  ===========  ===========  ===========  =====================
nets              median       10th pct.    90th pct.    sum
                  ratio        ratio        ratio
================  ===========  ===========  ===========  =====================
all               1.151        1.062        1.360        233.8 / 218.3 pF,
                                                         1.071
clock (918)       1.184        1.061        1.284        4.26 / 3.74 pF, 1.138
================  ===========  ===========  ===========  =====================

laypnr's extraction gives 7.1% more capacitance in sum than sign-off's.

5. Settings that could close the gap
====================================

None of these changed laypnr's capacitance towards sign-off's (run d's
set-up with one change each):

===================================================  =============  ========
change                                               sum ratio      slack
===================================================  =============  ========
``set_extraction_version f48ff27f``                  1.0709         +17.2 ps
``set_extraction_version e6c046fa``                  1.0668         +20.5 ps
``set_extraction_version 164eeb49``                  1.0668         +20.5 ps
``set_extraction_version 79f63564``                  1.0668         +20.5 ps
``-cc_model 10 -context_depth 5``                    1.0709         +17.2 ps
``-lef_res``                                         1.0709         +17.1 ps
===================================================  =============  ========

6. Conclusion
=============

1. The 11.8 ps is laypnr's extraction, which loads the nets 7.1% more than
   sign-off's extraction of the same layout with the same rules. It is not
   the corners, the derates, the SPEF hand-over or the clock tree.
2. The flow cannot extract as sign-off does with the settings tried. Its
   extraction errs on the slow side for data, so its setup figure is
   pessimistic: the ECO stage's 5 ps setup margin (``flow/eco.tcl``) is
   kept.
3. On hold the two readings agree within 0.4 ps (flow +6.9 ps at FF,
   sign-off +7.3 ps), because the extra load slows the clock and the data
   paths alike.
4. On layout_03 the flow read its worst path 3.5 ps above sign-off
   (runs/closure_01.rst). That layout is not rebuilt here, and its path
   was not timed again.

Checks of the scripts: ``scripts/timing_compare.tcl`` stops with an error
on an endpoint that names no pin and on a corner list other than ``SS``
or ``SS FF``; ``scripts/spef_caps.py`` stops on a ``*D_NET`` line that it
cannot parse. Each was run once on such an input.
