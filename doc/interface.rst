.. ===========================================================================
.. interface.rst : ports, registers and their observable behaviour
.. ===========================================================================

=====================
Tenaya-NPU interface
=====================

1. Ports
========

``tenaya_npu`` has the ports below. All inputs are sampled and all outputs
driven by flip-flops at the block's edge (I/O flops).

=====================  =====  =====  =========  =====  ===========================
port                   dir    width  clock      edge   function
=====================  =====  =====  =========  =====  ===========================
``clk``                in     1                 north  core clock, 0.6734 ns
``ring_clk``           in     1                 north  ring clock, 5.0 ns
``rst_n``              in     1      async      north  reset, active low
``s_axis_tvalid``      in     1      clk        west   quad valid
``s_axis_tdata``       in     32     clk        west   R, Gr, Gb, B in bytes 0 to 3
``s_axis_tuser``       in     1      clk        west   first quad of a frame
``s_axis_tlast``       in     1      clk        west   last quad of a line
``m_axis_tvalid``      out    1      clk        east   beat valid, one cycle
``m_axis_tdata``       out    96     clk        east   four RGB pixels
``m_axis_tuser``       out    1      clk        east   first beat of a frame
``m_axis_tlast``       out    1      clk        east   last beat of a line
``ring_in_valid``      in     1      ring_clk   north  packet byte valid
``ring_in_data``       in     8      ring_clk   north  packet byte
``ring_out_valid``     out    1      ring_clk   north  packet byte valid
``ring_out_data``      out    8      ring_clk   north  packet byte
``scan_en``            in     1      clk        north  scan shift enable
``test_mode``          in     1      static     north  0 in operation
``scan_in``            in     16     clk        north  chains 0 to 14 on clk,
                                                       15 on ring_clk
``scan_out``           out    16     clk        north  as ``scan_in``
=====================  =====  =====  =========  =====  ===========================

The streams have no ready signal. A quad is transferred in every cycle in
which ``s_axis_tvalid`` is high. A beat is transferred in every cycle in which
``m_axis_tvalid`` is high.

2. Port timing
==============

The budgets below are the specification's. Delays are counted from the mean
clock arrival at the block's registers.

====================  ===========  ============  ==========================
ports                 input delay  output delay  note
====================  ===========  ============  ==========================
``s_axis_*``          0 to 270 ps                the front end abuts
``m_axis_*``                       0 to 340 ps   10 fF load
``ring_*``            0 to 2.0 ns  0 to 2.0 ns   on ``ring_clk``
all, mode shift       0 to 2.0 ns  0 to 2.0 ns   every clock at 5.0 ns
====================  ===========  ============  ==========================

Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output carries
4 fF unless stated.

3. Input stream
===============

3.1 Normal operation
--------------------

A frame is ``FRAME_LINES`` lines of ``W = LINE_QUADS + 8`` quads, sent in
raster order. The first quad carries TUSER. The last quad of each line
carries TLAST. Within a frame the quads come at a constant interval ``T`` of
``QI`` to 4,095 cycles, set by the first two quads. Lines follow each other
with no gap. ``QI`` is 34 at the delivered 10 lanes (42 at 8 lanes).

The engine starts one slot per accepted quad. The output beat of the active
quad at raster position ``P`` (columns 4 to ``W - 5``) leaves in a fixed
cycle:

``latency = (5 W + 14) * T + K_OUT + 1`` cycles

