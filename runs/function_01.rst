.. ===========================================================================
.. function_01.rst : first bench, coverage and mutant runs on the RTL
.. ===========================================================================

=====================================
Run record: first function sign-off
=====================================

1. What was run
===============

The project's own debug simulation of the workload case, then sign-off's
function group (``signoff run ... --only design,bench,coverage,mutants``) on
the RTL at commit ``e5bdfa9``, LANES = 10.

2. Findings and fixes
=====================

1. The first workload run at LANES 8 had 70 of 1,536 beats wrong, all in
   L4 channel 3 and all inside glare regions. Pickups one cycle after a slot
   began took the tap count of two slots earlier. Pickups in cycle 1 now take
   the current count, which is not renewed before cycle 4. After the fix the
   workload was exact at T = 42, 43, 45, 84 and 200.
2. At LANES 5 every beat had L4 channel 5 wrong. Two split channels were
   captured in the same cycle, and the capture table holds one a cycle. The
   generator now gives each capture its own cycle and checks it.
3. The first bench run of the ring test failed on WEIGHT_ADDR read back after
   a word: the bench expected the incremented address, the RTL returns the
   value last written. The specification now states the read-back value.

3. Results
==========

The table gives the figures of the sign-off run at commit ``e5bdfa9``.

=========================  ==========  =================
figure                     value       bar
=========================  ==========  =================
bench items                14 of 14    all
lines covered              99.88%      90%
branches covered           99.01%      90%
mutants caught, all        26 of 30    85%
mutants caught, control    18 of 20    70%
quad interval              34 cycles   42 at most
latency                    12,733      13,056 at most
latency spread             0 cycles    0
=========================  ==========  =================

The workload and the 960-quad case were also exact at LANES 4, 7, 8, 9 and
10 in the project's own simulation; LANES 5 and 6 ran the workload only,
since their line limit is below 960 quads.

4. Surviving mutants
====================

Six mutants survived. None changes an output that the bench can observe;
each stays listed here until a test reaches it.

1. ``npu_orf.v`` line 218: a select flop of lane 9 resets to 1. The lane is
   itself in reset then, and the flop is reloaded in the cycle after reset.
2. ``npu_mask.v`` line 151: the cut-row comparison of L3, which no valid tap
   of L3 uses (L2 to L4 use the masks, not presence).
3. ``npu_reset.v`` line 60: the test-mode reset bypass, held off by the
   bench as in operation.
4. ``npu_prefix_adder.v`` line 35: a carry term at bit 20 of the split-sum
   adder. No split channel in the cases sends a carry across bit 20.
5. ``npu_lbc.v`` line 136: the reset value of the interval counter (4,091
   for 4,095). The first TUSER is taken either way.
6. ``npu_lane.v`` line 222: a lane's clock-gate enable stuck on, which costs
   power only.
