.. ===========================================================================
.. tenaya_npu.rst : Tenaya-NPU block specification
.. ===========================================================================

==============================
Tenaya-NPU block specification
==============================

1. Function
===========

``tenaya_npu`` is an endoscope video enhancement engine. It takes one
1920x1080 quadrant of a 4K60 frame as a stream of packed RGGB quads and
returns four RGB pixels for every active quad. A fixed partial-convolution
network does joint demosaic, denoise and glare inpainting. A chip carries
four instances, one per quadrant. The core clock ``clk`` runs at 1.485 GHz,
ten times the quadrant's 148.5 MHz pixel clock.

The block is one flat hard macro. Its units are listed in the plan
(*Tenaya-NPU plan*, section 3).

2. Network
==========

2.1 Frame geometry
------------------

The network runs at quad resolution. A line holds ``W = LINE_QUADS + 8``
positions: ``LINE_QUADS`` active quads with a 4-quad halo on each side.
Columns are numbered 0 to ``W - 1`` and rows 0 to ``FRAME_LINES - 1``.
A position ``(r, c)`` has the raster index ``r * W + c``.

The following limits apply:

=================  ==========================  =========================
register           range                       product value
=================  ==========================  =========================
``LINE_QUADS``     8 to 960, a multiple of 8   960
``FRAME_LINES``    3 to 1023                   540
=================  ==========================  =========================

A position is *present* when it lies inside the frame (``0 <= r <
FRAME_LINES`` and ``0 <= c < W``) and its quad was received (section 5.4
ends a frame early on an error).

2.2 Layers
----------

The network has five 3x3 layers. Every layer computes every position of the
frame, halo included.

=======  =======  ============  ===========  ========================  ===========
layer    index    input         channels     output                    saturation
=======  =======  ============  ===========  ========================  ===========
H        0        quad          4 to 1       glare mask                -128..127
L1       1        quad          4 to 8       activations a1            -128..127
L2       2        a1            8 to 8       activations a2            -128..127
L3       3        a2            8 to 8       activations a3            -128..127
L4       4        a3            8 to 12      pixels                    0..255
=======  =======  ============  ===========  ========================  ===========

Input channels of the quad are ``R``, ``Gr``, ``Gb``, ``B`` (channel 0 to 3),
each an unsigned 8-bit companded sample. Activations are INT8.

A tap ``t`` of a 3x3 window is numbered ``t = 3 * (dr + 1) + (dc + 1)``
for the row offset ``dr`` and column offset ``dc``, each -1, 0 or +1. Tap 0 is
the top left, tap 4 the centre, tap 8 the bottom right.

2.3 Tap validity and masks
--------------------------

A tap is valid when it may contribute. Its activation is zero otherwise.

=======  ==================================================================
layer    tap at position q is valid when
=======  ==================================================================
H        q is present
L1       q is present and ``mask_h(q) = 1``
L2       ``mask_1(q) = 1``
L3       ``mask_2(q) = 1``
L4       ``mask_3(q) = 1``
=======  ==================================================================

``k`` is the number of valid taps of the window (0 to 9).

The masks are defined as follows:

* ``mask_h(q) = 1`` when q is present and ``z_h(q) < THRESHOLD`` (signed
  comparison). A position at or above the threshold is glare.
* ``mask_n(q) = 1`` for n = 1 to 3 when q lies inside the frame and
  ``k_n(q) > 0``, that is, when any tap of the layer's window at q is valid.
* Every mask is 0 outside the frame.

2.4 Arithmetic
--------------

For one output channel ``o`` of layer ``n`` at position ``p``:

1. ``acc = sum over valid taps t, input channels i of w[n][o][t][i] * x(t, i)``.
   ``x`` is the input sample (0 to 255) for H and L1, and the INT8
   activation for L2 to L4. ``acc`` is an INT32. Its magnitude stays below
   2\ :sup:`22`.
