.. ===========================================================================
.. power_01.rst : power of release 1.0 by cell class and by unit
.. ===========================================================================

==========================================
Run record: power breakdown of release 1.0
==========================================

1. What was run
===============

The table is the per-instance power table of sign-off's power check. That
check ran on a clean checkout of commit ``224ea61``. The layout is that of
RTL and flow of commit ``81e526f`` (release 1.0). The corner is TT, the
mode func, the activity that of the workload run (test=workload). The
table and sign-off's report are kept outside the repository:

1. ``/var/cache/tenaya/release10/power/instances.tsv``: 657,608 instance
   lines under the head line, powers in W.
2. ``/var/cache/tenaya/release10/report.json``: sign-off's report of the
   same run.

The run ("power_01") is one command, from the repository's top folder::

    python3 scripts/power_breakdown.py \
        /var/cache/tenaya/release10/power/instances.tsv \
        --report /var/cache/tenaya/release10/report.json --units

It exited 0 with ``power breakdown: PASS`` and took 1.1 s. The tables
below give its figures as it printed them, in mW.

Sections 4 and 6 also use five ``awk`` counts over the same table, run in
``/var/cache/tenaya/release10/power``::

    awk -F'\t' '$2 ~ /^BUF/ && $1 ~ /^hold/ {n++; s += $6} END {printf "%d %.4f\n", n, s * 1e3}' instances.tsv
    awk -F'\t' '$2 ~ /^BUF/ && $1 ~ /^sram_clock_buffer_/ {n++; s += $6} END {printf "%d %.4f\n", n, s * 1e3}' instances.tsv
    awk -F'\t' '$2 ~ /^(INV|CKINV)/ {n++; s += $6} END {printf "%d %.4f\n", n, s * 1e3}' instances.tsv
    awk -F'\t' '$1 ~ /^g_lane\[/ && $2 ~ /^(DFF|SDF|ASYNC_DFF)/ {s += $4} END {printf "%.4f\n", s * 1e3}' instances.tsv
    awk -F'\t' '$2 ~ /^fakeram/ {print $2}' instances.tsv | sort | uniq -c

They gave:

1. 45 cells and 0.0007 mW;
2. 11 cells and 0.2536 mW;
3. 22,731 cells and 3.3278 mW;
4. 1.1649 mW;
5. 6 ``fakeram7_256x256``, 1 ``fakeram7_256x32``, 2 ``fakeram7_64x256``
   and 2 ``fakeram_256x128``.

2. Classes
==========

Each instance falls in the first class whose rule matches its cell
(master) name and instance name:

1. sram: cell starts with ``fakeram``.
2. physical: cell starts with ``FILLER``, ``TAPCELL`` or ``DECAP``. These
   cells have no power. They are counted but are not in the
   standard-cell total.
