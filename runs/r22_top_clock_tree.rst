.. ==========================================================================
.. r22_top_clock_tree.rst : top clock tree delayed once at its root
.. ==========================================================================

==============================================
Run r22: Top Clock Tree with a Root Delay
==============================================

1. Cause
========

The top's sinks must arrive in the window of the partitions' sinks, which
lie 1.2 to 1.6 ns behind the partition clock pins. Release 1.0 built one
tree for the top's own flops and macros and the four partition clock pins,
and the tree builder, which reads the partitions' latency from their timing
views, padded every branch of the top to it, leaf by leaf (run r07,
section 8). That took about 1,580 clock buffers.

With the partition of release 1.1, whose lane flops sit behind a second
gate, the views put the partition's sinks 0.13 to 0.2 ns later. The 1.0
tree script then routed a top (commit 470706f) whose result FIFO flops
arrived at up to 3.48 ns, against 2.24 ns for the earliest partition sink.
Flat skew came to 1.238 ns against the limit of 0.7 ns, hold at the top
missed by 0.050 ns at the fast corner, and four port registers broke the
0.5 ns port skew limit.

2. Change
=========

The top's clock tree is built in three steps (``flow/range_top/12_clock_tree.tcl``):

1. The partition clock pins leave the root net, and the tree builder makes
   the top's own tree alone.
2. The partition pins hang on a branch of their own from a buffer beside
   the root, built with the top's tree held.
3. Delay cells go in front of the top's tree, at the root, one at a time,
   until a further cell brings the top's mean sink arrival no nearer the
   middle of the partitions' sink window at the slow corner. The window
   is read from the partition's timing view at the slew that its clock pin
   sees, so the delay follows the partition's latency.

With the 1.1 partition the chain is three cells (``sg13g2_dlygate4sd2_1``
and two ``sg13g2_buf_2``). The log gives the partition's sinks 1.380 to
1.577 ns behind their pins at the slow corner and 0.553 to 0.687 ns at the
fast one, and the top's sinks at 2.431 ns against a target of 2.408 ns.

3. Result
=========

The table compares the top of release 1.0 (run r21), the 1.0 tree script
with the 1.1 partition, and the root delay with the 1.1 partition. Power is
at the typical corner with the workload's activity, from the sign-off power
report summed by ``scripts/power_by_unit.py``. Insertion and skew are over
all 16,366 ``clk`` sinks of both levels (``make clock-report``).

=======================================  ================  ================  ================
Figure                                   1.0               1.0 script,       Root delay,
                                                           1.1 partition     1.1 partition
=======================================  ================  ================  ================
Clock tree buffers of the top            1,583             1,566             1,136
Delay cells in the clock network         none              none              3 at the root
Clock tree buffer power                  4.72 mW           4.59 mW           3.69 mW
Repair buffers and delay cells           1.81 mW           1.99 mW           1.76 mW
Top's own cells and macros               27.30 mW          27.37 mW          26.16 mW
Insertion, both levels, slow             2.207 to 2.791    2.242 to 3.480    2.223 to 2.764
Skew, both levels, slow                  0.584 ns          1.238 ns          0.541 ns
Flat setup, slow                         +0.049 ns         not run           +0.235 ns
Flat hold, fast and slow                 +0.053, +0.152    not run           +0.069, +0.146
=======================================  ================  ================  ================

The top's sign-off on the root-delay layout passed every timing, clock,
electrical, power, IR, gate-level and mutant check. The top's own share
fell by 1.14 mW, 0.16 mW short of the 26 mW that the target leaves it
beside four partitions at 47.0 mW. Variants of the tree with 876 to 1,037
buffers (wider clusters, larger and smaller cells) gave 26.11 to 26.30 mW
on the 1.0 partition, because the clock power is mostly the wire and the
flops' clock pins. The rest of the top's share is its 3,652 flops
(11.7 mW) and its nine SRAMs (8.7 mW), which this release does not change.
The top meets its 214 mW target at 205.6 mW, and the miss of the share is
listed.
