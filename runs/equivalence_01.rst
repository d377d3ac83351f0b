.. ===========================================================================
.. equivalence_01.rst : two-step proof of the routed netlist against the RTL
.. ===========================================================================

===========================================
Run record: equivalence of the routed block
===========================================

1. What was run
===============

All runs used eqcheck 0.14.0 (source 38f893b5e77d) and gatesyn 0.19.0
(source 058d8684d804), 6 threads for each eqcheck run, on a machine of 15
cores and 48 GB. The inputs were copies of ``build/flow``: set A before
the layout flow was run again, set B from that second run.

==========  =================================================  ==================
set         files (date in build/flow, SHA-256 first 16 hex)   used for
==========  =================================================  ==================
A           ``synth/tenaya_npu.v`` (22:57, 73c852959b8ded66),  runs 1 to 11, 13
            ``final.v`` (23:08, 2af45921280c01cf)
B           ``synth/tenaya_npu.v`` (01:28, same file as A),    run 12
            ``final.v`` (01:51, 8d237c14b2c91e7d), with the
            clock gates sized to ICGx4_ASAP7_75t_SL
==========  =================================================  ==================

The RTL is that of commit ``d1ad8fd``, unchanged since. The synthesis of
set A ran before ``tools/synth.tcl`` asked for the stages (commit
``8e5c58b``), so set A had no ``synth/stages``. ``tools/synth.tcl`` was
run again with the flow's settings (6 threads in place of 8) into a
folder of its own. Its netlist and ``registers.tsv`` are byte for byte
those of set A, so its stages belong to set A's netlist.

The setup that results is ``tools/equivalence.sh ROUTED SYNTH OUT`` (see
``tools/README.rst``, section 4):

1. Step 1: the RTL (``gatesyn ref --names verilog``) against the
   synthesized netlist, with the synthesis stages as hints, ``mode:
   replace``, ``golden_x: dont_care``, ``rst_n`` low for 8 clocks, scan_en
   and test_mode free.
2. Step 2: the synthesized netlist against the routed netlist,
   ``registers: paired``, scan_en held at 0, test_mode free, ``scan_out``
   taken off both.

2. Why registers were not paired
================================

1. Array names. The job's reference was written with ``--names flat``,
   which counts bits over each whole array (``u_orf.window_h[287:256]``)
   and names a register that drives an output port by that port.
   Synthesis names array bits by element (``u_orf.window_h[8][3]``).
   ``registers.tsv`` holds 8,420 flops in 13 arrays. By name, 7,879 of the
   reference's 17,771 registers found a flop and 9,892 did not
   (``tools/register_pairs.py``). eqcheck then found no relation between
   the registers: run 1 ended undecided after 1,174 s (exit 2), with
   73,627 compare points of the stage ladder not decided. With
   ``--names verilog``, the naming of synthesis, 17,760 pair by name and
   step 1 ends with a proof in 10 to 36 s (runs 4 to 6 and 10). The 6,702
   of the first run came from eqcheck's own pairing on an older netlist;
   that run was not repeated.
2. Missing stages. ``tools/equivalence.sh`` at ``HEAD`` stops when
   ``synth/stages`` is missing, which it was for set A. The stages alone
   do not cure item 1 (run 1 had them). With item 1 cured, step 1 also
   proves without them (run 6, 35.5 s).
3. Registers that only one side has. Synthesis removed 16 unused
   registers (``registers.tsv``, fate ``removed``); 11 of them are in the
   reference (``u_mask.layer_mask_previous[0]``, ``u_wgt.lane_index[5]``,
   ``u_wgt.lane_index_next[5]``, 8 bits of the ``g_rnq`` scale trees). The
   netlist keeps ``g_lane[0..9].u_lane.strobe_q``, which drive the kept
   module's ``result_strobe`` port; the top reads no ``result_strobe``,
   so the reference has no such register. eqcheck accepts both.
4. Scan swap and QN. The scan swap keeps each flop's instance name. In
   the Liberty, DFFHQNx1 has ``next_state: !D`` and SDFHx1 has ``(!D *
   !SE) + (!D * !SI) + (SE * !SI)``, both with ``function: IQN`` on QN.
   With scan_en at 0 both store !D, so the pairs have the same polarity.
   ``registers.tsv`` lists all 17,754 flops as ``QN inverted``: QN shows
   the complement of the RTL register. Neither is a cause.
5. Retimed, merged and copied registers: none. ``registers.tsv`` has
   17,754 ``kept`` and 16 ``removed``.
6. Clock gates: 16 ICGx1 instances in both netlists, under the RTL's
   instance names, paired as stores in step 2. In set B the clock tree
   stage sized them to ICGx4_ASAP7_75t_SL; step 2 still pairs them (run
   12).
7. ECO and tree cells: 5,753 HB delay cells and the buffers and inverters
   of the clock tree and repair are logic between registers. Step 2
   compares 35,556 register input pins through them.