3. clock gate: cell starts with ``ICG``.
4. flip-flop: cell starts with ``DFF``, ``SDF`` or ``ASYNC_DFF``.
5. latch: cell starts with ``DHL`` or ``DLL``.
6. delay cell: cell starts with ``HB``.
7. clock-tree buffer: cell starts with ``BUF``, ``INV`` or ``CKINV``, and
   the instance name starts with ``clkbuf_`` (the clock tree builder's
   prefix) or ``sram_clock_buffer_`` (the flow's SRAM clock feeds).
8. other buffer: cell starts with ``BUF``.
9. combinational: everything else, inverters included.

The standard cells are every class but sram and physical.

3. By class
===========

power_01, TT, workload run:

=====================  =======  ========  ===========  ============  ==========
class                  cells    total mW  internal mW  switching mW  leakage mW
=====================  =======  ========  ===========  ============  ==========
sram                   11       46.775    43.909       1.448         1.418
physical               560,982  0.000     0.000        0.000         0.000
clock gate             16       0.095     0.038        0.056         0.001
flip-flop              17,754   25.972    24.368       1.546         0.058
latch                  0        0.000     0.000        0.000         0.000
delay cell             4,376    0.216     0.130        0.085         0.001
clock-tree buffer      916      10.942    3.792        7.123         0.027
other buffer           3,583    0.881     0.168        0.668         0.045
combinational          69,970   12.835    5.158        7.526         0.150
standard cells         96,615   50.941    33.655       17.004        0.282
SRAMs (table)          11       46.775    43.909       1.448         1.418
=====================  =======  ========  ===========  ============  ==========

1. The layout has no latch.
2. The 96,615 standard cells are the report's ``placed_cells``, 96,615.
3. Flip-flops and the clock tree together take 36.914 mW, 72% of the
   standard-cell power. 24.368 mW of the flip-flops' 25.972 mW is
   internal power.

4. Against sign-off's report
============================

power_01, as printed:

===================================================  ==========
figure                                               mW
===================================================  ==========
power_mw (report, whole block)                       122.716
macro_power_mw (report, SRAM macros)                 71.775
standard cells (report, power_mw - macro_power_mw)   50.941
standard cells (table sum)                           50.941
standard cells, table less report                    +0.000
                                                     (+0.0000%,
                                                     limit 0.5%)
SRAMs (table sum)                                    46.775
table total, standard cells + SRAMs                  97.716
power_mw (report) less table total                   25.000
macro_power_mw (report) less SRAMs (table)           25.000
===================================================  ==========

1. The table's standard-cell sum equals the report's power_mw less
   macro_power_mw to the printed digit.
2. The table's total is 97.716 mW. The report's power_mw is 25.000 mW
   more. That is macro power that the report adds on top of the table. It
   equals the macro power that *Tenaya-NPU implementation plan*, section
   7 "Power grid", states for the 11 macros (fifth ``awk`` count): 3 mW
   for each of the six ``fakeram7_256x256``, 2 mW for each of the two
   ``fakeram_256x128`` and 1 mW for each of the other three, 25 mW in all.
3. The report's split figures are sums of power_01's classes plus the
   table's SRAMs. The sums below are worked from the two tables above:

   ===========================  ========  ==========================================  ========
   report figure                report    power_01 classes                            sum
   ===========================  ========  ==========================================  ========
   ``clock_power_mw``           11.037    clock-tree buffer + clock gate              11.037
   ``sequential_power_mw``      25.972    flip-flop                                   25.972
   ``combinational_power_mw``   13.932    combinational + other buffer + delay cell   13.932
   ``internal_power_mw``        77.564    standard cells + SRAMs (table)              77.564
   ``switching_power_mw``       18.452    standard cells + SRAMs (table)              18.452
   ``leakage_power_mw``         1.700     standard cells + SRAMs (table)              1.700
   ===========================  ========  ==========================================  ========

   The 25 mW of the plan's macro power is therefore in ``power_mw`` and
   ``macro_power_mw`` only. It is in none of internal, switching or
   leakage power.

5. By unit
==========

A unit is the first dotted part of the instance name, with each
``[number]`` written ``[*]``. A name without a dot is in ``top``.
power_01, TT, workload run:

=========  ==========  ========  ===========  ============  ============
unit       flip-flops  total mW  internal mW  switching mW  AO32x1 cells
=========  ==========  ========  ===========  ============  ============
g_lane[*]  4,060       7.930     6.747        1.165         3,655
u_wgt      5,544       7.853     7.832        0.007         5,578
u_lbc      2,479       4.481     4.445        0.029         2,515
g_rnq[*]   1,010       2.438     2.205        0.231         1,106
u_seq      960         1.809     1.772        0.035         711
u_orf      2,709       0.634     0.550        0.077         0
u_mask     269         0.472     0.471        0.001         444
u_scale    105         0.187     0.187        0.000         0
u_ring     513         0.148     0.145        0.001         300
u_d2s      99          0.014     0.011        0.000         0
u_reset    6           0.005     0.005        0.000         0
top        0           0.000     0.000        0.000         102
all units  17,754      25.972    24.368       1.546         14,411
=========  ==========  ========  ===========  ============  ============

1. The flip-flops of ``u_wgt``, ``u_lbc`` and ``u_seq`` take 14.143 mW.
   14.049 mW of it is internal power and 0.071 mW switching power.
2. Worked from the table: ``u_orf``'s flip-flops take 0.23 uW each,
   ``u_wgt``'s 1.42 uW each.

6. The earlier reading
======================

The figures in the first column came from an earlier reading of the same
table. power_01 confirms or corrects each:

======================================================  ================================  ==========
earlier reading                                         power_01                          result
======================================================  ================================  ==========
standard cells 50.9 mW                                  50.941 mW                         confirmed
SRAMs 71.8 mW                                           71.775 mW (report)                confirmed
of it 46.8 mW from the SRAMs' Liberty clock-pin energy  46.775 mW in the table: 43.909    corrected
                                                        internal, 1.448 switching, 1.418
                                                        leakage
of it 25 mW stated in the limits                        25.000 mW                         confirmed
flip-flops 17,754 cells, 26.0 mW, 24.4 internal         17,754 cells, 25.972 mW, 24.368   confirmed
                                                        internal
clock-tree buffers 905 cells, 10.7 mW                   916 cells, 10.942 mW              corrected
combinational 69,970 cells, 12.8 mW                     69,970 cells, 12.835 mW           confirmed
other buffers 3,549 cells, 1.1 mW                       3,583 cells, 0.881 mW             corrected
delay cells 4,421 cells, 0.2 mW                         4,376 cells, 0.216 mW             corrected (count)
clock gates 16 cells, 0.1 mW                            16 cells, 0.095 mW                confirmed
flip-flops, u_wgt 5,544 (7.9 mW)                        5,544 (7.853 mW)                  confirmed
flip-flops, g_lane[*] 4,060 (7.9 mW)                    4,060 (7.930 mW)                  confirmed
flip-flops, u_lbc 2,479 (4.5 mW)                        2,479 (4.481 mW)                  confirmed
flip-flops, g_rnq[*] 1,010 (2.4 mW)                     1,010 (2.438 mW)                  confirmed
flip-flops, u_seq 960 (1.8 mW)                          960 (1.809 mW)                    confirmed
flip-flops, u_orf 2,709 (0.6 mW)                        2,709 (0.634 mW)                  confirmed
AO32x1 cells 14,411 in total                            14,411                            confirmed
AO32x1 in u_wgt 5,578                                   5,578                             confirmed
AO32x1 in the lanes 3,655                               3,655                             confirmed
AO32x1 in u_lbc 2,515                                   2,515                             confirmed
AO32x1 in the renormalizers 1,106                       1,106                             confirmed
AO32x1 in u_seq 711                                     711                               confirmed
flip-flop switching, u_wgt 0.007 mW                     0.007 mW                          confirmed
flip-flop switching, u_lbc 0.029 mW                     0.029 mW                          confirmed
flip-flop switching, u_seq 0.035 mW                     0.035 mW                          confirmed
flip-flop switching, the lanes 1.17 mW                  1.165 mW                          corrected
======================================================  ================================  ==========

The corrections:

1. SRAMs. The table holds 46.775 mW for the 11 macros. 43.909 mW of it is
   internal power, 1.448 mW switching power and 1.418 mW leakage. The
   46.8 mW is therefore not all clock-pin energy. The script does not
   split internal power by pin, so power_01 does not check the clock
   pin's share of the 43.909 mW.
2. Clock-tree buffers. Rule 7 takes the 11 ``sram_clock_buffer_`` cells
   (0.254 mW, second ``awk`` count) as well as the ``clkbuf_`` cells. The
   ``clkbuf_`` cells alone are 916 - 11 = 905 cells and 10.942 - 0.254 =
   10.688 mW, the earlier reading's 905 cells and 10.7 mW. The earlier
   reading left the SRAM clock feeds out of the clock tree.
3. Other buffers and delay cells. The earlier counts are reproduced if
   the 45 ``BUF`` cells whose instance names start with ``hold`` (0.0007
   mW, first ``awk`` count) are delay cells and the 11 SRAM clock feeds
   are other buffers: 3,583 - 45 + 11 = 3,549 and 4,376 + 45 = 4,421.
   Rule 6 takes only ``HB`` cells as delay cells, so those 45 buffers are
   other buffers here. The delay cells' power, 0.216 mW, still reads
   0.2 mW.
4. Lane flip-flops' switching power. The sum is 1.1649 mW (fourth ``awk``
   count). That is 1.16 mW to two places, not 1.17 mW.

