.. ===========================================================================
.. config_01.rst : planned size and crossing reasons of the configurations
.. ===========================================================================

==============================================================
Run record: the planned size and the crossing reasons
==============================================================

1. What was run
===============

Two entries of the sign-off configuration made a check weaker than the
requirements or the RTL support. The locked limits gave ``cells =
164000``, twice the requirements' planned size of about 82,000 cells. The
``[[crossing]]`` entry of ``u_ring.u_regs.write_refused*`` gave an order
of events that the RTL does not have. Neither fix changes the RTL, the
constraints or a layout, and no flow stage reran.

The runs below used one checkout of commit 8622e00 on a new machine, with
the synthesized netlists and final DEFs rebuilt by ``make synth
eco-synth revision-synth``, then ``make final`` and ``make eco-final
spares-final revision-source revision-synth revision-final``. The four
final DEFs equal full_11's (MD5 ``afe40bee``, ``1783fc0b``,
``b2164bd0``, ``692dfe9a``).

==============  ==============================================================
run             command
==============  ==============================================================
cfg_lock_old    ``signoff lock`` with the old copy of the limits
cfg_lock_new    ``signoff lock`` with the locked file copied unchanged
cfg_01          ``signoff run signoff/NAME.toml -j 2 --only
                lock,size,crossings --out build/signoff/i28_NAME`` for each
                of the four configurations
ci_15           ``.ci/run`` on a clean clone of d76e164 with an empty HOME
full_12         ``make signoff SIGNOFF_FLAGS=--record`` on the same build,
                at commit 4dc9cb5
==============  ==============================================================

2. Planned size
===============

Sign-off's size check allows ``size_ratio`` (1.5) times the planned
size. With ``cells = 164000`` it allowed 246,000 synthesized cells, where
the requirements give about 123,000. The locked limits now read ``cells =
82000``, and ``signoff/tenaya_npu.limits.toml`` is an unchanged copy of
them.

::

    cfg_lock_old:  fail files: 1 of 135 locked files are missing or changed:
                   signoff/tenaya_npu.limits.toml
                   LOCK FAIL
    cfg_lock_new:  pass files: 0 of 135 locked files are missing or changed
                   LOCK PASS

The size check of cfg_01 on each configuration:

======================  ============  ===================  =========  ======
configuration           synth_cells   cells judged (bar)   margin     result
======================  ============  ===================  =========  ======
tenaya_npu              72,475        72,313 (123,000)     50,687     PASS
tenaya_npu_glare_count  72,921        72,747 (123,000)     50,253     PASS
tenaya_npu_spares       72,921        72,747 (123,000)     50,253     PASS
tenaya_npu_revision     72,824        72,680 (123,000)     50,320     PASS
======================  ============  ===================  =========  ======

The check counts cells with buffers and ties aside, so its count is
below ``synth_cells``. One line of the report (tenaya_npu)::

    size cells pass | 72313 cells (at most 1.23e+05), buffers and ties
    aside; 82000 planned

Each configuration is 11.1% to 11.6% under the planned 82,000 cells. The
lock's own ``cells`` figure is the estimate, and the count is reported as
it is (README, target "Size").

3. Crossing reasons
===================

3.1 write_refused
-----------------

The old reason said that ``write_refused`` is "set before the acknowledge
toggles". In ``npu_ring_regs`` the order is:

1. ``request_event`` is high in the clk cycle after ``request_sync``
   changes.
2. At the next clk edge (E1) ``acknowledge_toggle`` takes ``request_sync``
   and ``capture_valid`` rises.
3. At E1 plus one clk period (673.4 ps) ``write_refused`` takes
   ``store_refuse`` under ``capture_valid``.

``npu_ring_node`` reads ``write_refused`` only under ``acknowledge_event``,
which needs the toggle through both stages of ``u_acknowledge_sync``: at
least two ``ring_clk`` edges (10 ns) after E1. The new reason, in all
four configurations:

    written one clk period after the acknowledge toggles, and read only
    under the synchronized acknowledge, at least two ring_clk edges after
    the toggle

3.2 rst_n
---------

The old reason said that ``rst_n`` enters only the first stage of
``u_reset``'s ``ring_clk`` synchronizer. ``rst_n`` also reaches input A2
of the AO22 in both ``npu_reset_bypass`` cells. With ``test_mode`` at 0,
as the SDC's case analysis holds it in mode func, that AND term is
closed. The new reason:

    with test_mode at 0 the bypass cells pass only the synchronized
    resets, so rst_n reaches only the first stage of u_reset's ring_clk
    synchronizer

3.3 The other entries
---------------------