2. When ``k = 0``, ``z = 0``, and the steps below are skipped.
3. ``y = floor((acc * S[k] + 2048) / 4096) + bias[n][o]``, exact (34 bits,
   signed). ``S`` is the UQ4.12 table of section 2.5.
4. ``u = floor((y * M[n] + 2^(SHIFT[n] - 1)) / 2^SHIFT[n])`` when
   ``SHIFT[n] > 0``, and ``u = y * M[n]`` when ``SHIFT[n] = 0``, exact
   (50 bits, signed). ``M[n]`` is an INT16 and ``SHIFT[n]`` is 0 to 31.
5. ``z = clamp(u, -128, 127)`` for H to L3, and ``z = clamp(u, 0, 255)`` for
   L4.

Both roundings are round half up: a tie goes towards plus infinity.

2.5 Renormalization table
-------------------------

``S[k] = round(9 * 4096 / k)`` for k = 1 to 9, rounded to nearest.
No entry is a tie.

===  =======  ===  =======  ===  =======
k    S[k]     k    S[k]     k    S[k]
===  =======  ===  =======  ===  =======
1    36864    4    9216     7    5266
2    18432    5    7373     8    4608
3    12288    6    6144     9    4096
===  =======  ===  =======  ===  =======

2.6 Output
----------

Each active position ``(r, c)`` (``4 <= c < W - 4``) of every row gives one
output beat. The 12 channels of L4 are a 2x2 block of RGB pixels. Channel
``o`` goes to ``m_axis_tdata[8*o+7 : 8*o]``.

=========  ===============  ================
channels   pixel            bytes of tdata
=========  ===============  ================
0, 1, 2    top left R G B   0 to 2
3, 4, 5    top right        3 to 5
6, 7, 8    bottom left      6 to 8
9, 10, 11  bottom right     9 to 11
=========  ===============  ================

3. Interfaces
=============

The ports and their timing are given in *Tenaya-NPU interface*. The
summary follows.

=====================  =====  =========  ===================================
port                   width  clock      function
=====================  =====  =========  ===================================
``clk``                1                 core clock, 1.485 GHz
``ring_clk``           1                 register ring clock, 200 MHz
``rst_n``              1                 reset, active low
``s_axis_tvalid``      1      clk        quad valid
``s_axis_tdata``       32     clk        R, Gr, Gb, B in bytes 0 to 3
``s_axis_tuser``       1      clk        first quad of a frame
``s_axis_tlast``       1      clk        last quad of a line
``m_axis_tvalid``      1      clk        beat valid
``m_axis_tdata``       96     clk        four RGB pixels
``m_axis_tuser``       1      clk        first beat of a frame
``m_axis_tlast``       1      clk        last beat of a line
``ring_in_valid``      1      ring_clk   ring packet byte valid
``ring_in_data``       8      ring_clk   ring packet byte
``ring_out_valid``     1      ring_clk   ring packet byte valid
``ring_out_data``      8      ring_clk   ring packet byte
``scan_en``            1      clk        scan shift enable
``test_mode``          1                 test mode, 0 in operation
``scan_in``            16     clk        chains 0 to 14 on clk, 15 on ring_clk
``scan_out``           16     clk        as ``scan_in``
=====================  =====  =========  ===================================

Neither stream has back-pressure. ``m_axis_tvalid`` is high for one cycle a
beat.

4. Timing model
===============

4.1 Quad interval
-----------------

``LANES`` is the number of MAC lanes, a design parameter from 4 to 10. The
quad interval is ``QI = ceil(333 / LANES)`` cycles: 42 at 8 lanes, 84 at 4
and 34 at 10.

4.2 Slots
---------

Every accepted quad starts a *slot*. Cycle 0 of a slot is the cycle after
the quad's transfer: cycle ``n`` of a quad transferred at clk edge ``n``
(*Tenaya-NPU interface*, section 7.1). In a slot the lanes run the static
schedule (section 7) once. The slot of raster position ``P`` computes:

