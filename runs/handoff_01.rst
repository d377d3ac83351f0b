.. ===========================================================================
.. handoff_01.rst : hand-off views and targets of the routed layout
.. ===========================================================================

================================================
Run record: hand-off views of the routed layout
================================================

1. What was run
===============

The hand-off views, the register-file port report and the targets of the
final layout were built from a copy of the flow's routed layout of RTL
``d1ad8fd`` (LANES 10) in ``build/handoff_dev/inputs``. The copy's
``final.odb``, ``final.def``, ``final.v``, ``final.gds`` and synthesis
outputs had the same MD5 digests as those of ``build/flow`` when the copy
was read. The floorplan DEF, the stage logs and the stage reports of
the same run were copied beside them into ``build/handoff_dev/inputs/flow``.
The ECO stage's report of that layout reads 1.3 ps of setup slack and
7.5 ps of hold slack, the figures of run 4 of *Run record: first clock tree
and route*. All figures below must be refreshed on the final layout.

The commands were:

1. ``make -j 2 handoff HANDOFF_FROM=build/handoff_dev/inputs
   HANDOFF_DIR=build/handoff_dev/handoff``: 10 laypnr sessions of 4 threads,
   two at a time, and the scripts that read their reports, 44 s in all, at
   most 1,012 MB a session.
2. ``make -j 2 -f Makefile -f tools/reports.mk final-reports
   REPORTS_FROM=build/handoff_dev/inputs
   REPORTS_FLOORPLAN=build/handoff_dev/inputs/flow/floorplan.def
   REPORTS_DIR=build/handoff_dev/final_reports``: three clock-report
   sessions (SS, TT, FF), then the cell count, utilization, Vt mix and
   port-register skew. It ended with exit 2, from the port-register skew
   at SS (section 3.5).
3. ``python3 -m unittest discover -s tests/scripts``: 55 tests passed, 32
   of them on the scripts of this run.

Timing is in mode func with ``scan_en`` and ``test_mode`` held at 0, with
one corner loaded a session, extracted wires (the platform's
``rcx_patterns.rules``), 5% derates and the SDC's budgets. Setup is at SS
and hold at FF. No sign-off was run on the copy: the sign-off
configuration reads ``build/flow``, where another flow run was writing.

2. Findings and fixes
=====================

1. The earlier hand-off script wrote each Liberty view after an extraction
   without ``-for_timing``, which the timer does not see. The view then
   held no wire delay (LPN-0014, below). Re-run in that order on the copy,
   the SS view gave ``m_axis_*`` a clock-to-output of 239.0 to 289.5 ps,
   against 378.4 to 446.5 ps with wires, and ``s_axis_*`` a hold of
   149.0 ps against 203.3 ps. The script now extracts once with couplings
   for the SPEF and once for the timer, ahead of the SDC.
2. The routed database keeps the congested gcell edges of the route
   stage's last full global route as markers of the category "Global
   route". The ECO's incremental route stores none (GRT-1279, below).
   ``scripts/congestion_markers.tcl`` writes these markers as a congestion
   report. Its two edges equal those of the route stage's own congestion
   file, nets listed in another order.
3. In the flow run that made the copy, ``final.gds`` was written at 23:03
   and ``final.def`` at 23:08, by the ECO stage. Their cells agree: 681,205
   instances of 181 masters, master by master. The hand-off now checks
   this before it copies the GDS. The check counts cells and compares no
   wires.
4. The first bad-input database matched no instance, since the database
   keeps a backslash before each bracket of a flat name, and its port
   report passed. The script that makes it now prints the count of pins
   that it cuts (72).
5. The copy's database already holds the platform's via resistances
   (17.2 ohm a cut on V1). The scripts set them from the platform's RC
   settings all the same, which left every figure unchanged here.

