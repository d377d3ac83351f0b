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

2.1 Glare count (release 1.2)
-----------------------------

Release 1.2 adds one read-only register, GLARE_COUNT at address 0x12
(*Tenaya-NPU block specification*, section 6.5). Bits 19:0 hold the
number of the last complete frame's active positions that the head marks
as glare; bits 31:20 read 0; reset 0. A light-source control that dims the
lamp on glare reads it once a frame:

1. Read STATUS (0x01) until BUSY (bit 8) reads 0 after the frame.
2. Read GLARE_COUNT (0x12) of the same instance. It returns that frame's
   count: the core takes the count (W + 2) T + K_COMMIT + 1 cycles after
   the frame's last quad, and the ring domain holds it 354 ring_clk
   cycles or more before BUSY reads 0 (section 6.5 of the specification,
   at the smallest frame and interval).
3. A frame that an error ended early (OVERRUN, INTERVAL, LINE_LENGTH,
   TUSER_POSITION or SHORT_FRAME while it ran) leaves the previous count.
   Check STATUS's error bits in the read of step 1 to tell the two apart.

The largest count is 982,080 (960 x 1,023); the count of a 960 x 540
quadrant is at most 518,400. A write to 0x12 changes nothing. The
register adds no port and no pin: the hand-off views of release 1.2 have
release 1.1's ports, pin shapes and pin order.

3. Clocks, reset and loading
============================

3.1 Clocks
----------

``clk`` is ten times the quadrant's 148.5 MHz pixel clock, 1.485 GHz.
``ring_clk`` is 200 MHz and asynchronous to it. ``rst_n`` is asynchronous,
must stay low for at least 20 ns with both clocks running, and is
synchronized inside the block. Bias registers and weight macros keep no
reset value: load them after every power-up and every reset.

3.2 Reset and ring-load sequence
--------------------------------

The chip brings each instance up in the order below. The rules come from
*Tenaya-NPU block specification*, sections 4.3, 6 and 9.1, and the reply
timing from section 2 above.

1. Run ``clk`` and ``ring_clk``. Hold ``rst_n`` low for at least 20 ns
   (four ``ring_clk`` periods).
2. Release ``rst_n``. The ring domain leaves reset first and the core
   after it. The ring node accepts writes once the core's release has
   crossed back. A write that arrives earlier returns with the done bit
   clear and changes nothing: repeat it until the done bit is set.
3. Keep ``ring_in_valid`` low for at least one ``ring_clk`` cycle after the
   release. A node forwards nothing until it has seen ``ring_in_valid``
   low, and drops the rest of a packet that it entered reset in.
4. Read ID (address 0x00) of each instance. At LANES 10 it reads
   0x7E4A0A22: 0x7E4A, LANES 10 and QI 34.
5. Write the configuration registers: LINE_QUADS (0x02) 960, FRAME_LINES
   (0x03) 540, THRESHOLD (0x04) and SCALE_0 to SCALE_4 (0x05 to 0x09).
6. Load the weights while the engine is IDLE. Write WEIGHT_ADDR (0x10),
   then eight WEIGHT_DATA (0x11) writes for each 256-bit word, least
   significant first. The eighth write stores the word and increments
   WEIGHT_ADDR. At LANES 10 the words lie at addresses 0 to 29, 64 to 93
   and 128 to 157: three WEIGHT_ADDR writes and 720 WEIGHT_DATA writes.
7. Write BIAS_0 to BIAS_36 (0x40 to 0x64).
8. Clear STATUS (write 1 to bits 6:0 of 0x01) and check that BUSY (bit 8)
   reads 0 and WRITE_REFUSED (bit 6) stays 0.
9. Send the first quad of a frame with TUSER. The configuration takes
   effect there.

A weight or bias write while a frame runs is refused and sets
WRITE_REFUSED. Steps 5 to 7 are 768 packets an instance. A packet takes at
least seven ``ring_clk`` cycles (six bytes and one idle cycle), so an
instance loads in at least 26.9 us and four instances in at least
107.5 us. When the weights change between frames, that time comes on top
of the frame gap of *Tenaya-NPU block specification*, section 4.3.

