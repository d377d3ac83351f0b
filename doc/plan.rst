.. ===========================================================================
.. plan.rst : implementation plan, floorplan and clocking
.. ===========================================================================

===================================
Tenaya-NPU implementation plan
===================================

1. Block
========

``tenaya_npu`` is one flat hard macro. Its function, interfaces, timing model
and memories are given in *Tenaya-NPU block specification*. This document
gives the sizes, the floorplan, the clocking and the power grid, each derived
from that specification and from measured runs.

2. Size
=======

2.1 Sizing parameter
--------------------

``LANES`` sets the number of MAC lanes and the quad interval
``QI = ceil(333 / LANES)``. The plan's rule takes the value among 8, 9 and
10 whose synthesized cell count comes nearest 82,000, while the final
netlist stays within 110,000 instances. The quick synthesis runs of the RTL
at commit ``6629cc2`` (registers not kept) gave the counts below.

=======  ====  ===========  ==========
LANES    QI    cells        registers
=======  ====  ===========  ==========
8        42    50,240       11,537
9        37    65,076       14,624
10       34    72,077       16,759
=======  ====  ===========  ==========

LANES is therefore 10. The flow's synthesis, with every register kept for
equivalence, gives 83,734 cells, 17,583 of them registers, and 34,854 um2
with the macros (synthesis log of the flow at commit ``68b9dc5``). A quad
interval of 34 cycles leaves 11 cycles of margin against the 45 that the
pixel clock allows.

2.2 Units
---------

The lanes, the register file and the weight store grow with LANES. At 10
lanes the two extra lanes take their weights from a flip-flop cache of
30 words of 128 bits, since the two weight macros give 512 bits a cycle.

3. Outline
==========

The outline is fixed from the flow's first synthesis at LANES 10:

1. Standard-cell area 12,212 um2 and macro area 23,030 um2 (floorplan log).
2. Core area = (12,212 + 23,030) / 0.62 = 56,842 um2.
3. Core height = sqrt(56,842 / 1.6) = 188.46 um, snapped to the 0.27 um row.
4. Core width = 1.6 x 188.46 = 301.54 um, snapped to the 0.054 um site.
5. The die adds 1.08 um at top and bottom and 1.73 um at each side:
   304.99 x 190.62 um.

4. Floorplan
============

4.1 Macros
----------

Data enters at the west edge and leaves at the east. The line-buffer macros
form two rows along the north and south edges in the order of the data flow,
``_0`` north and ``_1`` south. Each fakeram has its pins on one vertical
edge (M4). Pairs of macros turn their pin edges to a shared 21.6 um channel,
where the stores' staging logic sits:

=======  =================================================================
row      west to east
=======  =================================================================
north    ``u_lb_in0`` | channel | ``u_lb_l2_0`` ``u_lb_l3_0`` | channel |
         ``u_lb_l4_0`` ``u_wmem0``
south    ``u_lb_in1`` | channel | ``u_lb_l2_1`` ``u_lb_l3_1`` | channel |
         ``u_lb_l4_1`` ``u_wmem1``, with ``u_lb_mask`` on ``u_wmem1``
=======  =================================================================

No macro is flipped in y, so that its pins stay on M4 tracks.

4.2 Units
---------

The east part holds the compute core. ``u_orf`` lies across the middle,
lanes 0 to 3 and 8 north of it and lanes 4 to 7 and 9 south, each lane a
column of 15.6 x 43.1 um beside its read port. ``u_rnq`` and ``u_d2s`` lie
east of the register file, and the output flops at the east edge. The
regions are sized from their units' cells at a fill of 0.55 and bind only
their own unit's cells.

4.3 Pins
--------

The input stream is on the west edge, the output stream on the east edge,
and the clocks, the reset, the ring and the scan ports on the north edge.

5. Clocking
===========

5.1 Clocks
----------

============  =========  ===============================================
clock         period     registers
============  =========  ===============================================
``clk``       0.6734 ns  the engine, the core half of the ring, the
                         SRAM macros
``ring_clk``  5.0 ns     the ring node and its half of the crossing
============  =========  ===============================================

The two clocks are asynchronous in every mode. In scan shift both run at
5.0 ns.

5.2 Clock gates
---------------

Each gate is an ``npu_clock_gate`` (the kit's ``ICGx1``) whose enable also
opens in its domain's reset and whose test enable is ``test_mode``:

1. the register file's windows, enabled in the slot's first cycle;
2. the register file's staging registers, enabled at the commit cycle;
3. each lane's pipeline, enabled while a step is in flight;
4. the bias registers, enabled on a bias write;
5. the output beat register, enabled on a beat;
6. the ring's configuration copies in both domains, enabled on a write.

5.3 Crossings
-------------

Every crossing goes through ``npu_sync`` (two flip-flops):

1. ``rst_n`` into the ring domain, the ring reset into the core, and the
   core's release back into the ring domain;
2. the request and acknowledge toggles of the ring's write handshake, with
   the address and data held in the ring domain while a write crosses;
3. STATUS bits 6:0 and BUSY into the ring domain.

6. Timing budgets
=================

The table derives the time left inside the block on each port path at the
slow corner, from the specification's budgets.

=================  ===================================================  ========
path               budget                                               inside
=================  ===================================================  ========
``s_axis_*`` in    673.4 - 270 input delay - 20 uncertainty             383 ps
``m_axis_*`` out   673.4 - 340 output delay - 20 uncertainty            313 ps
``ring_*``         5,000 - 2,000 - 20                                   2,980 ps
=================  ===================================================  ========

Both stream interfaces go straight to or from I/O flip-flops at their edge,
so these paths hold only a wire and a buffer.

7. Power grid
=============

M1 and M2 carry the rails. M5 straps at a 5.4 um pitch cross the macros'
M4 supply pins, M6 and M7 straps at 10.8 um carry the current up, and a
mesh of 1.6 um straps on M8 and M9 at 21.6 um feeds the block. The block is
fed over its M9 straps. Signals use M1 to M7 only.

The static drop limit is 2.5% of the supply on each rail. It is the block's
share: the chip's grid above the block's M9 straps has its own share, and
the two drops add. The macro power assumed for the drop is 3 mW for each
``fakeram7_256x256``, 2 mW for each ``fakeram_256x128`` and 1 mW for each
other macro, 25 mW in all. Figures that rest on these abstract SRAM models
are estimates.
