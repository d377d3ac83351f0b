.. ===========================================================================
.. route_01.rst : first clock tree, route and sign-off of the flat block
.. ===========================================================================

=======================================
Run record: first clock tree and route
=======================================

1. What was run
===============

The clock tree, route, ECO and GDS stages (``make -f Makefile -f
tools/route.mk final``) ran on the placed database of commit ``5c5fddc``
(RTL of ``218d6d9``, LANES 10). Each stage used 6 threads. The stages
repair setup and hold at SS and FF timed together, with the SDC read again
once the tree was built. The full sign-off (``signoff run
signoff/tenaya_npu.toml --out build/signoff/full -j 4``) then ran on
``build/flow/final.def`` and ``final.gds``, in both modes and at SS, TT and
FF. Figures that rest on the SRAMs' typical-only views are estimates.

2. Findings and fixes
=====================

1. The tree builder placed 163 leaf buffers of clk in one column at
   x = 278.9 um, east of the lane and register-file regions, since it keeps
   new cells out of unit regions. Lane flops were up to 80 um from their
   leaf buffer, and 192 clock pins had 60 to 80 ps of slew at TT, against
   the specification's 60 ps. Each leaf buffer now moves to the centre of
   its sinks and joins their region before legalizing. The worst clock-pin
   slew at TT fell to 30.1 ps.
2. The SRAM clock pins leave the net during the build and go back on the
   register tree after it. A leaf net stretched to a macro gave 116 ps of
   slew at its pin. Each SRAM now has its own BUFx6f beside its pin.
3. At the depth of the leaf buffers the SRAMs were clocked 65 ps after the
   flops that capture their read data (SS, derated). After routing, reads
   of ``u_lb_l2_1`` into ``u_lbc.h_mid`` missed setup by 11.5 ps, 19
   endpoints and 45.3 ps of TNS; repair without moving routed cells gained
   nothing. Each SRAM's buffer is now fed one level above its leaf buffer.
   Setup then met after routing, and the hold cells of all stages fell from
   7,948 to 7,185.
4. With the stock capacity reserve of 0.25 on M2 to M7, global route left
   637 gcell edges over the reduced capacity, one track each, all in the
   channel between the two macro rows (x = 40 to 160 um, y = 80 to 120 um)
   and none over u_orf or the lanes. The reserve is now 0.10 on M2 and M3,
   where pins are reached, and 0 above. The route after repair had 3
   tracks over the reduced capacity and none over the tracks that exist,
   as the router reports it (GRT-9010), and none over u_orf or the
   lanes.
5. The full sign-off found hold 2.8 ps short at FF and 0.4 ps at TT on
   scan_in paths to the first flop of a chain, where the flow's two-corner
   timing saw 5 ps to spare. Sign-off times each corner alone against a
   reference register at the mean arrival. The ECO stage now puts a delay
   cell before each register that an input port feeds, where the flow's
   hold slack is under a bound and setup has 60 ps to spare. A bound of
   15 ps gave 8 cells and left one path 0.9 ps short at FF
   (``scan_in[11]`` to ``u_wgt.bias_register[16][28]``); 40 ps gave 24.
6. The tree builder's own figures were latency 317.8 to 408.6 ps and
   90.8 ps of skew with a bound of 25 ps, which it reports as met since it
   keeps skew on purpose for timing. Sign-off's clock checks passed:
   79.9 ps of skew, 26.4 ps at the port registers, 26.7 ps of clock slew.

Report lines::

    [INFO CTS-0901]  Latency 317.8 - 408.6 ps, skew 90.8 ps, largest slew at a register 87.9 ps, wire 28301 um
    [INFO GRT-9010] 683 gcell edges exceed the adjusted capacity by 709 tracks; all have free tracks.
    [WARNING DRT-9910] 21 violations are left after 9 rounds; this layout does not close.
    fail hold/func/FF: -0.0028 ns (at least 0), scan_in[12] to u_wgt.bias_register[12][26]$_DFFE_PP_/SI

3. Results
==========

The table gives the flow's figures (extracted wires, SS and FF timed
together) before and after the change of item 3.