4. Timing at the boundary
=========================

4.1 Budgets
-----------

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

4.2 Timing views against the block's STA
----------------------------------------

The table gives the boundary timing that the hand-off Liberty views carry
for each interface, beside the worst slack of the block's own STA on the
same ports. All figures come from run handoff_08 (*Run record: power
recovery and sign-off of release 1.1*): ``make handoff`` on a clean
checkout of commit ``f188439``, the layout of release 1.1. The views are written in mode func without
the input driving cell. Setup and hold are what a view asks at the port
against the clock edge at the block's clock pin, the largest over the
interface's pins, read at 20 ps of clock and data transition. The STA
slack is the block's own, with extracted wires, the driving cell and the
budgets of section 4.1: setup at SS and hold at FF.

=================  ============  ========  =======  ========  =======  ======  ============  ===========
inputs             clock         setup SS  hold SS  setup FF  hold FF  pin fF  STA setup SS  STA hold FF
=================  ============  ========  =======  ========  =======  ======  ============  ===========
``s_axis_*``       ``clk``       25.1      115.7    -2.4      93.2     11.70   82.9          46.9
``ring_in_*``      ``ring_clk``  53.2      38.8     12.8      35.9     6.23    2,804.7       18.2
``scan_in[14:0]``  ``clk``       42.0      155.2    -9.0      103.6    7.94    140.0         41.5
``scan_in[15]``    ``ring_clk``  49.7      13.8     10.7      21.5     0.46    4,623.4       25.4
=================  ============  ========  =======  ========  =======  ======  ============  ===========

All times are in ps. The pin capacitance is the largest of the interface at
SS.

For the outputs the table gives the clock-to-output delay from the clock
pin, earliest to latest over the pins, at the SDC's loads (10 fF on
``m_axis_*``, 4 fF on the others).

==================  ============  ==============  ==============  ============  ===========
outputs             clock         delay SS        delay FF        STA setup SS  STA hold FF
==================  ============  ==============  ==============  ============  ===========
``m_axis_*``        ``clk``       332.2 to 436.9  210.7 to 270.3  92.4          23.8
``ring_out_*``      ``ring_clk``  223.9 to 247.1  130.0 to 140.2  2,797.1       58.2
``scan_out[14:0]``  ``clk``       295.0 to 519.0  166.6 to 345.4  106.9         46.6
``scan_out[15]``    ``ring_clk``  190.0 to 197.7  112.7 to 117.2  4,648.3       40.3
==================  ============  ==============  ==============  ============  ===========

Release 1.2's views (``make eco-handoff`` on the ECO's final layout,
*Run record: functional ECO glare_count and release 1.2*) keep the ports,
pins and clocks. Their figures that differ from the tables above:

========================  ======================  ======================
figure                    release 1.1             release 1.2
========================  ======================  ======================
``s_axis_*`` setup SS     25.1; STA +82.9         19.3; STA +86.9
``scan_in[14:0]`` setup   42.0; STA +140.0        38.7; STA +142.5
``scan_out[14:0]`` delay  295.0 to 519.0 (SS)     322.2 to 574.6 (SS)
``scan_out[14:0]`` STA    +106.9                  +24.7
``ring_out_*`` STA setup  +2,797.1                +2,797.6
========================  ======================  ======================

The ECO cut the ``clk`` chains again, so the chains' last flops moved:
``scan_out[14:0]`` now leave up to 574.6 ps after the clock at SS, within
the 200 ps output budget of mode func with 24.7 ps to spare.

The worst paths of these tables pass no SRAM macro, so no figure in them
rests on the SRAM models. The views leave out the exceptions with ``-to``:
the crossing bounds between ``clk`` and ``ring_clk`` and their hold false
paths, which lie inside the block. ``scan_en`` and ``test_mode`` are held
at 0 in mode func and have no arcs in the views. Mode shift has
constraints in the hand-off (section 7) but no timing view.

