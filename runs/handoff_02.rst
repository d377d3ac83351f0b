.. ===========================================================================
.. handoff_02.rst : hand-off views of the release layout
.. ===========================================================================

===============================================
Run record: hand-off views of the release layout
===============================================

1. What was run
===============

On a clean checkout of commit ``81e526f`` (``build`` a link to an empty
folder under ``/var/cache``), after ``make final``:

1. ``make -j 2 handoff``: the views of *Tenaya-NPU integration*, section
   7, one laypnr session a corner and a mode, two at a time.
2. ``make target-reports`` on a second build of the same commit in the
   working tree. Its ``final.v`` and synthesized netlist had the same MD5
   digests as the clean checkout's (``7b4b600c...`` and ``1ffccb5c...``),
   so both builds hold one layout.

2. Results
==========

The manifest ``build/handoff/README.txt`` lists 13 views with their
SHA-256 digests. The GDS holds 657,608 cell instances of 181 masters, as
many as the final DEF's components (``reports/gds_cells.txt``).

Register-file ports (``tenaya_npu_port_report.txt``), SS setup and FF
hold, in ps:

============  ========  =======
port          setup SS  hold FF
============  ========  =======
read 0        118.6     77.5
read 1        93.6      57.1
read 2        197.3     58.2
read 3        128.8     68.9
read 4        171.2     86.2
read 5        239.2     74.9
read 6        191.6     56.5
read 7        134.1     45.9
read 8        164.6     59.5
read 9        146.9     50.5
write top     363.7     19.0
write middle  364.1     16.7
write new     128.7     11.9
============  ========  =======

Global-route overflow over ``u_orf`` and the ten lanes: 0 gcell edges. The
die has one congested gcell edge, one track over the adjusted capacity and
none over the full capacity, outside those regions.

Boundary timing (``tenaya_npu_boundary.txt``): the tables of *Tenaya-NPU
integration*, section 4.2. The pins (``tenaya_npu_pins.txt``): 189 signal
pins, each on the die's edge. The M9 straps (``tenaya_npu_m9_straps.txt``):
14 VDD and 14 VSS straps of 1.6 um at a pitch of 21.6 um.

Targets of the same layout (``make target-reports``):

===========================  ==============================  ==================
figure                       value                           limit
===========================  ==============================  ==================
instances, taps and fill     96,626, 11 of them SRAM macros  110,000
aside
utilization at start         62.25%                          62% (goal)
utilization, final           66.90% with taps                none
SLVT share                   12.6% of 96,615 cells           25% at most
port-register offset, SS     13.9 ps (clk), 1.4 ps           33.7 ps, 250 ps
                             (ring_clk)
===========================  ==============================  ==================

3. Notes
========

1. Every timing view was written with one corner loaded, from the SDC
   without ``set_driving_cell``.
2. The platform has one set of extraction rules, so the SS and FF SPEF
   files hold the same wires.
3. The 11 SRAM cells of the GDS are empty: the kit has no layout of the
   fakeram macros. Figures through an SRAM rest on its typical-only model
   and are estimates.