from the quad's transfer to the beat's transfer. ``K_OUT`` is 16 at 10 lanes
and 19 at 8 lanes (the schedule generator's table).

3.2 Between frames
------------------

After the last quad of a frame the engine runs ``5 W + 15`` flush slots at
the frame's interval. With the last quad transferred at edge ``n``, the
first quad of the next frame is accepted from cycle ``n + (5 W + 16) * T``.
Weight and bias writes are accepted only in that gap, from cycle
``n + (5 W + 16) * T + 1``, once BUSY has fallen. After a frame with an
error the flush runs at ``QI`` and ends as section 3.3 gives.

3.3 Errors
----------

The table gives each error, its STATUS bit and the outcome. After any of
the first five, the frame's remaining positions are not present, the engine
runs the frame's remaining slots and its flush at ``QI``, and it drops every
quad until the first TUSER after the flush. The first remaining slot starts
in the cycle in which the error is raised, but no earlier than ``QI`` cycles
after the previous slot, and the next TUSER is taken from ``QI`` cycles
after the start of the last flush slot. The output frame still has
``FRAME_LINES`` lines and their TLAST beats. Its pixel values are undefined.

===  ================  ===============================================  =====================
bit  name              condition                                        quad
===  ================  ===============================================  =====================
0    OVERRUN           less than ``QI`` cycles after the previous quad  dropped
1    INTERVAL          not exactly ``T`` after the previous quad, no    dropped
                       quad ``T`` cycles after the previous one, or
                       no second quad within 4,095 cycles
2    LINE_LENGTH       TLAST where the line does not end (the TLAST of  dropped
                       a frame's TUSER quad is ignored), or missing
                       where it does
3    TUSER_POSITION    TUSER on a quad inside a frame or its flush      dropped
4    SHORT_FRAME       TUSER inside a frame (with bit 3)                dropped
5    LONG_FRAME        a quad during the flush of a frame that had no   dropped; frame exact
                       error
6    WRITE_REFUSED     a weight or bias write while a frame runs        write not done
===  ================  ===============================================  =====================

A quad that arrives in IDLE without TUSER is dropped and sets no bit. A
quad that breaks several rules sets only the bits of the first of OVERRUN,
TUSER_POSITION with SHORT_FRAME, INTERVAL and LINE_LENGTH. A quad in a
flush sets only LONG_FRAME, or only TUSER_POSITION when it carries TUSER.
After an error only a TUSER quad sets a bit, TUSER_POSITION.

4. Register ring
================

4.1 Packets
-----------

A packet is six bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high, and ``ring_in_valid`` is low for at least one cycle
between packets.

======  ===========================================================
byte    content
======  ===========================================================
0       bit 7 reply, bit 6 done, bit 5 write, bits 3:0 hop count
1       register address
2 to 5  data, least significant byte first
======  ===========================================================

Each byte leaves on ``ring_out_*`` four ``ring_clk`` cycles after it arrived.
A node takes a request whose hop count is 0, sets the reply bit, fills the
data bytes of a read with the register's value, and sets the done bit
except on a write that it refuses while the core is in reset (section 4.2,
item 4). Other requests leave with the hop count less one,
and replies leave unchanged. A write is carried out only when its packet had
exactly six bytes. A packet of another length is handled by its header as
one of six bytes is, reply and done bits included, but no node carries out
a write of it. After reset a node ignores the input until
``ring_in_valid`` has been low for a cycle.

4.2 Registers
-------------

The register map is in the block specification, section 6.3. The
behaviour where accesses meet is:

1. A configuration register written during a frame takes effect at the next
   TUSER; a read returns the value written.
2. A STATUS write of 1 clears a bit. An error in the same core cycle as the
   clear sets the bit again: the set wins.
3. A weight or bias write while a frame runs (IDLE excepted) is refused,
   sets WRITE_REFUSED, and its reply has the done bit set, since the
   packet was carried out by the node.
4. A write while the core is in reset has the done bit clear and changes
   nothing.
5. The eighth WEIGHT_DATA write stores the word at the weight address and
   then increments that address. A WEIGHT_ADDR write restarts the word.
   WEIGHT_ADDR reads back the value last written, not the incremented one.

4.3 GLARE_COUNT (release 1.2)
-----------------------------

GLARE_COUNT, address 0x12, is read only. Bits 19:0 hold the number of
present active positions (columns 4 to ``W - 5``) of the last complete frame
that the head marks as glare (``z_h >= THRESHOLD``); bits 31:20 read 0; the
reset value is 0 (block specification, sections 6.3 and 6.5). The core
takes a frame's count at clk edge ``U = n + (W + 2) T + K_COMMIT + 1``, where
the frame's last quad is transferred at edge ``n``. R is the first
``ring_clk`` edge at which the node's synchronizer takes the count's
toggle: in simulation the first ``ring_clk`` edge after U. The behaviour
where requests meet is:

1. Update and read. A read latches its word once, at edge ``H + 4`` for a
   header byte sampled at edge H, so it returns the old or the new count,
   never a mix. A header sampled at ``R - 1`` or later gives the new count,
   one at ``R - 2`` or earlier the old one. A read sent after STATUS reads
   BUSY 0 gives the new count: the copy is taken at least 354 ``ring_clk``
   cycles before BUSY falls in STATUS (LINE_QUADS 8, ``T = QI = 34``).
2. Update and reset. Both domains reset from ``rst_n``. Whether ``rst_n``
   falls before, in or after the update's cycle, or while the toggle
   crosses, GLARE_COUNT reads 0 once the node answers after the reset, and
   the next complete frame's count is exact.
3. Update and error. An error that ends the frame early (OVERRUN, INTERVAL,
   LINE_LENGTH, TUSER_POSITION or SHORT_FRAME while the frame runs, its last
   quad included) withholds the count: GLARE_COUNT keeps the previous
   frame's count. A TUSER_POSITION or LONG_FRAME quad in the flush leaves the
   frame complete, and its count is published, in whatever cycle the quad
   comes, the update's included.
4. A write of 0x12 is carried out as a write of ID is: the reply has the
   done bit set (clear while the core is in reset, item 4 of section 4.2),
   no register changes, and a write during a frame is not refused.

4.4 REVISION (release 1.3.1)
----------------------------

REVISION, address 0x13, is read only. Bits 3:0 hold the metal revision of
the base layers as a binary number, 1 in release 1.3.1, and bits 31:4 read
0 (block specification, sections 6.3 and 6.6). Releases 1.0 to 1.3 read 0
at 0x13, as at every address that the register map does not name. The
behaviour where requests meet is:

1. Read and frame. REVISION is a constant of the node, so a read returns 1
   in every state of the engine, a running frame and its flush included.
2. Read and reset. A read returns 1 whenever the node replies. The first
   packet that the node takes after ``rst_n`` rises has its header byte
   sampled at the third ``ring_clk`` edge after the rise, before the
   core's release has reached the node (section 5), and a read there
   returns 1.
3. Write. A write of 0x13 is carried out as a write of ID is: the reply
   has the done bit set (clear while the core is in reset, item 4 of
   section 4.2), no register changes, and a write during a frame is not
   refused.

5. Reset
========

``rst_n`` must be low for at least 20 ns with both clocks running. Its
assertion and release are synchronized in each domain: the ring domain
follows ``rst_n`` after two ``ring_clk`` edges, the core follows the ring
domain after two ``clk`` edges, and the ring node accepts writes two
``ring_clk`` edges after the core has left reset. After reset:

==========================  ===================================
item                        value
==========================  ===================================
``m_axis_tvalid``           0
``ring_out_valid``          0
STATUS                      0
configuration registers     reset values (section 6.3)
GLARE_COUNT (release 1.2)   0
REVISION (release 1.3.1)    1, a constant
biases and weights          unchanged in the macros; the bias
                            registers must be written again
engine                      IDLE, waiting for TUSER
==========================  ===================================

A quad sent before the core has left reset is lost. In simulation the core
takes quads from the third ``clk`` edge after the second ``ring_clk`` edge
that follows the rise of ``rst_n``. In silicon each synchronizer may take
one edge more. The first quad with TUSER after the release starts a
frame.

6. Test mode
============

With ``test_mode`` high the reset synchronizers are bypassed and every clock
gate is open. ``scan_en`` high shifts the 16 chains. Chains 0 to 14 are on
``clk`` and chain 15 on ``ring_clk``.

7. Simultaneous requests
========================

7.1 Cycles
----------

The outcomes below are given in ``clk`` cycles. Cycle ``n`` is the period
that follows rising edge ``n`` of ``clk``.

1. A quad transferred at edge ``n`` is taken by the core in cycle ``n``.
2. An error caused by a quad taken in cycle ``n`` is raised in cycle
   ``n + 1``. The STATUS register takes it at the end of that cycle.
3. The node launches a write at the second ``ring_clk`` edge after the edge
   that samples the packet's sixth byte. The request crosses two ``clk``
   flip-flops. The core takes the write in cycle ``W``, two cycles after the
   first ``clk`` edge that follows the launch.
4. A configuration register and STATUS take a write's value at the end of
   cycle ``W``.

7.2 Outcomes
------------

The table gives the outcome where two requests meet on one register or
resource. ``e`` is the cycle in which the core takes the TUSER quad of a
frame, and ``n`` the edge at which the previous frame's last quad was
transferred. In ``(5 W + 16) T`` the letter ``W`` is the line's length in
quads (section 3.1).

=============================  ==================  ==========================================
requests                       cycles              outcome
=============================  ==================  ==========================================
STATUS write of 1 to a bit,    error before ``W``  the bit is cleared
and an error of that bit       error in ``W``      the bit stays set: the set wins
                               error after ``W``   the bit is set
configuration write and        ``e < W``           the frame keeps every old value; the write
TUSER                                              takes effect at the next TUSER
                               ``e = W``           LINE_QUADS and FRAME_LINES keep their old
                                                   values; THRESHOLD and SCALE_0 to SCALE_4
                                                   take the new ones
                               ``e > W``           the frame takes every new value
weight or bias write and       ``e < W``           refused: WRITE_REFUSED is set, the reply
TUSER                                              has the done bit set, the store and the
                                                   WEIGHT_ADDR read-back value are unchanged
                               ``e >= W``          carried out; the frame uses the new bias
                                                   or weight word, except a write taken in
                                                   cycle ``n + (5 W + 16) T`` of the previous
                                                   frame, which still runs and refuses it
weight or bias write during a  any                 refused, as in the row above; a refused
frame (RUN or FLUSH)                               WEIGHT_DATA write does not count towards
                                                   the eight of a word
=============================  ==================  ==========================================

The core copies LINE_QUADS and FRAME_LINES at the end of cycle ``e``, and
THRESHOLD and SCALE_n one cycle later. A write taken in cycle ``e`` is
therefore seen by the second group and not by the first.

A weight word whose eighth WEIGHT_DATA write is taken in cycle ``e`` is
written in place of the weight read of read cycle 4 of the frame's first
slot. That slot computes only
positions outside the frame (block specification, section 4.2), so no
output uses the read.

7.3 Requests that cannot meet
-----------------------------

The following pairs are taken in different cycles by construction. Their
order is the order of the requests.

1. Two ring writes. The node carries out one packet at a time, and packets
   are at least seven ``ring_clk`` cycles apart.
2. A refused write's WRITE_REFUSED and a STATUS clear. Both come from ring
   writes.
3. A read and a write of one configuration register. A read returns the
   ring domain's copy, which the node updates when it launches the write.
   A read that starts after the write's packet has ended returns the new
   value.
4. A read of STATUS and a change of its bits. The node latches the value
   once, as the reply's first data byte leaves, so a reply is never torn.

7.4 Checks
----------

The ring run of the testbench checks each row of section 7.2 at cycles
around ``W`` (*Tenaya-NPU top testbench*, section 3.7):

1. STATUS: LONG_FRAME raised in cycles ``W - 2`` to ``W + 2``.
2. THRESHOLD: TUSER in cycles ``W - 1``, ``W`` and ``W + 1``.
3. LINE_QUADS: TUSER in cycles ``W`` and ``W + 1``.
4. BIAS_25: TUSER in cycles ``W - 1`` and ``W``.
5. WEIGHT_DATA, BIAS_0 and WEIGHT_ADDR written during a frame.

(release 1.2) The runs glare_values, glare_errors, glare_edges, glare_races
and glare_reset of the ECO's testbench check the items of section 4.3
(*Tenaya-NPU top testbench*, section 1.1).

(release 1.3.1) The run twoframe reads 0x11 to 0x14, and the run
revision_sweep checks the items of section 4.4 and every address from 0x00
to 0xFF against the reference model (*Tenaya-NPU top testbench*,
section 1.2).