The 164 port registers of ``clk`` are clocked at most 25.9 ps from the
mean arrival of ``clk`` at its flops at SS (23.6 ps at TT, 23.8 ps at FF;
sign-off's clocks check of full_08), against a limit of 33.7 ps (5% of
the period); the 20 of ``ring_clk`` at most 1.9 ps.

5. Pins
=======

The abstract of run handoff_08 places every signal pin on the die's edge.
The stream pins are on M4 and the others on M5. Spans are measured along
the edge from the die's origin.

=========================================  ====  =====  =====  ==================
bus                                        pins  edge   layer  span (um)
=========================================  ====  =====  =====  ==================
``s_axis_tdata``                           32    west   M4     y 95.81 to 105.24
``s_axis_tvalid``, ``_tuser``, ``_tlast``  3     west   M4     y 85.15 to 85.37
``m_axis_tdata``                           96    east   M4     y 78.14 to 99.77
``m_axis_tvalid``, ``_tuser``, ``_tlast``  3     east   M4     y 57.60 to 58.30
``clk``                                    1     north  M5     x 154.18 to 154.20
``ring_clk``                               1     north  M5     x 179.04 to 179.06
``ring_in_*``                              9     north  M5     x 179.14 to 179.93
``ring_out_*``                             9     north  M5     x 180.00 to 180.79
``rst_n``                                  1     north  M5     x 180.86 to 180.89
``test_mode``                              1     north  M5     x 193.92 to 193.94
``scan_en``                                1     north  M5     x 218.98 to 219.00
``scan_in``                                16    north  M5     x 7.78 to 288.89
``scan_out``                               16    north  M5     x 12.38 to 293.02
=========================================  ====  =====  =====  ==================

The die is 304.56 x 190.35 um. The abstract blocks M1 to M9 over the
whole die, so the chip routes no wire over the block and reaches it only
at these pins and at the supply straps of section 6.

6. Power
========

The block is fed over its M8 and M9 mesh (1.6 um straps at a 21.6 um
pitch). M1 to M7 hold the block's signals and local grid; the chip must not
route over the block below M8. The block's static drop limit of 2.5% per
rail is measured from its M9 straps. The chip's own grid drop comes on top,
so the chip budget must leave the block this share.

The chip connects to the 28 vertical M9 straps below, read from the
database of run handoff_08. The abstract carries the same rectangles as
the pins VDD and VSS.

===  ======  ==========  ===================  ==================  ==========  ================
net  straps  width (um)  first strap, x (um)  last strap, x (um)  pitch (um)  y (um)
===  ======  ==========  ===================  ==================  ==========  ================
VSS  14      1.6         2.928 to 4.528       283.728 to 285.328  21.6        1.071 to 189.279
VDD  14      1.6         6.128 to 7.728       286.928 to 288.528  21.6        1.071 to 189.279
===  ======  ==========  ===================  ==================  ==========  ================

Each VDD strap lies 3.2 um east of a VSS strap.

7. Hand-off views
=================

``make handoff`` builds the views below in ``build/handoff`` from the final
layout in ``build/flow``. ``HANDOFF_FROM`` names another folder that holds
``final.odb``, ``final.def`` and ``final.gds``, and ``HANDOFF_DIR`` another
output folder. Each corner and each mode is a session of its own, and at
most two sessions should run at once (``make -j 2 handoff``).

==============================  ==================================================
file                            view
==============================  ==================================================
``tenaya_npu.gds``              layout, checked cell by cell against the final DEF
``tenaya_npu.lef``              abstract: pins, VDD and VSS on M9, obstructions
``tenaya_npu_ss.lib``           timing at SS, mode func
``tenaya_npu_ff.lib``           timing at FF, mode func
``tenaya_npu.v``                netlist, without taps and fill
``tenaya_npu_ss.spef``          parasitics for SS
``tenaya_npu_ff.spef``          parasitics for FF
``tenaya_npu_func.sdc``         constraints of mode func, as the timer read them
``tenaya_npu_shift.sdc``        constraints of mode shift, as the timer read them
``tenaya_npu_port_report.txt``  register-file port slack and global-route overflow
``tenaya_npu_boundary.txt``     the tables of section 4.2
``tenaya_npu_m9_straps.txt``    the straps of section 6
``tenaya_npu_pins.txt``         the pins of section 5
``README.txt``                  the list of views with their checksums
==============================  ==================================================

