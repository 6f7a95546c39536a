.. ==========================================================================
.. r05_route_fft_engine.rst : first routed partition and its sign-off
.. ==========================================================================

==============================================
Run r05: First Routed Partition and Sign-off
==============================================

1. Setup
========

``make final-fft_engine`` (commit 7302ddb with the back-end stages, 8
threads) on the placed partition of r02: clock tree, repair after the tree
at the slow and fast corners, global routing, antenna diodes, detailed
routing, fill, final DEF and netlist, extraction, GDS merge and the three
timing views. The sign-off command then ran on the final DEF and GDS, first
on the layout and timing checks, then whole.

2. Clock tree
=============

The first tree was 19 to 26 levels deep, with a latency of 2.77 to 2.87 ns
at the slow corner, over the 2.0 ns limit. Its paths held long chains of
buffers of fanout 1. These were repeaters forced by the distance between
buffers, set to 151 um, the least that the builder allows (40 rows). The
leaves also aimed at a slew of 84 ps, which kept every cluster small.
The table below gives the trials, each on the same placement; the latency
is the builder's own figure at the slow corner.

======================================  ======  =========  ==============
Settings                                Levels  Buffers    Latency (ns)
======================================  ======  =========  ==============
Buffer distance 151 um                  26      719        2.77 to 2.87
No buffer distance                      9       512        1.34 to 1.46
Distance 300 um, slew 250 ps            (a)     (a)        1.57 to 1.69
Distance 600 um, slew 250 ps, 60 um     7       599        1.28 to 1.35
======================================  ======  =========  ==============

(a) Not recorded.

The last row was kept: leaf slew 250 ps at the slow corner, clusters of at
most 8 sinks within 60 um, and a buffer distance of 600 um, at which the
tree equals an unbounded one. The clock gate ``u_clock_gate`` stays one
cell. The macros' clock pins sit on level 7, as do all flops.

3. Routing
==========

Global routing used the adjustments 0.65, 0.50, 0.15 and 0.15 on Metal2 to
Metal5 and ended with no overflow (19.6% of the capacity in use, tightest
area 93% at (72, 418) um). Detailed routing ended with no violation and no
antenna fault. Repair after the tree added 156 port buffers and 186 hold
buffers, and 84 diodes were placed at the input pins. Fill is plain fill
cells only.

4. Results
==========

The flow's figures below come from the extracted parasitics, with the slow
and fast views loaded together.

=========================================  ===================================
Figure                                     Value
=========================================  ===================================
Setup WNS, slow / fast                     +0.987 ns / +2.335 ns
Hold WNS, slow / fast                      +0.218 ns / +0.088 ns
Insertion delay, flops, slow               1.219 / 1.270 / 1.306 ns (min / mean / max)
Insertion delay, macro clock pins, slow    1.229 to 1.231 ns
Insertion delay, flops, fast               0.480 / 0.517 / 0.529 ns
Skew over flops and macro pins             0.087 ns slow, 0.049 ns fast
Port slack, setup, slow                    +1.922 ns inputs, +1.776 ns outputs
Port slack, hold, fast                     +0.106 ns inputs, +0.147 ns outputs
Wire                                       805,312 um, 173,900 vias
Utilization                                63.6% of the core, macros included
=========================================  ===================================

The delay-line macros are clocked 40 to 60 ps before their capture flops at
the slow corner and 10 to 20 ps before at the fast one. The port paths were
also timed with propagated clocks before any repair after the tree: the
worst was +1.938 ns setup at the slow corner and +0.027 ns hold at the fast
one, both after the constraints were read again with the tree built.

5. Sign-off
===========

The whole run took 11 minutes. Every layout, deck and timing check passed.

========================  ======  ===========================================
Check                     Result  Figure
========================  ======  ===========================================
slack                     pass    setup +1.041 ns, hold +0.056 ns (shift, fast)
clocks                    pass    port skew 0.041 ns, clock slew 79 ps (typical)
electrical                pass    every port buffered, fanout at most 8
routing, antenna          pass    no router violation
drc, lvs                  pass    862 rules, 57,073 instances compared
power, ir                 pass    26.0 mW, 0.03% drop
equiv, rtl, structure     pass
crossings                 fail    ``rst_n`` to ``u_reset_sync`` has no entry
gatesim                   fail    assertion ``last_cycle`` in ``top_reader``
mutants                   fail    83.3% caught, 85% needed
record                    error   no row in ``runs/signoff.csv``
========================  ======  ===========================================

The mean clock arrival at the port registers was 1.284 ns at the slow
corner, 0.809 ns at the typical one and 0.538 ns at the fast one.

The four failures lie outside the layout. The reset crossing needs a
``[[crossing]]`` entry of scheme ``reset`` in the sign-off configuration.
The gate-level runs fail on the synthesized netlist as on the final one,
from random and all-ones start states, in the top's reader (RTL in both
runs), so the layout is not their cause. The mutants belong to the bench.

6. Open
=======

Hold is repaired in the functional mode only. The shift mode's input hold
is 0.1 ns tighter, and its worst was +0.056 ns at the fast corner. The IR
figure was taken with every TopMetal1 strap fed, and the top will feed
fewer points. The input diodes protect the top's wires into this block,
but the stricter antenna deck was not run on the top's GDS.