Inverters: rule 9 counts every inverter outside the clock tree as
combinational. The table has 22,731 ``INV`` and ``CKINV`` cells at 3.328
mW (third ``awk`` count). None has the ``clkbuf_`` or
``sram_clock_buffer_`` prefix, so all 22,731 are combinational. The
earlier combinational count, 69,970, equals power_01's, so the earlier
reading also counted the inverters as combinational.

7. Checks of the script
=======================

``python3 -m unittest tests.scripts.test_power_breakdown`` ran 17 tests,
all passing. ``python3 -m unittest discover -s tests/scripts`` ran 77
tests, all passing.

The test ``PowerBreakdownTest`` in ``tests/scripts/test_power_breakdown.py``
checks the class, unit and report sums of a 23-line table to the last
printed digit. The script was seen to fail, with exit status 1 and a
message naming the file, the line or the figure, on each of the test's 14 bad
inputs:

1. a missing file (``test_fails_on_a_missing_file``);
2. a different head line (``test_fails_on_a_different_head_line``);
3. no head line (``test_fails_on_a_missing_head_line``);
4. a line with five fields (``test_fails_on_a_line_with_too_few_fields``);
5. a blank line (``test_fails_on_a_blank_line``);
6. a power ``n/a`` (``test_fails_on_a_power_that_is_not_a_number``);
7. a power ``nan`` (``test_fails_on_a_power_that_is_nan``);
8. a negative power (``test_fails_on_a_negative_power``);
9. a ``total_w`` that is not the sum of its parts
   (``test_fails_on_a_total_that_is_not_the_sum``);
10. an instance named twice (``test_fails_on_an_instance_named_twice``);
11. a head line and no instance line (``test_fails_on_an_empty_table``);
12. an empty file (``test_fails_on_an_empty_file``);
13. a report without ``macro_power_mw``
    (``test_fails_on_a_report_without_the_figures``);
14. a report whose standard-cell power is 0.68% above the table's
    (``test_fails_on_a_report_that_disagrees``).

The tests were also run once with three rules of the script broken: the
``sram_clock_buffer_`` prefix removed, the empty-table check removed and
the negative-power check removed. Three tests failed
(``test_sums_by_class``, ``test_fails_on_an_empty_table``,
``test_fails_on_a_negative_power``). The script was then restored from a
copy, and all 17 tests passed again.

8. Release 1.1
==============

Figures follow when the release 1.1 layout is signed off.