Each timing view is written in a session with one corner loaded, from
constraints without the input driving cell, so that the fast view keeps
the fast clock-to-output. The platform has one set of extraction rules, so
both SPEF files hold the same wires. The kit has no layout of the fakeram
macros, so their 11 cells in the GDS are empty. Timing that rests on the
SRAM macros rests on their typical-only abstract models and is an
estimate; the port report and the boundary tables mark such figures.

8. Spare cells (release 1.3)
============================

Release 1.3 carries 71 spare groups in its base layers, so that a fix
found in the chip's bring-up can be made in metal and via masks only.
``make spares-handoff`` builds the views of section 7 from release 1.3's
final layout in ``build/eco/spares/handoff``, with the spare table
``spares.csv`` beside them.

8.1 The spare table
-------------------

``spares.csv`` has one row per spare cell, 923 rows, sorted by group and
name, with a header line. ``scripts/spares.py`` writes it from the final
DEF. The table of a metal-only revision has the column ``release`` as
well; release 1.3's table has not.

===========  ========================================================
column       content
===========  ========================================================
``name``     instance, ``spare_g<group>_<type>_<n>``
``master``   library cell, for example ``NAND2x1_ASAP7_75t_L``
``x_um``     lower-left corner of the cell, um from the block's origin
``y_um``     lower-left corner of the cell, um from the block's origin
``unit``     unit of the nearest standard cell that is not a spare: one
             of ``u_reset``, ``u_ring``, ``u_lbc``, ``u_mask``,
             ``u_orf``, ``u_wgt``, ``u_scale``, ``u_seq``,
             ``g_lane[*].u_lane``, ``g_rnq[*].u_rnq``, ``u_d2s``, or
             ``top level`` for the block's own buffers and ties (lanes
             and rounding queues by class, not by index)
``release``  the revision whose change list uses the spare, for example
             ``1.3.1``; empty for a spare still in stock
===========  ========================================================

A group holds two INVx1, one BUFx2, two NAND2x1, two NOR2x1, one AO32x1,
one OA332x1, one XOR2x2 and one SDFHx1, all of the LVT library, and one
TIELOx1 and one TIEHIx1. The types are ``inv``, ``buf``, ``nand2``,
``nor2``, ``ao32``, ``oa332``, ``xor2``, ``sdfh``, ``tielo`` and
``tiehi``.

8.2 State of the spares
-----------------------

1. Every input is tied through its group's tie cells: net
   ``spare_g<group>_lo`` from the TIELO for the inverters, the buffer, the
   NOR2, the AO32 and the flip-flop; net ``spare_g<group>_hi`` from the
   TIEHI for the NAND2, the OA332 and the XOR2.
2. The flip-flop's D, SI, SE and CLK are on ``spare_g<group>_lo``. It is
   on no scan chain and holds no state in operation.
3. Outputs are open.
4. Spares are placed FIXED.

8.3 Using a spare in a metal-only revision
------------------------------------------

1. Pick the spare from ``spares.csv`` by type and position, and check its
   unit against the fix.
2. Cut the spare's inputs free of the tie net in the metal layers, and
   wire them to the fix's nets. An input that the fix does not use stays
   on its tie net.
3. Wire the output to its loads.
4. For a spare flip-flop, take CLK off the tie net and wire it to the
   nearest ungated leaf net of its clock (``clknet_leaf_*_clk`` or
   ``clknet_leaf_*_ring_clk``). List the flip-flop as a new clock sink in
   the revision's ``[frozen]`` except list. Wire SE to ``scan_en``, and
   either leave SI and D tied or stitch the flop into a chain; a flop on
   no chain is outside full scan.
