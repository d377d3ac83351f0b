.. ===========================================================================
.. function_02.rst : reset and traffic tests, two RTL fixes, mutants again
.. ===========================================================================

===========================================
Run record: second function sign-off
===========================================

1. What was run
===============

1. ``tb/run.sh`` (Verilator, LANES 10) with the new reset, race and carry
   checks, first on RTL d1ad8fd, then on the fixed RTL.
2. ``tb/run.sh breaks``: each new check once with its expectation
   inverted.
3. Sign-off's function group, run ``function_b``: ``signoff run
   signoff/tenaya_npu.toml --only lock,design,bench,coverage,mutants -j 4``
   on the fixed RTL (the commit that adds this record).
4. Sign-off's ``gatesim`` check, run ``gatesim_b``, on the synthesized and
   routed netlists of the fixed RTL.

2. Findings on RTL d1ad8fd
==========================

Two new runs failed on RTL d1ad8fd. Both are faults of the RTL against the
block specification (review rows D5 and D6 in *Design review*):

1. ``reset_states`` (288 errors): a reset of 20 ns while beats leave left
   ``active_current`` in ``npu_mask`` set. The next frame's first slot then
   sent one beat that no position gives, and every later beat came one
   beat late. Fix: the three output-framing flags of the current slot
   (``active_current``, ``first_current``, ``line_end_current``) take their
   reset values.
2. ``cap`` (1 error): a frame's second quad 4,095 cycles after the first
   set INTERVAL (``npu_lbc``, term ``!interval_known && gap_saturated`` of
   ``run_interval``). Section 4.3 of the block specification allows T up
   to 4,095 cycles. Fix: the term is removed. A second quad that has not
   come by the cycle in which the gap reaches 4,095 still ends the frame
   with INTERVAL through the time-out (``run_timeout``); the reset run
   checks 4,094 (taken) and 4,096 (INTERVAL).

Both runs pass on the fixed RTL and are now in ``design.json``; sign-off's
bench runs twelve runs.

3. Results
==========

======================================  ===============  ==============  ==========
figure                                  function_01      function_b      bar
======================================  ===============  ==============  ==========
bench runs (sign-off)                   10 of 10         12 of 12        all
bench items (sign-off)                  14 of 14         16 of 16        all
lines covered                           99.88%           99.88%          90%
branches covered                        99.01%           99.60%          90%
mutants caught, all                     26 of 30         28 of 30        26 of 30
mutants caught, control                 18 of 20         18 of 20        14 of 20
quad interval                           34 cycles        34 cycles       42 at most
latency                                 12,733 cycles    12,733 cycles   13,056
latency spread                          0 cycles         0 cycles        0
======================================  ===============  ==============  ==========

``tb/run.sh``: 12 runs pass, 10 ``powerup`` seeds pass, the corrupted
expected beat fails as it must, and 14 of 14 inverted checks
(``tb/run.sh breaks``) end in ``BENCH FAIL``.

4. Mutants
==========

Of the six survivors of function_01, two are now caught:

1. ``npu_prefix_adder.v``, carry term at bit 20: caught by case ``carry``
   in the arith run.
2. ``npu_reset.v``, test-mode bypass: caught by the reset run's test-mode
   part, where ``rst_n`` drives the resets directly.

Four survivors stand in function_b. Sign-off replaces a mutant that a
proof shows changes no output; on this design the proof did not decide
within its time for these four. Each was read against the RTL:

1. ``npu_orf.v`` line 218, a select flop of lane 9 entry 34 resets to 1.
   The flop is reloaded in the first cycle after reset. The operand it
   selects in that cycle enters lane 9 while the lane's valid bits are
   reset, so no accumulator takes it. No test at the ports reaches it.
2. ``npu_mask.v`` line 151, ``row_at_cut`` of L3 inverted. ``present`` of
   L2 to L4 is computed and not read: ``valid`` of those layers comes from
   the previous layer's window. The term is dead logic, which synthesis
   removes. This is review row D7. The RTL keeps the dead term: removing
   it changes no gate, and the mutant draw is not changed to drop a
   survivor.
3. ``npu_lbc.v`` line 139, the interval counter's reset value (4,091 for
   4,095). The counter is read only in RUN, FILL and FLUSH, and each of
   these is entered through a frame's first quad, which loads the counter
   with 1. Its reset value reaches no output.
4. ``npu_lane.v`` line 222, ``m2_valid`` of lane 1 stuck at 1. It feeds
   the lane's clock-gate enable, so the lane's clock is never gated, and
   the accumulator's load enable and ``acc_done``. Between a channel's
   last step and the next channel's first, the accumulator then adds the
   idle tree's output; ``result_q`` has taken the channel's sum one cycle
   before, and the next first step overwrites the accumulator. The change
   is power only. The bench may not reach inside the design (sign-off's
   rules for benches), and no port shows the gated clock. No test
   reaches it.

Mutants pass their bars with these four.

5. Bench refactor
=================

After release 1.0 the bench's two searches for the next clock edge
(``clk_edge_after_ns`` and ``ring_edge_after_ns``) became wrappers of one
function, ``edge_after_ns``. ``tb/run.sh`` and ``tb/run.sh breaks`` pass
as before. Sign-off's function group on it, run ``function_c``, gave the
figures of function_b: 16 of 16 bench items, 99.88% lines, 99.60%
branches, 28 of 30 and 18 of 20 mutants, the same four survivors.
