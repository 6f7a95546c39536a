.. ==========================================================================
.. r34_speed_grade_closure.rst : 160 MHz, second and third attempts
.. ==========================================================================

=====================================================
Runs r34 to r36: 160 MHz Second and Third Attempts
=====================================================

1. Cause
========

After the first attempt (runs r27 to r32) the top missed 6.25 ns by
0.160 ns flat in 8 endpoints, and the partition started at 52.52% of its
rows, 0.02 points over 52% +- 0.5. Each run below changes one cause that
the paths of the run before showed. All runs are flat timing of both
levels with ``make flat-timing`` at the slow and fast corners, on a
working build at 8 threads.

2. Second attempt: repair on the signed-off capacitance (run r34)
=================================================================

The routed repair of the top had reported +0.107 ns in run r32, while the
final extraction of the same layout read -0.160 ns. Both extract with the
kit's rules, but the final stage and sign-off take the slow corner's
capacitance 12% above the rules' nominal (``extraction_scale``), and the
repair took it as it stood. Timing the r32 layout on the nominal and on
the scaled parasitics:

================================================  ===========  ==========
Endpoint, r32 layout, slow corner                 nominal C    C x 1.12
================================================  ===========  ==========
``u_feed_3.in_re[7]``                             +0.279       -0.160
result queue entry 9 clock-gate enable            +0.285       -0.157
``u_result_fifo.res_data[2]``                     +0.215       -0.140
Worst of the top                                  +0.099       -0.160
================================================  ===========  ==========

The flow now writes a copy of the rules with every pattern's coupling and
fringe capacitance scaled by the level's slow factor (distances and
resistance kept), and the routed repair extracts with it (commits
edc11ab, 25131aa). Extracting the r32 layout with that copy gave
-0.160 ns, the figure of the final stage, to the picosecond.

Run r34, on the r32 database from detailed routing on: the repair's
three rounds reached +0.075 ns on the scaled capacitance, and the flat
timing passed in all four sessions: setup +0.077 ns (top) and +0.124 ns
(partition), hold +0.183 ns slow and +0.044 ns fast, 0 failing endpoints.
The partition was still the one of run r31, which starts at 52.52%.

3. Partition area (run r35)
===========================

Synthesis at 6.25 ns gave the partition 21,106 cells and 518,775 um2,
against 20,925 cells and 516,610 um2 at 7.27 ns. At high effort, which
keeps the smaller of its builds at the same period, it gives 20,696 cells
and 515,588 um2 (commits 48984c5, 681280b). The partition starts at
52.07% of its 710,111 um2 of rows, and its floorplan check passes without
a listed miss. Its routed layout missed by 0.060 ns on a twiddle sum
(``u_twiddle_0.coef_sum_q[13]``, a path of logic depth, not of wire), so
the partition is repaired on its routes as the top is: one round took it
to +0.073 ns at slow and +0.121 ns of hold at fast.

The new partition views moved the top's placement, and the top missed by
1.449 ns flat in 104 endpoints (run r35). The worst path:

- ``u_result_fifo.read_select[2]`` to ``res_data[58]``: four ``buf_1``
  repeaters on the select (1.13 ns for one at 0.267 pF), then the AND-OR,
  whose last ``o21ai_1`` drove 0.181 pF towards the output register at
  2.69 ns of slew and 2.155 ns of delay.
- ``u_feed_stage_1.feed_index[0]`` to ``u_feed_1.in_re[3]`` (-0.284 ns):
  an ``a22oi_1`` drove 0.140 pF at 1.83 ns of slew.
- ``res_ready`` to the output register -0.627 ns, the top's macro read
  -0.049 ns.

``o21ai_1`` and ``a22oi_1`` come in one size, so only a buffer mends such
a net. Every one of these slews was inside the library's limit of
2.51 ns less the 10% repair margin, so no repair touched them. The
routed repair's first round gained 0.72 ns, but its new routes broke 136
antenna rules and the round was undone. Hold passed (+0.139 ns slow,
+0.066 ns fast), the skew was 0.598 ns.

4. Third attempt: slew held while the top is built (run r36)
============================================================

The top's nets are held to 0.8 ns of slew in every stage of its layout,
from placement repair to the routed repair (commit 53ace03). The committed
constraints, which sign-off reads, keep the library's limit, and the
final stage writes its constraints without the flow's limit. The
partition, which met, is unchanged.

Run r36, the top again from its floorplan on the partition of run r35:

======================================  ===========  ==========  ==========
Flat, slow corner, func                 r32          r35         r36
======================================  ===========  ==========  ==========
Setup, worst                            -0.160       -1.449      +0.073
Failing endpoints                       8            104         0
Macro read, top                         +0.078       -0.049      +0.096
Macro read, partition                   +0.195       +0.240      +0.240
Into the partitions                     +0.821       -0.519      +0.763
Out of the partitions                   +0.388       +0.455      +1.198
Top inputs                              +0.004       -0.627      +0.522
Top outputs                             -0.100       +0.067      +0.134
Engine feeds                            -0.160       -0.284      +0.551
Inside the top, worst                   -0.160       -1.449      +0.079
Partition, worst                        +0.124       +0.073      +0.073
Hold, slow / fast                       +0.183,      +0.139,     +0.095,
                                        +0.052       +0.066      +0.028
======================================  ===========  ==========  ==========

All four sessions (``func`` and ``shift``, slow and fast) pass in r36.
The worst path of the top is ``read_select[5]`` to ``res_data[38]``, at
+0.079 ns. The clock check gives 16,422 ``clk`` sinks from 2.036 to
2.709 ns, skew 0.673 ns against the limit of 0.7 ns, and ``hclk`` 0.036
ns. The top starts at 52.34% of its rows, as in run r31 (its netlist is
unchanged).

Sign-off's timing checks alone (``signoff run ... --only
slack,electrical,clocks``) on the r35 partition and the r36 top: the
partition passed with setup +0.131 ns and hold +0.053 ns, the top with
setup +0.098 ns and hold +0.031 ns; electrical and clocks passed at both.
The leakage-blanking ECO applied to the new partition without fuzz
(13 spare gates, 29 nets rerouted), with setup +0.073 ns and hold
+0.121 ns on its own extraction.

5. Outcome
==========

The third attempt closes setup and hold at 6.25 ns at both levels on the
working build. Its margins are small: top hold +0.028 ns at the fast
corner, skew 0.673 ns of 0.7 ns. The release run from a clean checkout
of 418f0d9, the same flow with the sign-off figures recorded anew, is
the record of release 2.0 (run r37); it gave the same layouts byte for
byte and the same flat figures.

Excerpts of run r36 are in ``runs/speed_grade/``: flat timing
(``flat_timing_r36.txt``) and the clock check
(``clock_insertion_r36.txt``).