5. Freeze the revision against release 1.3's final DEF with ``[frozen]``
   keep ``base_layers``: no cell moves or changes, fill included.
6. Run equivalence on a netlist copy without the spares that stay unused
   (``tools/strip_spares.py`` with the revision's change list, as ``make
   revision-equivalence`` runs it). The copy keeps the spares that the
   list uses and the tie cells of their groups, and it is refused when a
   net that stays has no driver.
7. Compare the revision's GDS with release 1.3's layer by layer
   (``scripts/mask_list.py``, ``make revision-mask-list``). Only M1 to M4
   and V1 to V3 may change.

9. Metal revisions
==================

Release 1.3.1 is the first metal-only revision of release 1.3. It sets
REVISION (address 0x13) to 1 (*Tenaya-NPU block specification*, sections
6.3 and 6.6). The next revision is a new change list and no new script.

9.1 The change list
-------------------

``eco/revision/change_list.txt`` holds one statement a line; ``#``
starts a comment. Names are as the routed database gives them, without
Verilog escapes.

==============================  ==========================================
statement                       meaning
==============================  ==========================================
``net NAME``                    a new net
``connect INSTANCE PIN NET``    the pin leaves its net and joins ``NET``:
                                an existing net, a new net or a group's
                                tie net (``spare_g<group>_lo`` or
                                ``_hi``)
==============================  ==========================================

Release 1.3.1's list uses two spares of group 70, 6 um above
``u_ring.u_node.read_word[0]``: ``spare_g70_nor2_1`` gives
``packet_address[1] & packet_address[0]`` from the two flops' QN nets,
and ``spare_g70_ao32_1`` gives ``read_value[0] | (packet_address ==
8'h13)`` from two existing decode nets of the read mux. read_word's
capture enable is its clock gate, so the bit joins at the flop's D pin,
ahead of the enable.

9.2 Bits of the next revision
-----------------------------

REVISION is binary. Revision N sets the bits of N that revision N-1
lacks and clears the bits that N lacks:

1. A bit is set by one more gate from the spares, built as bit 0 is: a
   decode of 0x13 ORed into ``read_value[k]`` at the D pin of
   ``u_ring.u_node.read_word[k]``.
2. A bit is cleared by a ``connect`` that ties the input of that bit's
   gate back to its group's tie net. For bit 0 of release 1.3.1:
   ``connect spare_g70_ao32_1 A3 spare_g70_lo``. The gate then passes
   ``read_value[0]`` alone.

Revision 2 clears bit 0 and sets bit 1.

9.3 Make targets
----------------

1. ``make revision-source revision-synth revision-registers``: the
   patched copy (release 1.2's patches, then ``eco/revision/*.patch``),
   its synthesis, and the proof that only the expected registers change
   (``flow/eco_metal/expected_registers.txt``).
2. ``make revision-final``: the stages ``metal_apply``, ``metal_route``
   and ``metal_final`` on release 1.3's final database, and the GDS.
3. ``make revision-changes revision-sink-timing``: the change report and
   the slack at every sink of every changed net, before and after.
4. ``make revision-checks``: tests, register proof, change report, sink
   timing, spare report, mask list, eqcheck, the faulty list's eqcheck,
   scan flush, reset check and target reports.
5. ``make revision-handoff``: the 13 views, ``spares.csv`` with the
   release that used each spare, and ``mask_list.txt``.
6. ``signoff run signoff/tenaya_npu_revision.toml``.

9.4 What the stages refuse
--------------------------

1. A tapped net whose wiring reaches M5 or above: the router routes only
   M2 to M4 and reroutes such a net whole, and the splice fails on the
   kept pieces that it lost. Tap a net whose wiring stays on M1 to M4.
2. A change where the router rips up kept wiring of a changed net (seen
   when a tie net kept a pin next to pins that left it): the splice
   fails. Choose other spares.
3. No cell is added, so there is no timing repair. A sink below the
   targets (setup at SS under 15 ps, hold at FF under 7.3 ps) fails
   ``make revision-sink-timing``; choose other spares or taps.