==================================  =============  =============
figure                              SRAMs at leaf  one level up
==================================  =============  =============
setup WNS after routing (ps)        -11.5          1.0
setup TNS after routing (ps)        -43.8          0.0
hold WNS after routing (ps)         5.1            5.3
hold cells, all stages              7,948          7,185
tracks over reduced capacity        5              3
tracks over capacity                0              0
router DRC violations               21             21
==================================  =============  =============

The clock report (``make -f Makefile -f tools/route.mk clock-report``) on
the routed database gave these figures for clk:

======  ==============  ===========  =================  ==================
corner  insertion (ps)  spread (ps)  worst slew (ps)    port reg. offset
======  ==============  ===========  =================  ==================
SS      350.6 to 442.8  92.2         44.4               -30.3 ps
TT      260.4 to 331.2  70.7         30.1               -21.0 ps
FF      209.3 to 270.2  60.9         23.3               -15.9 ps
======  ==============  ===========  =================  ==================

4. Sign-off
===========

The full run (``build/signoff/full``) judged the layout of run 2, before
the 24 delay cells of item 5. Its verdict was SIGNOFF FAIL: 25 checks
passed, and crossings, routing, slack and record failed. The table gives
its worst slack of each mode and corner; setup TNS was 0 everywhere, hold
TNS -6.1 ps at FF (3 endpoints) and -0.4 ps at TT (1 endpoint).

=====  ======  ===============  ==============
mode   corner  setup WNS (ps)   hold WNS (ps)
=====  ======  ===============  ==============
func   SS      6.6              1.6
func   TT      112.9            -0.4
func   FF      167.1            -2.8
shift  SS      475.6            1.6
shift  TT      534.7            -0.4
shift  FF      565.4            -2.8
=====  ======  ===============  ==============

Other figures of that run: 99,649 placed cells, 14,993 um2 of cell area,
67.4% of the core used, 1.18 m of signal wire, 1 router marker, no DRC
violation in the 124 of 620 windows that the deck ran on (80,483 markers
of the 14 rules that stock blocks break too), IR drop 1.53% (10.7 mV),
123.4 mW. The bench, gate simulation, equiv, rtl, coverage, mutants,
clocks, electrical, grid and LVS passed.

With the delay cells (run 3), ``signoff run signoff/tenaya_npu.toml
--only slack,routing --out build/signoff/eco`` passed all 36 slack items
in both modes at SS, TT and FF: setup 6.5 ps at SS, 112.8 ps at TT and
167.0 ps at FF in func; hold 11.9, 12.2 and 6.9 ps. Routing kept its one
marker.

4. Not run or open
==================

1. crossings, reset/rst_n: rst_n reaches 1,916 pins that are no flip-flops
   in func, through the cells that synthesis built for the test_mode
   bypass of u_reset. It is listed in signoff/pending. Commit ``d1ad8fd``
   changes that bypass; its layout was not signed off in this run.
2. routing: one M4 spacing marker of ``u_lbc._04181_`` at the edge where
   u_lb_mask stands on u_wmem1. The macros of that column and of the
   l2/l3 and l4/wmem pairs abut with no gap, which gave the 20 other
   router markers.
3. record: no row in runs/signoff.csv yet.
4. The project's own equivalence run (``make equivalence``, eqcheck of
   the routed netlist against the RTL) ended INCONCLUSIVE (exit 2, 574 s):
   no pairing of registers was found, with 6,702 registers of the RTL left
   unknown. Synthesis writes no stage record for it. A second attempt, on
   run 4 with flat register names in the reference and rst_n named as the
   reset, had not ended after 720 s. Sign-off's equiv and rtl checks
   passed on run 2.
5. The kit ships no layout of the fakeram macros, so their cells in
   final.gds are empty, as in the stock flow; DRC and LVS took them as
   their LEF pins.
6. The full run was not repeated after item 5; slack and routing were.
   The DRC deck ran on 124 of 620 windows.
7. Run 4 took the same stages through GDS on the placement of commit
   ``d1ad8fd``: after the ECO, the flow's figures were 1.3 ps of setup
   slack, TNS 0, 7.5 ps of hold slack, 2 tracks over the reduced capacity
   at global route, 21 router markers and 38,013 um2. It was not signed
   off; ``build/flow/final.*`` now hold it.