Every other ``[[crossing]]`` and ``[[inserted]]`` reason was read against
the RTL (``npu_reset``, ``npu_sync``, ``npu_reset_bypass``,
``npu_ring_node``, ``npu_ring_regs``, the glare_count patch
``eco/glare_count/10_rtl.patch``) and the scan stages
(``flow/scan_swap.tcl``, ``flow/place.tcl``). Each states an order the
RTL has:

=========================================  ====================================================
entry                                      what the RTL does
=========================================  ====================================================
``rst_n``, mode shift                      ``test_mode`` selects ``direct`` in both bypass cells
reset ``stage2`` synchronizers             ``u_core_reset_sync`` takes the ring's ``stage2``;
                                           ``u_core_ready_sync`` takes the core's ``stage2``;
                                           two flops each
``request_toggle``,                        each enters an ``npu_sync`` of the other domain
``acknowledge_toggle``
``status``, ``busy_registered``            one ``npu_sync`` a bit in ``npu_ring_node``
``hold_address``, ``hold_data``            loaded under ``launch``, the edge at which
                                           ``request_toggle`` flips; reloaded only at the next
                                           launch, which waits for the acknowledge; sampled in
                                           the core under ``request_event``
``glare_held``                             loaded under ``glare_publish``, the edge at which
                                           ``glare_toggle`` flips; copied under
                                           ``glare_update``, after ``u_glare_sync``
scan ports (``[[inserted]]``)              ``scan_out`` tied to 0 in ``tenaya_npu.v``; flops
                                           swapped after the power grid (``scan_swap``) and
                                           stitched in placement
=========================================  ====================================================

4. Result
=========

cfg_01, crossings check on each configuration:

======================  =========  ==========================================
configuration           items      qualified write_refused, crossings found
======================  =========  ==========================================
tenaya_npu              9 of 9     PASS, 9
tenaya_npu_glare_count  11 of 11   PASS, 9
tenaya_npu_spares       11 of 11   PASS, 9
tenaya_npu_revision     11 of 11   PASS, 9
======================  =========  ==========================================

Each run also passed the lock (3 of 3 items for tenaya_npu, 2 of 2 for the
others), and each ended SIGNOFF PARTIAL, since ``--only`` left the other
checks out. The check's notes say what it does not judge::

    note: listed with a reason, and not verified: other/rst_n
    note: structure only: Gray coding, pulse widths and the data's
          stability are left to the bench

So the reasons themselves are not checked by sign-off. They were read
against the RTL here, as section 3 gives.

5. Full sign-off under the new limits
=====================================

ci_15 exited 0 in 18.3 min. Its layout sign-off runs of tenaya_npu and
tenaya_npu_glare_count passed their crossings checks.

full_12 ran every check of the four configurations, one at a time at
``-j 4``, under the new limits. Each ended SIGNOFF PASS with the lock
passing, and ``--record`` left runs/signoff.csv unchanged. The figures
equal full_11's (excerpt: runs/signoff_excerpt_full_12.txt):

======================  ======  ======  ===============  ==============  ======
configuration           checks  time    setup SS (func)  hold FF         size
======================  ======  ======  ===============  ==============  ======
tenaya_npu              28      49 min  +26.9 ps         +9.1 ps         PASS
tenaya_npu_glare_count  29      54 min  +26.9 ps         +8.7 ps         PASS
tenaya_npu_spares       29      49 min  +26.9 ps         +8.7 ps         PASS
tenaya_npu_revision     30      57 min  +26.9 ps         +8.7 ps         PASS
======================  ======  ======  ===============  ==============  ======

``make signoff`` then ran ``make -k eco-checks spares-checks
revision-checks`` (35 min). Its one failure is release 1.3's spare
report, whose bounds item lists 1,768 cell-type pairs over their bound
(signoff/pending, row targets:spare_distance_sdfh), as in full_11.

6. Not run
==========

1. full_12 ran on the working build, not on a clean checkout. Its
   sources equal commit 4dc9cb5, and its DEFs equal full_11's.
2. The flow stages ran only because the machine was new (16 min for the
   builds of section 1), from unchanged scripts. They gave full_11's four
   DEFs.
3. cfg_01 did not write runs/signoff.csv (no ``--record``), and
   full_12's ``--record`` left it unchanged.
4. ``make -j 2 final eco-final ...`` on an empty build folder stopped at
   once: ``build/flow/final.odb``, which the ECO stage writes, has no
   rule of its own, so make could not plan ``eco_patch.stamp``. Run one
   after the other, as ``make signoff`` does at ``-j 1``, the targets
   built. The Makefile was not changed here.