Report lines::

    [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction; -for_timing brings it at once.
    [WARNING GRT-1279] This global route stored no congestion markers. The 2 markers in category "Global route" are from an earlier global route.
    [WARNING LPN-0006] write_timing_model leaves out path exceptions with -through or -to: the model may be too tight.
    port-register skew: FAIL: SS clk: 3 port registers over 33.7 ps, worst -39.6 ps

3. Results
==========

3.1 Register-file ports
-----------------------

The port report (``tenaya_npu_port_report.txt``) gives the worst slack of
each port. A read port runs from the select flops of
``u_orf.g_port[L]`` to the operand flops of ``g_lane[L]``. Every worst
path is one ``clk`` cycle in group ``clk``, with no exception. No path
passes an SRAM macro. The verdict is ``port report: PASS``.

============  =============  ============
port          setup SS (ps)  hold FF (ps)
============  =============  ============
read 0        218.0          42.7
read 1        117.5          38.2
read 2        118.8          40.0
read 3        188.3          30.8
read 4        171.8          70.9
read 5        210.4          45.6
read 6        126.0          38.3
read 7        188.3          39.5
read 8        165.3          60.9
read 9        166.8          44.3
write top     335.0          10.9
write middle  371.5          18.4
write new     118.7          17.8
============  =============  ============

The report names the path of each figure::

    read 0        setup   218.0  u_orf.g_port[0].g_entry[8].g_used.select_low$_SDFF_PP0_ -> g_lane[0].u_lane.in_operand[33]$_DFF_P_
    read 0        hold     42.7  u_orf.g_port[0].g_entry[2].g_used.select_high$_SDFF_PP0_ -> g_lane[0].u_lane.in_operand[36]$_DFF_P_
    read 1        setup   117.5  u_orf.g_port[1].g_entry[10].g_used.select_low$_SDFF_PP0_ -> g_lane[1].u_lane.in_operand[16]$_DFF_P_
    read 1        hold     38.2  u_orf.g_port[1].g_entry[6].g_used.select_low$_SDFF_PP0_ -> g_lane[1].u_lane.in_operand[34]$_DFF_P_
    read 2        setup   118.8  u_orf.g_port[2].g_entry[11].g_used.select_high$_SDFF_PP0_ -> g_lane[2].u_lane.in_operand[61]$_DFF_P_
    read 2        hold     40.0  u_orf.g_port[2].g_entry[14].g_used.select_low$_SDFF_PP0_ -> g_lane[2].u_lane.in_operand[9]$_DFF_P_
    read 3        setup   188.3  u_orf.g_port[3].g_entry[20].g_used.select_high$_SDFF_PP0_ -> g_lane[3].u_lane.in_operand[53]$_DFF_P_
    read 3        hold     30.8  u_orf.g_port[3].g_entry[10].g_used.select_low$_SDFF_PP0_ -> g_lane[3].u_lane.in_operand[4]$_DFF_P_
    read 4        setup   171.8  u_orf.g_port[4].g_entry[21].g_used.select_high$_SDFF_PP0_ -> g_lane[4].u_lane.in_operand[61]$_DFF_P_
    read 4        hold     70.9  u_orf.g_port[4].g_entry[26].g_used.select_high$_SDFF_PP0_ -> g_lane[4].u_lane.in_operand[67]$_DFF_P_
    read 5        setup   210.4  u_orf.g_port[5].g_entry[22].g_used.select_high$_SDFF_PP0_ -> g_lane[5].u_lane.in_operand[37]$_DFF_P_
    read 5        hold     45.6  u_orf.g_port[5].g_entry[19].g_used.select_high$_SDFF_PP0_ -> g_lane[5].u_lane.in_operand[50]$_DFF_P_
    read 6        setup   126.0  u_orf.g_port[6].g_entry[33].g_used.select_high$_SDFF_PP0_ -> g_lane[6].u_lane.in_operand[45]$_DFF_P_
    read 6        hold     38.3  u_orf.g_port[6].g_entry[23].g_used.select_low$_SDFF_PP0_ -> g_lane[6].u_lane.in_operand[2]$_DFF_P_
    read 7        setup   188.3  u_orf.g_port[7].g_entry[35].g_used.select_high$_SDFF_PP0_ -> g_lane[7].u_lane.in_operand[52]$_DFF_P_
    read 7        hold     39.5  u_orf.g_port[7].g_entry[28].g_used.select_high$_SDFF_PP0_ -> g_lane[7].u_lane.in_operand[58]$_DFF_P_
    read 8        setup   165.3  u_orf.g_port[8].g_entry[35].g_used.select_high$_SDFF_PP0_ -> g_lane[8].u_lane.in_operand[42]$_DFF_P_
    read 8        hold     60.9  u_orf.g_port[8].g_entry[29].g_used.select_high$_SDFF_PP0_ -> g_lane[8].u_lane.in_operand[67]$_DFF_P_
    read 9        setup   166.8  u_orf.g_port[9].g_entry[36].g_used.select_high$_SDFF_PP0_ -> g_lane[9].u_lane.in_operand[52]$_DFF_P_
    read 9        hold     44.3  u_orf.g_port[9].g_entry[29].g_used.select_high$_SDFF_PP0_ -> g_lane[9].u_lane.in_operand[67]$_DFF_P_
    write top     setup   335.0  u_lbc.u_store_l2.value_top[14]$_DFFE_PP_ -> u_orf.window_l2[2][14]$_DFF_P_
    write top     hold     10.9  u_lbc.u_store_l3.value_top[8]$_DFFE_PP_ -> u_orf.window_l3[2][8]$_DFF_P_
    write middle  setup   371.5  u_lbc.u_store_l2.value_mid[14]$_DFFE_PP_ -> u_orf.window_l2[5][14]$_DFF_P_
    write middle  hold     18.4  u_lbc.u_store_l2.value_mid[5]$_DFFE_PP_ -> u_orf.window_l2[5][5]$_DFF_P_
    write new     setup   118.7  u_lbc.h_bottom[11]$_DFFE_PP_ -> u_orf.window_h[8][11]$_DFF_P_
    write new     hold     17.8  u_orf.staged_l3[33]$_DFF_P_ -> u_orf.window_l3[8][33]$_DFF_P_

3.2 Global-route overflow
-------------------------

The congestion report from the database's markers lists 2 gcell edges in
the die, each 1 track over the capacity left after the layer adjustments,
and none with usage over capacity (22 tracks and 18 used; 24 and 24). Both
lie in the channel between the macro rows, at x = 40.47 um and
x = 127.68 um. None touches ``orf`` or ``lane_0`` to ``lane_9``: 0 tracks
over u_orf and the lanes.

3.3 Vt mix, size and utilization
--------------------------------

The table gives the targets of the final DEF (``make final-reports``).

============================  ==============================  ===============  =======
target                        measured                        limit            verdict
============================  ==============================  ===============  =======
SLVT share of all cells       11,757 of 97,425 cells, 12.1%   at most 25%      PASS
instances                     97,436, 11 of them SRAM macros  at most 110,000  PASS
utilization at the floorplan  62.18%                          62% +- 0.5%      PASS
utilization at the end        67.08%                          none             none
============================  ==============================  ===============  =======

The Vt count takes every logic cell, hold and clock cells included, and
leaves out taps and fill. The core is 56,664.8 um2. At the floorplan the
cells take 12,202.7 um2 and the macros 23,030.3 um2. At the end the cells
take 14,815.0 um2 (21.4% more), the taps 168.0 um2 and the fill 16,386.3
um2, which the final utilization leaves out.

3.4 Boundary timing and views
-----------------------------

The boundary tables are given in *Tenaya-NPU integration*, section 4.2.
The worst boundary slacks are 42.6 ps of setup at SS on ``s_axis_tuser``
and 10.1 ps of hold at FF on ``m_axis_tuser``. The abstract has 189 signal
pins on the die's edges, and the database 14 VDD and 14 VSS straps on M9,
1.6 um wide at a 21.6 um pitch. The two SPEF files name the same 104,634
nets. Their total capacitance is equal on all nets but one, which differs
by 0.001%. The files differ at 302 places in their coupling entries.

3.5 Port-register skew
----------------------

The clock report gives each port register's clock arrival against the mean
arrival at its clock's flops. The limit is the larger of 5% of the period
and 30 ps: 33.7 ps for ``clk``, 250 ps for ``ring_clk``.

======  ================================  ======================  ==============
corner  worst offset, clk                 worst offset, ring_clk  over the limit
======  ================================  ======================  ==============
SS      -39.6 ps, ``u_d2s.m_axis_tuser``  -3.4 ps                 3
TT      -28.5 ps, ``u_d2s.m_axis_tuser``  -1.5 ps                 0
FF      -22.0 ps, ``u_d2s.m_axis_tuser``  +1.3 ps                 0
======  ================================  ======================  ==============

At SS the output registers of ``m_axis_tvalid`` (-37.6 ps),
``m_axis_tuser`` (-39.6 ps) and ``m_axis_tlast`` (-37.6 ps) are over the
limit. The script takes the late arrival of each pin.

4. Bad-input checks
===================

Each check below was run once on a bad input and failed with exit 1. The
database of check 1 was written by this laypnr script, then timed with
``scripts/port_paths.tcl`` and ``scripts/congestion_markers.tcl`` as in
the hand-off::

    read_db build/handoff_dev/inputs/final.odb
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^g_lane\\?\[7\\?\]\.u_lane\.in_operand\\?\[} [$inst getName]]} {
            [$inst findITerm D] disconnect
            incr count
        }
    }
    puts "D pins cut: $count"
    write_db build/handoff_dev/bad/port_cut.odb


