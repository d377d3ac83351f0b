.. ===========================================================================
.. design_review.rst : review findings on the plan and their closure
.. ===========================================================================

=============
Design review
=============

1. Scope
========

The plan was reviewed by reading it against the requirements. Each finding
below is a failing case worked through the plan. Rows R1 to R8 come from the
first review, rows S1 to S5 from a second one, and rows D1 to D7 from the
implementation itself. Rows E1 to E4 come from the review of the release
1.2 plan, which adds GLARE_COUNT as a functional ECO on release 1.1
(*Tenaya-NPU block specification*, section 6.5). Rows F1 to F6 come from
the review of the release 1.3 plan, which adds spare cells to release
1.2's layout. Rows G1 to G5 come from the review of the release 1.3.1
plan, a metal-only revision of release 1.3 that adds the REVISION
register from its spare cells. The column "covered by" names the test or run that
shows the fix, and "state" says whether that test has been run and passed on
the current RTL.

2. Findings
===========

The table lists every finding with its severity (high: wrong output or hang;
medium: a budget or a limit missed; low: cost or clarity).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - L1's bottom taps need H's mask one row down, so L1 reads input rows
       y-3 to y-1 while row y arrives. Two stored input lines lose row y-3.
     - high
     - Three input lines in a circular input store of ``3 W + 16``
       positions; separate H and L1 windows. The spill of the input store
       above ``LINE_QUADS`` = 664 is specified (section 8.3 of the block
       specification) and not yet built.
     - bench runs ``workload``, ``arith``; case ``wide`` (960 quads) is open
       until the spill is built
   * - R2
     - At 10 lanes QI is 34 cycles and a slot gives 37 results, one
       renormalizer pipeline takes at most 34.
     - high
     - Two renormalize pipelines at LANES 9 and 10; the schedule generator
       checks one pickup per pipeline a cycle.
     - generator check 3; workload at LANES 4 to 10 in the project's own
       suite
   * - R3
     - A TUSER one quad interval after a frame's last quad lands inside the
       flush.
     - high
     - The input contract states the minimum gap ``(5 W + 16) * T``; an
       earlier TUSER sets TUSER_POSITION.
     - bench run ``twoframe``
   * - R4
     - A clock-gated status bit sees no edge in reset and keeps a random
       value.
     - high
     - Every clock gate opens while its domain is in reset (enable OR
       reset).
     - gate simulation from all ones and random starts; bench run ``reset``
   * - R5
     - A 3 ns reset leaves the ring domain unreset while the core runs and
       reads a random crossing state.
     - high
     - ``rst_n`` at least 20 ns; the core's reset follows the ring domain's
       through a synchronizer; the ring node accepts writes only after the
       core's release has crossed back.
     - bench run ``reset``; ring unit test
   * - R6
     - A 23- or 25-line frame at FRAME_LINES = 24 sets no error.
     - high
     - SHORT_FRAME and LONG_FRAME status bits; the engine completes the
       frame with missing rows not present and keeps FRAME_LINES output
       lines.
     - bench run ``errors`` (cases ``short23``, ``long25``)
   * - R7
     - Hold buffers on 2,453 macro inputs can take the final netlist beyond
       what sign-off fits on the machine.
     - medium
     - A final-netlist budget of 110,000 instances, counted from the first
       placement; macro clock pins on the register tree.
     - the project's cell-count report at each stage
   * - R8
     - Choosing LANES by cell count could add lanes only to reach a size.
     - low
     - LANES stays the sizing parameter, chosen among 8, 9 and 10 only
       while the budget of R7 holds.
     - first synthesis count in README
   * - S1
     - An error at a frame's second quad leaves the flush without a usable
       interval; measured between the two quads it can last hours.
     - high
     - After any input error the remaining slots and the flush run at QI.
       The interval is measured only between the first two quads and
       capped at 4,095 cycles.
     - bench run ``errors`` (second quad missing, late and early)
   * - S2
     - An asynchronously asserted reset can stop a weight-macro write
       mid-address and corrupt another word.
     - high
     - Reset assertion and release are both synchronized; no flop outside
       the synchronizers sees ``rst_n``.
     - ``crossings`` check of sign-off; bench run ``reset``
   * - S3
     - A read reply keeps its spent hop count and the next node takes it as
       its own read.
     - high
     - Packets carry a reply bit; later nodes forward replies unchanged.
       Read requests carry empty data bytes that the reply fills, so a
       reply has its request's length.
     - ring unit test with four chained nodes and back-to-back packets
   * - S4
     - A result that finishes inside its own slot at a long interval (T = 54)
       enters the next window one column early.
     - high
     - Every result enters staging at cycle ``K_COMMIT`` of the next slot,
       whatever T; the generator checks that every pickup fits that rule.
     - bench run ``slow`` (T = 2 QI); workload at T = 42 to 200 in the
       project's own suite
   * - S5
     - A ring node leaving reset inside a packet parses a data byte as a
       header.
     - high
     - After reset a node forwards and parses nothing until it has seen
       ``ring_in_valid`` low; a packet of other than six bytes is carried
       out by no node.
     - ring unit test; bench run ``ring``
   * - D1
     - The 297 lane-steps cannot be packed into 38 cycles on 8 lanes with
       whole channels (no combination of 5- and 9-step channels fits).
     - high
     - Channels are split over two lanes where the fill needs it; the first
       part is captured into a partial-sum register and added exactly
       before the renormalizer.
     - generator checks 1, 2 and 5; workload bit-exact at LANES 4 to 10
   * - D2
     - Two split channels at LANES = 5 were captured in the same cycle, and
       one partial sum was lost (L4 channel 5 wrong in every beat).
     - high
     - The generator gives each capture its own cycle and checks it.
     - generator check 5; workload at LANES = 5
   * - D3
     - A pickup one cycle after a slot starts read the per-layer tap count
       of two slots earlier.
     - high
     - Pickups in cycle 1 of a slot take the current tap count, which is
       not renewed until cycle 4.
     - workload bit-exact at T = 42 to 200
   * - D4
     - Synthesis merged the test-mode reset bypass into gates that also
       carry rst_n, and a synthesized mux keeps a consensus term; with
       test_mode at 0, rst_n still reached 1,916 pins that are not
       synchronizer flops.
     - high
     - The bypass is an inverter and an AO22 of the kit in its own module,
       kept as built by synthesis and by the layout stages.
     - sign-off's ``crossings`` check on the layout of the next full run
   * - D5
     - ``rst_n`` while a frame's beats leave left the output-framing flag of
       the mask unit (``active_current``) set; the next frame's first slot
       sent one beat that no position gives (section 9.1 of the block
       specification: outputs known after reset from every state).
     - high
     - The mask unit's three framing flags of the current slot take their
       reset values.
     - bench run ``reset_states`` (ten resets of 20 ns in a running frame)
   * - D6
     - A frame's second quad 4,095 cycles after the first set INTERVAL,
       where section 4.3 of the block specification allows T up to 4,095
       cycles.
     - medium
     - Before the interval is known, only a missing quad at a gap of
       4,095 cycles is an error (the time-out); a quad in that cycle is
       taken.
     - bench run ``cap``; the reset run's checks at 4,094 and 4,096 cycles
   * - D7
     - ``npu_mask`` computes ``present`` for L2 to L4 (with ``row_before``,
       ``row_at_cut`` and ``col_before``), and nothing reads it: ``valid``
       of those layers comes from the previous layer's window. A mutant of
       that logic survives every test.
     - low
     - None. Synthesis removes the dead logic, so the netlist has none of
       it. The RTL keeps it: the mutant draw is not changed to drop a
       survivor.
     - *Run record: second function sign-off*, section 4
   * - E1
     - THRESHOLD 127 and a frame whose head outputs all lie below it:
       mask_h is 1 at all 1,536 positions, so a count of "mask set" reads
       1,536 on a clear view and 0 on an all-glare frame.
     - high
     - GLARE_COUNT counts present positions outside the halo with
       ``z_h >= THRESHOLD`` (mask_h 0).
     - patched bench runs ``glare_values`` (a glare-free frame reads 0, an
       all-glare frame LINE_QUADS x FRAME_LINES) and ``workload`` (the
       count against the model)
   * - E2
     - W = 72, T = 34, 24 lines: the count is published about 2,531
       cycles after the last quad and the flush ends about 12,784 cycles
       after it; a TUSER at cycle 6,000 sets TUSER_POSITION after the ring
       already holds the new count, so "a frame with an error leaves it
       unchanged" cannot hold.
     - high
     - Only errors that end the frame early withhold the count;
       TUSER_POSITION or LONG_FRAME in the flush leave every position
       present, and the count stands.
     - patched bench run ``glare_errors`` (each early error, a TUSER in
       the flush before and after the update cycle, a LONG_FRAME quad)
   * - E3
     - Copying only the D cones of gated registers makes them load every
       cycle; copying their gates with the test enable low leaves their
       flops unshifted; a new ring-domain flop on a leaf behind
       ``u_copy_clock_gate`` is clocked only on configuration writes.
     - high
     - The ECO keeps the two gates that synthesis infers for the counter
       halves, ties their test enable to ``scan_en`` and lists them; every
       other new flop hangs on an ungated leaf of its own clock.
     - eqcheck and sign-off's equiv and rtl on the ECO netlist; the scan
       flush of every chain; patched bench run ``twoframe`` (the second
       frame's count read with no configuration write between frames)
   * - E4
     - The new core flops sit together in ``npu_mask``; stitched into the
       nearest chains they lengthen one or two chains by 20 to 45 flops
       against release 1.1's balance within one flop.
     - low
     - The new flops are inserted in clock-tree order and the ``clk``
       chains are cut again into 15 of equal count; ring flops join chain
       15.
     - the ECO scan stage's chain check (15 chains within one flop) and
       the scan flush on the ECO netlist
   * - F1
     - Sign-off's ``[frozen]`` clock_tree counts every cell with a clock
       pin as a sink, whatever drives it: about 80 spare SDFH with CLK on
       a TIELO show as added sinks, and frozen fails with no except list.
     - medium
     - ``scripts/spares_frozen_except.py`` writes the spare flip-flops
       into ``frozen.except`` from the placement stage's spare list;
       ``make spares-frozen-check`` compares them.
     - run spares_layout_1: ``frozen`` 9 of 9 items, 71 names listed and
       0 that match no change; tests/scripts/test_spares_stage.py
   * - F2
     - eqcheck's second step pairs registers one to one; about 80 spare
       registers have no partner in the ECO's synthesis.
     - medium
     - Step 2 reads a copy of the routed netlist without the ``spare_g*``
       instances and their tie nets (``tools/strip_spares.py``), after
       the spare report has shown every spare output open.
     - run spares_checks_2 (``make spares-equivalence``: proof in both
       steps); a copy with one spare output wired to a live flop's D is
       refused by eqcheck (undriven net), run equiv_scan_3b;
       tests/scripts/test_strip_spares.py
   * - F3
     - Hold at FF has 1.4 ps over its target; the incremental router moves
       neighbouring nets and clock trunks (release 1.2 rerouted 1,133
       nets), and a repair cell would break "cells added are only spares
       and ties".
     - high
     - Only the tie nets are routed, in a scratch session in which every
       other net is held as special wiring; their wiring is spliced into
       the placed DEF (``flow/eco_spares/route.tcl``,
       ``scripts/spare_splice.py``).
     - ``scripts/spares_changes.py``: 0 nets of release 1.2 with other
       wiring or pins; spares_layout_1: hold +8.7 ps at FF, setup
       +26.9 ps at SS, as release 1.2
   * - F4
     - Sign-off's DRC draws favour windows with more wiring; covering
       every standard-cell window could take far more draws of 20 to 28
       minutes, and the spares change only the windows that hold them.
     - medium
     - Judge the windows that hold a spare cell or a tie wire
       (``scripts/spare_windows.py``, 120 of 620) in the default draw and
       up to eleven seeded draws, and list any left unjudged.
     - ``scripts/drc_windows.py --changed`` over the draws of full_10 and
       drc_seeds_10 (runs/release_04.rst)
   * - F5
     - The plan's unit classes named ``u_rq`` and ``u_out``, which do not
       exist, and left ``u_wgt``, ``u_scale`` and ``u_reset`` in no class.
     - medium
     - Distance classes are regions (inside and outside the lane fences
       and the register file); unit counts use the RTL's instance names;
       a name that matches nothing or a cell in no class fails.
     - ``scripts/spares.py`` on release 1.3's DEF: a count for every unit
       that adds up to 91,122 standard cells; tests/scripts/test_spares.py
       fails on ``u_rq.x`` and on a class with no cell
   * - F6
     - The floorplan's chain check and the restitch by clock take every
       SDFH as a chain member: spare flops show as unchained, and a
       restitch stops on a flop with no clock.
     - low
     - Both leave ``spare_g*`` out by name (``scripts/floorplan_check.py``,
       ``flow/scan_restitch.tcl``).
     - tests/scripts/test_reports.py (an unchained ``spare_g1_sdfh_1``
       passes, an unchained ordinary SDFH fails); the chain check and a
       restitch on a copy of release 1.3's database, run spares_checks_2
   * - G1
     - A decode built from spares loads the ring node's address nets; held
       as special wiring, the new inputs stay open. Rerouting such a net
       whole drops its shapes from V4 up, which ``[frozen]`` holds, and
       moves the delay to its other sinks, a scan flop's SI among them.
     - high
     - Every net that gains or loses a pin is a changed net. It keeps its
       wiring; only the pieces that reached a moved pin are removed
       (``scripts/metal_trim.py``), and the router adds only the new
       branches on M2 to M4, with every other net held as special wiring
       (``flow/eco_metal/route.tcl``). The splice fails if a kept piece
       is missing (``scripts/metal_splice.py``); the change report fails
       on a net outside the change list or a shape from V4 up that
       differs (``scripts/metal_changes.py``).
     - change report: 9 changed nets, all named by the change list, 0
       cells and 0 shapes from V4 up changed; sign-off's ``[frozen]``
       (rev_full1); 0 router markers and 0 wiring faults on the spliced
       layout; per-sink timing of the changed nets at SS and FF in both
       modes (``make revision-sink-timing``; runs/release_05.rst)
   * - G2
     - A used NAND2 keeps an input on its group's TIEHI net; a step-2
       copy that strips every ``spare_g*`` removes the tie cell, and the
       kept net is left undriven.
     - high
     - The step-2 copy drops only the unused spares and keeps the used
       ones and their groups' tie cells (``tools/strip_spares.py
       --change-list``, ``EQUIV_STEP2_SPARES=strip_unused``); a kept net
       left undriven fails the copy.
     - eqcheck PROOF in both steps on release 1.3.1
       (``make revision-equivalence``); the copy without
       ``spare_g70_tiehi_1`` refused (runs/release_05.rst)
   * - G3
     - Sign-off's gate simulation runs only the design's twelve runs;
       with REVISION read only in an extra run, gatesim passes on a
       netlist whose used spares are never exercised.
     - high
     - The patched bench reads 0x11, 0x12, 0x13 and 0x14 in ``twoframe``,
       one of the twelve runs; the address sweep is the extra run
       ``revision_sweep``.
     - sign-off's gatesim on release 1.3.1 (rev_full1); the twoframe log:
       registers 0x11 to 0x14 read, 0 differ from the model
   * - G4
     - read_word is captured at every taken read before its low byte
       leaves, so a bit set outside the capture changes no port, and no
       bench run can catch it.
     - high
     - The fault is made in a copy of the change list
       (``eco/revision/faults/bit_behind_capture.txt``: the bit joined on
       read_word[0]'s output into the read-byte mux) and must fail eqcheck
       and sign-off's equiv; the bench catches the wrong-address and
       wrong-bit faults of the RTL.
     - ``make revision-fault-equivalence`` (step 2 NOT-EQUIVALENT at
       read_word[0]); sign-off's equiv on the faulty layout (rev_fault_equiv,
       rev_fault_equiv2) and its ``[[fault]]`` entry; ``tb/run.sh faults``
       of the patched bench (decode at 0x12 and 0x17, bit 1 for bit 0)
   * - G5
     - A revision that only adds a gate for bit 1 reads 3, not 2.
     - low
     - The field is binary, revisions 1 to 15 on one base; a revision
       rewrites the bits that differ and clears a bit by tying its gate's
       input back to the group's tie net; the change list takes a tie net
       as a pin's new net.
     - *Tenaya-NPU block specification*, section 6.6; release 1.3.1's
       change list moves ``spare_g70_ao32_1/B2`` to ``spare_g70_hi``