8. Reset reach with test_mode free. ``eqcheck resets`` sets 23 of the
   reference's 17,771 registers with test_mode free during the reset, and
   2,488 with test_mode at 0, since the reset bypass (AO22) selects on
   test_mode. Step 1 proves with test_mode free (run 5), so the job holds
   no test_mode.

3. Runs
=======

Times are eqcheck's wall time from ``report.json``; memory is its peak
resident set. Runs 1 to 9 were single eqcheck jobs in
``build/equiv_dev``; runs 10 to 13 were the script.

==  ==================================================  =====  ========  =========
#   job                                                 exit   time      peak
==  ==================================================  =====  ========  =========
1   RTL (flat names) vs synth, stages, reset rst_n      2      1,174 s   4.8 GB
2   as 1 with ``registers: paired``                     4      0 s       refused
3   as 1, reset rst_n and test_mode 0                   2      1,170 s   5.2 GB
4   RTL (element names) vs synth, stages, as 3          0      21.7 s    2.6 GB
5   as 4, reset rst_n only (step 1 as set up)           0      22.0 s    2.6 GB
6   as 4, no stages                                     0      35.5 s    1.0 GB
7   RTL (element names) vs routed, stages, scan_en 0    0      22.0 s    2.6 GB
8   synth vs routed, paired, scan_en and test_mode 0    0      4.6 s     0.8 GB
9   synth vs routed, paired, scan_en 0 (step 2)         0      4.5 s     0.7 GB
10  script, set A: step 1 / step 2                      0 / 0  10.3 s /  2.7 GB /
                                                               3.3 s     0.8 GB
11  script, set A with one gate changed                 0 / 1  11.3 s /  2.6 GB /
                                                               2.7 s     0.6 GB
12  script, set B: step 1 / step 2                      0 / 0  11.0 s /  2.6 GB /
                                                               3.6 s     0.8 GB
13  script, set A, ``EQUIV_BUDGET_S=2``                 2 / 2  2.1 s /   1.2 GB /
                                                               2.0 s     0.7 GB
==  ==================================================  =====  ========  =========

Run 2 was refused: ``golden_x: dont_care needs free registers``. The RTL
reads past the end of two arrays (``u_lbc.activation_word``,
``u_wgt.g_cache.cache_word``), so step 1 keeps free registers.

Run 10, the result of record: ``tools/equivalence.sh`` exited 0 in 17.8 s
of wall time, with 2.5 GB peak for the whole command (``/usr/bin/time``).

==============================  =================  ======================
figure                          step 1             step 2
==============================  =================  ======================
verdict                         EQUIVALENT         EQUIVALENT
claim                           mode replace,      mode strict, register
                                registers free     by register
held                            nothing            scan_en = 0
registers, golden / candidate   17,771 / 17,770    17,770 / 17,770
paired by name                  17,760             17,770
unpaired, golden / candidate    11 / 10            0 / 0
compare points compared         2,625              38,117
time, peak memory, threads      10.3 s, 2.7 GB, 6  3.3 s, 0.8 GB, 6
==============================  =================  ======================

Register counts include the 16 clock gates on each side. The reference's
17,771 are 17,755 register bits and 16 gates; the netlists' 17,770 are
17,754 flops and 16 gates. In step 1 the pairing by name is that of
``tools/register_pairs.py``; eqcheck proves free registers and prints no
pairs.

4. Bad input
============

Run 11 changed one gate of set A's ``final.v``: line 397,829,
``AND2x2_ASAP7_75t_L \u_seq._06337_`` became ``OR2x2_ASAP7_75t_L``, pins
unchanged (``build/equiv_dev/bad/final_bad.v``). Step 1 proved, as its
inputs were unchanged. Step 2 ended NOT-EQUIVALENT (exit 1)::

    step 2 (synthesized against routed): FAIL, exit 1 (not equivalent), verdict NOT-EQUIVALENT,
    2.7 s, peak 612 MB, 6 threads: the designs differ at u_seq.result[18][0]$_DFFE_PP_:data
    in frame 1; suspect cell u_seq._06337_ (OR2x2_ASAP7_75t_L)

The script exited 1. Run 13 shows an undecided end: both steps ended
INCONCLUSIVE (exit 2, ``the wall budget ran out``), and the script exited
1 with both reasons in ``summary.txt``.

5. Not run or open
==================

1. ``make equivalence`` itself was not run: it depends on
   ``build/flow/eco.odb``, and the layout scripts changed after the last
   layout, so make would run the layout stages again. ``make -n
   equivalence`` gives ``tools/equivalence.sh build/flow/final.v
   build/flow/synth/tenaya_npu.v build/flow/equivalence``.
2. ``signoff/pending`` still lists ``equivalence``, so CI's
   ``equivalence-ci`` passes even when the proof fails. Removing that line
   makes CI require the proof.
3. Not covered: the scan chains (SI, and scan_out with scan_en at 1),
   glitches and clock crossings (``control_rule: off``).
4. ``build/flow/equivalence`` keeps the files of the earlier runs at its
   top; the script rewrites only ``step1_rtl_synth``,
   ``step2_synth_routed`` and ``summary.txt``.
5. ``runs/runs.csv`` has no row for this record.