======  ======================  ===============================
layer   position computed       offset ``D``
======  ======================  ===============================
H       ``P - D_h``             ``D_h = W + 1``
L1      ``P - D_1``             ``D_1 = 2 W + 4``
L2      ``P - D_2``             ``D_2 = 3 W + 7``
L3      ``P - D_3``             ``D_3 = 4 W + 10``
L4      ``P - D_4``             ``D_4 = 5 W + 13``
======  ======================  ===============================

A position outside the frame is computed too. Its results are not used.

A result computed in slot ``P`` enters the windows of the next layer at the
start of slot ``P + 2``, whatever the interval. So each layer's offset is the
previous one plus ``W + 3``.

4.3 Input contract
------------------

Within a frame the quads arrive at a constant interval ``T`` of ``QI`` to
4095 cycles, measured between the frame's first two quads. Lines follow with
no gap. Each line holds exactly ``W`` quads and ends with TLAST. The first quad
of a frame carries TUSER.

After the frame's last quad the engine runs ``5 W + 15`` flush slots, each
``T`` cycles long. The next frame's first quad may come no earlier than
``(5 W + 16) * T`` cycles after the last quad of the previous frame, plus the
ring's weight-loading time when weights change. After a frame with an error
the flush runs as section 5.3 gives.

4.4 Latency
-----------

The output beat of the active position ``P`` leaves in cycle ``K_OUT`` of
slot ``P + D_4 + 1``. The latency from the transfer of the quad to the
transfer of its beat is therefore

``latency = (5 W + 14) * T + K_OUT + 1`` cycles,

fixed for every position of every frame. ``K_OUT`` is given by the schedule
(section 7.4). At 64-quad lines and ``T = QI = 42`` the bound of five packed
lines plus 24 quad intervals is ``5 * 72 * 42 + 24 * 42 = 16,128`` cycles.

5. Frame control and errors
===========================

5.1 States
----------

=========  ==================================================================
state      behaviour
=========  ==================================================================
IDLE       waits for a quad with TUSER; other quads are dropped
RUN        accepts the frame's quads; one slot per quad
FLUSH      runs flush slots at the flush interval, with no input
=========  ==================================================================

The configuration registers are copied into their working copies when the
TUSER quad is accepted.

5.2 Errors
----------

Each error sets a sticky bit of the STATUS register (section 6.3).

======  ===============  ==================================================
bit     name             condition
======  ===============  ==================================================
0       OVERRUN          a quad less than QI cycles after the previous one
1       INTERVAL         a quad not exactly T cycles after the previous one,
                         or no quad within T cycles (4095 for the second)
