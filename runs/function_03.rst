.. ===========================================================================
.. function_03.rst : port probes behind ten statements of the documents
.. ===========================================================================

================================================================
Run record: ten behaviours at the ports, stated in the documents
================================================================

1. What was run
===============

The *Tenaya-NPU block specification* and the *Tenaya-NPU interface* left
ten behaviours of the engine open or stated them otherwise than the RTL
does. Before the documents were mended, each behaviour was driven at the
ports of release 1.3.1's RTL in run probe27.

probe27 is a SystemVerilog bench of its own (1,671 lines), written for
this record and kept outside the project, since the change is to the
documents only. It drives ``tenaya_npu`` at its ports, reads STATUS and
the registers over the ring, and compares output beats with case
``small`` of ``tests/cases`` and with variants of it. The design files
were a copy of ``build/eco/revision/src/rtl`` as ``make revision-source``
writes it from commit a6d83f4. Against ``rtl/``, ``npu_lbc.v``,
``npu_ring_regs.v`` and ``npu_wgt.v`` are unchanged, and ``npu_ring_node.v``
differs only by GLARE_COUNT and REVISION.

Verilator 5.046 built it at LANES 10 (the design's, ID ``0x7E4A0A22``) and
at LANES 8 (a parameter override), with 4 jobs. The clk period was
0.6734 ns exactly. Each of the ten probes was also run once with one
expectation inverted, and each such run ended in ``PROBE FAIL`` at both
LANES values.

2. Results
==========

The figures are those of LANES 10. Every probe passed at LANES 8 too.

====  ========================================================================
item  driven and seen
====  ========================================================================
1     TUSER and TLAST on quad 0 (LINE_QUADS 8, FRAME_LINES 3, T = QI):
      24 of 24 beats equal the frame without that TLAST in data, TUSER,
      TLAST and latency; STATUS 0x000
2     each of the 108 L4 lane-steps with the weights of the slot that the
      rule and table 7.5 give flipped: only that channel's output changed
      (108 of 108); ``npu_sched_rom.v`` matches the rule in all 300
      lane-cycles (304 at LANES 8). Lanes running H and L1 to L3 were
      checked against the ROM only
3     early by QI - 2 with a wrong TLAST: 0x001; TUSER with a wrong TLAST:
      0x018; TUSER one cycle early at T = QI + 12: 0x018; OVERRUN at
      T = QI + 12 with or without TUSER and TLAST: 0x001; early or late
      with a wrong TLAST: 0x002
4     a quad without TUSER in a clean frame's flush (first, middle and
      last flush cycle): 0x020, all 24 beats exact; a TUSER quad there:
      0x008; after LINE_LENGTH, a TUSER quad in the remaining slots or
      the flush: 0x00C; six quads without TUSER: 0x004
5     LINE_LENGTH at edge k = 73,982: all 24 beats where a first remaining
      slot in cycle 73,983 puts them; OVERRUN raised in cycle 94,209:
      first remaining slot in 94,210, QI after the previous slot; next
      frame at edge n + (5 W + 16) QI: dropped, 0x00C; one edge later:
      taken, 0x004 (the error frame's), 24 of 24 beats exact
6     WEIGHT_ADDR reads 0 after power-on, from a random initial state too;
      after ``rst_n`` with three WEIGHT_DATA writes pending, eight writes
      store a word at address 0; WEIGHT_ADDR 255 and 16 writes put the
      second word at 0, and WEIGHT_ADDR then reads back 0xFF
7     words at the unused addresses (166 at LANES 10: 30 to 63, 94 to 127,
      158 to 255), random unused slots (63) and random weights 4 to 7 of
      the steps on entries 4 and 9: no beat changed
8     BIAS_25 taken in cycle n + (5 W + 16) T with the next TUSER at that
      edge: STATUS 0x040, reply 0xE0, the frame used the old bias (24 of
      24); refused one cycle earlier and in that cycle without a TUSER;
      carried out one cycle later
9     THRESHOLD writes of 3, 5, 7 and 8 bytes, hop 0: reply header 0xE0,
      THRESHOLD unchanged; reads of 5 and 7 bytes: 0xC0 with data; hop 3
      leaves as hop 2; every byte left 4 ``ring_clk`` edges after it came
10    at 8 phases of ``rst_n``'s release: a TUSER quad sampled at the 1st
      or 2nd clk edge after the second ``ring_clk`` edge was lost (16 of
      16); one at the 3rd or 4th was taken (16 of 16)
====  ========================================================================

3. What the probes changed in the words
=======================================

1. Item 2: the last lane ends at step 296, not at
   ``(l + 1) x ceil(297 / LANES) - 1``. At LANES 10 lane 9 runs steps 270
   to 296, in read cycles 4 to 30. The specification says so.
2. Item 9: the done bit is set on a write of another length, which no
   node carries out. Specification 6.2 item 3 and interface 4.1 said the
   done bit is set when the node carries out the access. They now say it
   is set except on a write refused while the core is in reset.
3. Item 10: the edge is exact in simulation. In silicon each synchronizer
   may take one edge more, and interface 5 says so.
4. Items 3 and 4: the testbench README said that OVERRUN may also set
   INTERVAL, and allowed LONG_FRAME with the TUSER quad of its run
   twoframe. It now says what the bench allows, not what the engine does.

4. Not run
==========

1. Item 5: the slot timing after an INTERVAL raised by a missing quad.
2. Item 7: LINE_QUADS above 664, where addresses 30 to 63 and 94 to 127 at
   LANES 10 are the weight macros' spill words (specification 8.3).
3. Item 8: WEIGHT_DATA and WEIGHT_ADDR writes in cycle
   ``n + (5 W + 16) T``; only BIAS_25 was driven.
4. The gate-level netlists: the probes ran on the RTL only.
5. The bench is not in the project, and CI does not run it. The project's
   own bench and unit tests are unchanged.