1. A database with the 72 ``D`` pins of ``g_lane[7].u_lane.in_operand``
   cut, read by ``scripts/port_paths.tcl`` at SS and FF: ``port report:
   FAIL: read 7 has no setup path; read 7 has no hold path``.
2. The SS port paths with the slack of read 3 set to -5.0 ps: ``port
   report: FAIL: read 3 misses setup by 5.0 ps``.
3. The SS port paths with a line that no pattern reads: ``port report:
   FAIL: ...port_paths_SS_odd.rpt:11: unparsed line: CRPR pessimism
   removed``.
4. ``--lanes 11``: ``the setup report has no section for read 10``.
5. The Vt mix, cell count and utilization on a DEF cut at 3 MB: ``section
   COMPONENTS has no END``; the Vt mix on a missing DEF: ``No such file or
   directory``.
6. The port-register skew on a clock report with one line added:
   ``unparsed line``.
7. The GDS check on a missing GDS: ``Unable to open file``.

``tests/scripts`` holds the same cases on small inputs: negative slack, a
port without a path, a missing section, too few lanes, an unparsed line, a
cut path report, an exception, a two-cycle path, swapped corners, overflow
over the register file, a congestion report of another database and a
missing report for the port report, and missing or unparsed inputs for the
other scripts.

5. Not run or open
==================

1. Port-register skew at SS: three ``m_axis`` control registers are 37.6
   to 39.6 ps early, against 33.7 ps. Sign-off's clock check was not run
   on this layout.
2. No sign-off run judged the copy.
3. No timing view was written for mode shift; its constraints are in the
   hand-off.
4. No chip-level tool read the abstract, the views or the SPEF back.
5. The GDS check compares cells, not wires.
6. All figures are on the layout of RTL ``d1ad8fd``. ``make handoff`` and
   ``make final-reports`` must run again on the final layout in
   ``build/flow``.