2       LINE_LENGTH      TLAST where the line does not end (the TLAST of
                         a frame's TUSER quad is ignored), or missing
                         where it does
3       TUSER_POSITION   TUSER inside a frame or during its flush
4       SHORT_FRAME      TUSER before the last line of the frame has ended
5       LONG_FRAME       a quad after the frame's last quad, before its
                         flush has ended
6       WRITE_REFUSED    a weight or bias write while a frame runs
======  ===============  ==================================================

A TUSER inside the frame sets both TUSER_POSITION and SHORT_FRAME. A quad
that breaks several rules sets only the bits of the first of OVERRUN,
TUSER_POSITION with SHORT_FRAME, INTERVAL and LINE_LENGTH.

A quad in a flush sets only LONG_FRAME, or only TUSER_POSITION when it
carries TUSER. After an error only a TUSER quad sets a bit,
TUSER_POSITION.

5.3 Outcome
-----------

On OVERRUN, INTERVAL, LINE_LENGTH, TUSER_POSITION or SHORT_FRAME the
offending quad is dropped, and so is every later quad until the next TUSER
after the flush. The frame ends at the first position that was not
received. The engine then runs the frame's remaining slots and its flush at
the interval ``QI``, whatever interval was measured. The first remaining
slot starts in the cycle in which the error is raised, but no earlier than
``QI`` cycles after the previous slot, and the next TUSER is taken from
``QI`` cycles after the start of the last flush slot. Missing positions are
not present. The output frame keeps its ``FRAME_LINES`` lines and their TLAST
beats. Output values are undefined only in a frame that had an error.

A LONG_FRAME quad is dropped. The frame itself is complete and its outputs
are exact.

5.4 Flush interval
------------------

The flush runs at ``T`` after a frame without error, so the latency of
section 4.4 holds for its last lines too.

6. Register ring
================

6.1 Packets
-----------

A packet is exactly six bytes, sent on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high. ``ring_in_valid`` is low for at least one cycle
between packets.

======  ==============================================================
byte    content
======  ==============================================================
0       header: bit 7 reply, bit 6 done, bit 5 write, bits 3:0 hop count
1       register address
2 to 5  data, least significant byte first; empty in a read request
======  ==============================================================

6.2 Node behaviour
------------------

Each node forwards every byte of a packet to ``ring_out_*`` exactly four
``ring_clk`` cycles after it arrived, so a packet keeps its length and
its gaps.

1. A packet with the reply bit set is forwarded unchanged.
2. A request whose hop count is not 0 is forwarded with the hop count
   decreased by one.
3. A request whose hop count is 0 is taken. The node sets the reply bit.
   For a read it fills data bytes 2 to 5 with the register's value. It sets
   the done bit, except on a write that it refuses (item 6).
4. A write is carried out only once its packet has ended after exactly six
   bytes. A packet of another length is handled by its header as one of
   six bytes is, reply and done bits included, but no node carries out a
   write of it.
5. After its reset a node forwards nothing until it has seen
   ``ring_in_valid`` low. So a node that leaves reset inside a packet drops
   the rest of that packet, and starts with the next one.
6. A node refuses a write while the core is in reset, and the reply then has
   the done bit clear.

Four chained instances take hop counts 0 to 3. A reply passes the later
nodes unchanged.

6.3 Register map
----------------

Registers are 32 bits wide. Unused bits read 0. The configuration registers
take effect at the next TUSER. An address that the table does not name reads
0, and has done so since release 1.0. A write to it is carried out by the
node as a write of ID is: no register changes, and WRITE_REFUSED is not
set.

=======  ===============  ======  ============================================
address  name             access  content
=======  ===============  ======  ============================================
0x00     ID               R       ``0x7E4A`` in bits 31:16, LANES in 15:8,
                                  QI in 7:0
0x01     STATUS           R/W1C   bits 6:0 the errors of section 5.2;
                                  bit 8 BUSY (frame running), read only
0x02     LINE_QUADS       R/W     bits 9:0, reset 64
0x03     FRAME_LINES      R/W     bits 9:0, reset 24
0x04     THRESHOLD        R/W     bits 7:0 INT8, reset 127
0x05+n   SCALE_n          R/W     layer n = 0 (H) to 4 (L4): M[n] in bits
                                  15:0 (INT16), SHIFT[n] in bits 20:16;
                                  reset M 1, SHIFT 0
0x10     WEIGHT_ADDR      R/W     bits 7:0 weight word address, reset 0;
                                  clears the byte counter of WEIGHT_DATA;
                                  reads back the value last written
0x11     WEIGHT_DATA      W       32 bits of a 256-bit weight word, least
                                  significant first; the eighth write
                                  stores the word and increments
                                  WEIGHT_ADDR (255 wraps to 0)
0x12     GLARE_COUNT      R       (release 1.2) bits 19:0 the glare count of
                                  the last complete frame (section 6.5);
                                  bits 31:20 read 0; reset 0; a write
                                  changes nothing
0x13     REVISION         R       (release 1.3.1) bits 3:0 the metal
                                  revision, 1 (section 6.6); bits 31:4 read
                                  0; a write changes nothing; 0 before
                                  release 1.3.1, as an unused address
0x40+c   BIAS_c           W       INT32 bias of channel c (section 7.1)
=======  ===============  ======  ============================================

Weight and bias writes are refused while a frame runs (STATUS bit 6).
Weight words and biases read back as 0. Configuration registers read back
the value last written.

6.4 Crossing
------------

A write travels to the core domain through a request and acknowledge
handshake. The register address and data are held in the ring domain until
the core's acknowledge returns. The STATUS bits cross back through two-flop
synchronizers. A write takes at most three ``ring_clk`` cycles and three
``clk`` cycles, which fits inside the seven-cycle spacing of packets.

6.5 Glare count (release 1.2)
-----------------------------

GLARE_COUNT (address 0x12, read only) holds in bits 19:0 the number of
present active positions of the last complete frame that H marks as glare:
positions in columns 4 to ``W - 5`` with ``z_h >= THRESHOLD`` (signed), that
is with ``mask_h = 0`` (section 2.3). The largest count is 960 x 1,023 =
982,080, below 2\ :sup:`20`. Bits 31:20 read 0. The reset value is 0.

*Update.* The core counts at each commit (section 7.4) and holds the count
of the last complete frame with a toggle. It takes a frame's count at the
end of cycle ``K_COMMIT`` of slot ``P_last + W + 2``, where ``P_last`` is the
frame's last position: that slot's commit carries H's result for position
``(FRAME_LINES - 1, W - 1)``, the last one. With the last quad taken in
cycle ``n`` (its transfer at clk edge ``n``), the held count and the toggle
change at clk edge

``U = n + (W + 2) * T + K_COMMIT + 1``

(``K_COMMIT`` = 15 at 10 lanes, so ``(W + 2) T + 16``). Simulation of the
RTL at 10 lanes gave this edge at W = 16 with T = 34 and 68, at W = 72 with
T = 34 and 45, and at W = 968 with T = 34.

*Crossing.* The toggle crosses to the ring domain through a two-flop
synchronizer. Let R be the ``ring_clk`` edge at which its first flop takes
the new toggle: the first ``ring_clk`` edge after U in simulation, and that
edge or the next in silicon. The node copies the count at edge ``R + 2``,
10 to 15 ns after U in simulation. A read latches its word once, as its
first data byte enters stage 3, at edge ``H + 4`` for a header byte sampled
at edge H. So a read whose header byte is sampled at edge ``R - 1`` or later
returns the new count, and one sampled at ``R - 2`` or earlier the old
count. A reader that counts from the first ``ring_clk`` edge after U can
rely on the new count from a header at that edge on.

*Stability.* The held count then stands for at least the frame's flush and
the next frame, ``(5 W + 16) T`` cycles. The copy is taken 2 to 4
``ring_clk`` cycles after U, so the count's 20 bits need no synchronizer of
their own. The held count never changes while a copy is pending.

*Margin to BUSY.* BUSY falls in the core at clk edge
``n + (5 W + 16) T + 1``, which is ``(4 W + 14) T - K_COMMIT`` cycles after U.
The smallest margin is at LINE_QUADS 8 (W = 16) and T = QI = 34:
2,637 ``clk`` cycles, 1,775.8 ns at 673.4 ps. In the ring domain the copy
is taken 354 to 355 ``ring_clk`` cycles (1,770 to 1,775 ns at 5 ns) before
STATUS's BUSY bit falls. A read of GLARE_COUNT sent after STATUS reads BUSY
0 returns the new count.

*Withholding.* An error that ends the frame early (OVERRUN, INTERVAL,
LINE_LENGTH, TUSER_POSITION or SHORT_FRAME while the frame runs, up to and
including its last quad) leaves positions not present, and the frame's
count is withheld: GLARE_COUNT keeps the previous frame's count. A
TUSER_POSITION or LONG_FRAME quad in the flush leaves every position
present, and the count is published, whatever the quad's cycle, the update
cycle included.

*Meeting requests.*

1. Update and read: the read returns the old or the new count, never a
   mix, since it latches its word once; the new one from a header at
   ``R - 1`` on.
2. Update and reset: both domains reset from ``rst_n`` (section 9.1).
   Whether ``rst_n`` falls before, in or after the update's cycle, or while
   the toggle crosses, GLARE_COUNT reads 0 once the node is out of reset,
   and the next complete frame's count is exact.
3. Update and error: as under *Withholding*.
4. Write: a write of 0x12 is carried out by the node as a write of ID is.
   Its reply has the done bit set, or clear while the core is in reset
   (section 6.2, item 6). The core ignores it: no register changes, and it
   is not refused during a frame (no WRITE_REFUSED).

6.6 Metal revisions (release 1.3.1)
-----------------------------------

Release 1.3 placed spare cells in the base layers, so that a fix can be
made by changing metal and via masks only. REVISION (address 0x13, read
only) tells such a metal revision from its base. Bits 3:0 hold the metal
revision as a binary number, and bits 31:4 read 0. Release 1.3.1 is
revision 1. Releases 1.0 to 1.3 read 0 at 0x13, as at every unused
address (section 6.3), which is revision 0 of the base. Software therefore
reads the same address in every release.

REVISION is a constant of the node's read value. It has no flip-flop, clock
or reset of its own, so it reads the same whenever the node replies, the
core's reset included. A write of 0x13 is carried out as a write of an
unused address: no register changes, WRITE_REFUSED is not set, and the
reply's done bit follows the rule of ID (section 6.2, item 6).

Revisions 1 to 15 follow one base. Each revision rewrites only the bits
that differ from the revision before it. A bit is set by one more spare
gate on the read value's bit, decoded from address 0x13. A bit is cleared by
tying that gate's input back to its group's tie net, so that the gate stays
in place and adds nothing to the read value. Revision 2, for example,
clears bit 0 and sets bit 1.

7. Static schedule
==================

7.1 Channels and lane-steps
---------------------------

A lane-step is one 8-input dot product on one lane. H and L1 have four
input channels, so one of their lane-steps takes two taps. A channel of H or
L1 takes five lane-steps (taps 0 and 1, 2 and 3, 4 and 5, 6 and 7, then 8
alone); a channel of L2 to L4 takes nine (one tap each).

=========  ========  =================  ===========
channel c  layer     output channel     lane-steps
=========  ========  =================  ===========
0          H         0                  5
1 to 8     L1        0 to 7             5 each
9 to 16    L2        0 to 7             9 each
17 to 24   L3        0 to 7             9 each
25 to 36   L4        0 to 11            9 each
=========  ========  =================  ===========

A position takes 297 lane-steps.

7.2 Operand entries
-------------------

A lane-step reads one of 37 operand entries, each eight 9-bit signed
operands.

=========  ================================================
entry      operands
=========  ================================================
0 to 4     H window, taps 2e and 2e+1 (entry 4: tap 8, and zeros)
5 to 9     L1 window, taps 2(e-5) and 2(e-5)+1 (entry 9: tap 8)
10 to 18   L2 window, tap e-10, channels 0 to 7
19 to 27   L3 window, tap e-19
28 to 36   L4 window, tap e-28
=========  ================================================

In a packed entry operands 0 to 3 are the first tap's channels 0 to 3, and
operands 4 to 7 the second tap's. An operand of an invalid tap is zero.

7.3 Schedule
------------

The generator ``model/schedule.py`` places each channel's lane-steps on one
lane, in order, within the read cycles 4 to ``QI - 1`` of the slot. Lane
``l`` runs the lane-steps ``l x ceil(297 / LANES)`` to
``(l + 1) x ceil(297 / LANES) - 1``, or to 296 on the last lane, of a
position, counted in channel order (section 7.1) and in step order within
a channel, one a read cycle from cycle 4. A channel that crosses a lane
boundary is split over two lanes; the part that finishes first is copied
into a partial-sum register and added exactly before the renormalizer. It
emits
``rtl/npu_sched_rom.v`` and the weight-word layout, and checks:

1. every lane-step is placed once, and a lane runs one step a cycle;
2. a channel's steps are on one lane, in order;
3. each channel's result is picked up by a renormalize pipeline while its
   lane holds it, one result per pipeline a cycle;
4. every pickup lies in a window shorter than QI, and every result is
   committed at cycle ``K_COMMIT`` of the next slot;
5. each weight macro is read at most once a cycle.

7.4 Timing constants
--------------------

The lane and renormalizer latencies are fixed:

====================  ====================================================
constant              meaning
====================  ====================================================
``FIRST_READ`` = 4    the first read cycle of a slot
``LANE_LAT`` = 5      a step read in cycle r has its channel sum in the
                      lane's result register from cycle r + 5
``RNQ_LAT`` = 6       a result picked up in cycle c leaves the renormalizer
                      in cycle c + 6
``K_COMMIT``          cycle of the next slot at which results enter staging
``K_OUT``             ``K_COMMIT + 1``, the output beat's cycle
====================  ====================================================

The generator gives the schedule's own figures for each LANES value
(``python3 model/schedule.py --table``):

=====  ====  =====  ========  ========  ========  ==========  =======
LANES  QI    pipes  partials  pick_min  pick_max  K_COMMIT    K_OUT
=====  ====  =====  ========  ========  ========  ==========  =======
4      84    1      2         13        85        8           9
5      67    1      3         13        71        11          12
6      56    1      5         13        62        13          14
7      48    1      6         13        56        15          16
8      42    1      7         13        53        18          19
9      37    2      6         13        45        15          16
10     34    2      5         13        42        15          16
=====  ====  =====  ========  ========  ========  ==========  =======

A pickup at an age below ``pick_min`` belongs to the previous slot.

7.5 Weight words
----------------

The ring loads weights as 256-bit words. A word holds four 64-bit slots, and
a slot holds the eight INT8 weights of one lane-step in operand order
(section 7.2): weight ``i`` in bits ``8i + 7`` to ``8i`` of the slot. Unused
slots, the weights of the zero operands of entries 4 and 9, and words at
other addresses are ignored. The lane-step that lane ``l`` runs in read
cycle ``r`` takes its weights from:

==========  ========================================  ==============
LANES       WEIGHT_ADDR                               slot
==========  ========================================  ==============
4           ``64 * (r mod 2) + (r - 4) / 2``          ``l``
5 to 8      ``64 * (l / 4) + r - 4``                  ``l mod 4``
9, 10       lanes 0 to 7 as above; lanes 8 and 9 at   ``l - 8``
            ``128 + r - 4``, held in flip-flops
==========  ========================================  ==============

``weight_words()`` in the generator builds these words from the network's
weights ``w[n][o][t][i]``.

8. Memories
===========

8.1 Instances
-------------

===============  ====================  =====================================
instance         macro                 holds
===============  ====================  =====================================
``u_lb_in0``     ``fakeram_256x128``   input store, first half
``u_lb_in1``     ``fakeram_256x128``   input store, second half
``u_lb_l2_0/1``  ``fakeram7_256x256``  a1 store (input of L2)
``u_lb_l3_0/1``  ``fakeram7_256x256``  a2 store (input of L3)
``u_lb_l4_0/1``  ``fakeram7_256x256``  a3 store (input of L4)
``u_lb_mask``    ``fakeram7_256x32``   mask stores of ``mask_h`` and masks 1
                                       to 3
``u_wmem0/1``    ``fakeram7_64x256``   weights, and the spill of the input
                                       store
===============  ====================  =====================================

8.2 Stores
----------

Each store is a circular buffer of positions, written once a slot and read
at fixed offsets behind the write.

=============  ==========  ===================  ==============================
store          entry       length (positions)   reads behind the write
=============  ==========  ===================  ==============================
input          32 bits     ``3 W + 16``         ``W``, ``2 W``, ``3 W + 3``
a1, a2, a3     64 bits     ``2 W + 8``          ``W``, ``2 W``
each mask      1 bit       ``2 W + 64``,        ``W``, ``2 W``
                           rounded up to 32
=============  ==========  ===================  ==============================

A word holds four positions in the 128- and 256-bit macros and 32 in the
mask macro. Words of an a-store alternate between its ``_0`` and ``_1``
macros. Words of the input store are in ``u_lb_in0`` up to word 255, in
``u_lb_in1`` up to word 511, and above that in the spill area of section 8.3.
A word is written whole, after its positions have been staged, and read
before it is overwritten.

8.3 Input store spill
---------------------

Input words 0 to 511 lie in ``u_lb_in0`` (words 0 to 255) and ``u_lb_in1``.
Above ``LINE_QUADS`` = 664 the input store needs more words. Two input words
``512 + 2p`` and ``512 + 2p + 1`` then share spill word ``p`` of 256 bits:

============  ===============================================================
spill word p  location
============  ===============================================================
0 to 71       activation macro ``p / 12`` (``u_lb_l2_0``, ``u_lb_l2_1``,
              ``u_lb_l3_0``, ``u_lb_l3_1``, ``u_lb_l4_0``, ``u_lb_l4_1``),
              word ``244 + p mod 12``
72 and up     weight macro ``(p - 72) mod 2``, word
              ``WEIGHT_SPARE + (p - 72) / 2``
============  ===============================================================

``WEIGHT_SPARE`` is the first weight-macro word above the weights: ``QI - 4``
at five lanes or more, ``(QI - 3) / 2`` at four. A spill word is written
once both its input words are staged, or alone when it holds the store's last
word. The weight macros are read for the spill at the end of cycle ``QI - 1``
and written at the end of cycle 2, the two edges that no weight read uses.

The spill area sets the longest line at each LANES value:

=======  ====  ==============  ================
LANES    QI    WEIGHT_SPARE    LINE_QUADS limit
=======  ====  ==============  ================
4        84    40              960
5        67    63              864
6        56    52              920
7        48    44              960
8        42    38              960
9        37    33              960
10       34    30              960
=======  ====  ==============  ================

8.4 Access cycles
-----------------

Every store reads its words once a slot, so no word is held across slots.

================================  ==============================================
macro                             cycles of the slot (edge at the cycle's end)
================================  ==============================================
``u_lb_in0/1``                    4, 5, 6 reads; 7 write
activation macros                 4 to 7 spill; 8, 9 reads; ``K_COMMIT + 2``
                                  write
``u_lb_mask``                     4 to 11 reads; 20 to 23 writes
``u_wmem0/1``                     3 to ``QI - 2`` weight reads; 2 spill write;
                                  ``QI - 1`` spill read
================================  ==============================================

9. Reset and test modes
=======================

9.1 Reset
---------

``rst_n`` is asynchronous and active low. It must stay low for at least
20 ns with both clocks running (four ``ring_clk`` periods). Both its
assertion and its release are synchronized by two flip-flops in each domain,
the ring domain first. The core follows the ring domain's reset through a
second synchronizer, so the core leaves reset after the ring domain. The
ring node accepts writes once the core's release has crossed back. Every
other flip-flop has a synchronous reset or none, and every clock gate opens
while its domain is in reset.

After reset the engine is IDLE, STATUS is 0, the configuration registers
hold their reset values, and ``m_axis_tvalid`` and ``ring_out_valid`` are
low. The bias registers and the weight macros are not reset. A ring node
leaving reset forwards nothing until it has seen ``ring_in_valid`` low.

9.2 Test modes
--------------

``test_mode`` high bypasses both reset synchronizers (the reset then follows
``rst_n`` directly) and opens every clock gate through its test enable.
``scan_en`` high shifts the scan chains. There are 16 chains: 0 to 14 on
``clk`` and 15 on ``ring_clk``. No chain mixes clocks or ends on a
synchronizer's first stage. Shift runs at 5.0 ns on both clocks.

10. Review
==========

The review findings and the tests that close them are kept in
*Tenaya-NPU design review*:

.. include:: ../doc/design_review.rst
   :start-after: 2. Findings
