.. ===========================================================================
.. integration.rst : notes for integrating tenaya_npu in a chip
.. ===========================================================================

==========================
Tenaya-NPU integration
==========================

1. Instances
============

The 4K endoscopy video processor carries four ``tenaya_npu`` instances, one
per 1920 x 1080 quadrant. Each instance takes its quadrant as lines of 960
active quads with a 4-quad halo on each side, so ``LINE_QUADS`` is 960 and
``FRAME_LINES`` is 540. The halo quads come from the neighbouring quadrants,
which the front end supplies.

2. Register ring
================

The instances share one ring. Connect ``ring_out_*`` of each instance to
``ring_in_*`` of the next, and the last one back to the ring master. A
request to instance ``i`` (0 nearest the master) carries hop count ``i``.
Each instance adds four ``ring_clk`` cycles to a packet's path, so a reply
from any instance returns to the master 16 cycles after its request left,
plus the master's own registers. The instances need no strap pins.

3. Clocks and reset
===================

``clk`` is ten times the quadrant's 148.5 MHz pixel clock, 1.485 GHz.
``ring_clk`` is 200 MHz and asynchronous to it. ``rst_n`` is asynchronous,
must stay low for at least 20 ns with both clocks running, and is
synchronized inside the block. Bias registers and weight macros keep no
reset value: load them after every power-up and every reset.

4. Timing at the boundary
=========================

The block was closed against these budgets, counted from the mean clock
arrival at its registers. The chip must deliver them.

=================  ===========  ============  =======  ====================
ports              input delay  output delay  load     driver
=================  ===========  ============  =======  ====================
``s_axis_*``       0 to 270 ps                         ``BUFx2_ASAP7_75t_L``
``m_axis_*``                    0 to 340 ps   10 fF
``ring_*``         0 to 2.0 ns  0 to 2.0 ns   4 fF     ``BUFx2_ASAP7_75t_L``
scan, shift mode   0 to 2.0 ns  0 to 2.0 ns   4 fF     ``BUFx2_ASAP7_75t_L``
=================  ===========  ============  =======  ====================

The front end abuts the west edge. The compositor sits across the die from
the east edge, which is why the output budget is the larger one.

5. Power
========

The block is fed over its M8 and M9 mesh (1.6 um straps at a 21.6 um
pitch). M1 to M7 hold the block's signals and local grid; the chip must not
route over the block below M8. The block's static drop limit of 2.5% per
rail is measured from its M9 straps. The chip's own grid drop comes on top,
so the chip budget must leave the block this share.

6. Hand-off views
=================

``make handoff`` builds the views below from a clean checkout.

==================  ==========================================
view                file
==================  ==========================================
layout              ``build/handoff/tenaya_npu.gds``
abstract            ``build/handoff/tenaya_npu.lef``
timing, slow        ``build/handoff/tenaya_npu_ss.lib``
timing, fast        ``build/handoff/tenaya_npu_ff.lib``
netlist             ``build/handoff/tenaya_npu.v``
parasitics, slow    ``build/handoff/tenaya_npu_ss.spef``
parasitics, fast    ``build/handoff/tenaya_npu_ff.spef``
constraints         ``build/handoff/tenaya_npu.sdc`` (as read)
                    and ``constraints/tenaya_npu.sdc``
==================  ==========================================

Each timing view is written in a run with one corner loaded, from
constraints without the input driving cell, so that the fast view keeps the
fast clock-to-output. Timing that rests on the SRAM macros rests on their
typical-only abstract models and is an estimate.
