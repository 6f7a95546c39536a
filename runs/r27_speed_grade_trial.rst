.. ==========================================================================
.. r27_speed_grade_trial.rst : 160 MHz trial and first attempt
.. ==========================================================================

===================================================
Runs r27 to r32: 160 MHz Trial and First Attempt
===================================================

1. Cause
========

The 160 MHz grade sets the ``clk`` period of ``func`` to 6.25 ns at both
levels (Specification, section 17). Run r27 took the RTL and flow of
release 1.1 through synthesis, layout and flat timing at 6.25 ns at commit
ba1a526, to find the paths that the shorter period breaks. Each class of
the flat report is described in the Specification, section 17.1.

===========================  ==============  ==============  =====================================
Class, setup at slow         1.1 at 7.27 ns  r27 at 6.25 ns  Worst path in r27
===========================  ==============  ==============  =====================================
Macro read, top              +0.849          -0.000          bank ``A_DOUT`` to its capture
Macro read, partition        +1.058          +0.070          delay-line ``B_DOUT`` to its capture
Into the partitions          +1.364          +0.710          ``scan_in[3]`` to a scan flop
Out of the partitions        +1.408          +0.091          partition flop to ``scan_out[5]``
Top inputs                   +1.033          +0.184          ``res_ready`` to ``res_data``
Top outputs                  +0.647          +0.091          as out of the partitions
Engine feeds                 +0.064          -0.163          ``feed_set`` to ``u_feed_3.in_re``
Inside the top               +0.064          -0.285          ``read_pointer`` to ``res_data``
===========================  ==============  ==============  =====================================

Twelve endpoints failed, all in the top: the result queue's output
register and the farthest engine feed. The partition met 6.25 ns on its
own (+0.070 ns extracted) and the clock spread over both levels was 2.274
to 2.677 ns, 0.403 ns of skew.

2. Change
=========

Run r28 (working tree on c16a9f9) copied the read pipeline's last stage
beside each engine feed, held the result queue's read pointer one-hot,
and moved each macro's clock pins one level up the built tree at both
levels (Specification, sections 17.3 and 17.4). Run r29 added a setup
margin of 0.3 ns to the top's placement repair, which is a setting and
not a change of cause. Run r30 repeated r28 without it. Run r31 held the
top's strips at their release 1.1 height, because the added cells had
made the floorplan one pair of rows taller (1,874.88 um against the
locked 1,867.32 um die). Run r32 took out the chains of small buffers
that setup repair had strung behind the queue's read select, its output
register and the feed stages (245 buffers), buffered those nets again by
load and length, and repaired setup by sizing alone.

3. Result
=========

The table gives the flat timing of both levels at the slow corner, the
clock check and the floorplan check of each run.

=========================  ========  ========  ========  ========  ========  ========
Figure                     r27       r28       r29       r30       r31       r32
=========================  ========  ========  ========  ========  ========  ========
Flat setup WNS (ns)        -0.285    -0.210    -0.445    -0.209    -0.228    -0.160
Failing endpoints          12        38        62        20        26        8
Macro read, top            -0.000    -0.023    -0.037    +0.020    -0.005    +0.078
Macro read, partition      +0.070    +0.195    +0.195    +0.195    +0.195    +0.195
Engine feeds               -0.163    +0.171    -0.147    -0.121    -0.124    -0.160
Top inputs                 +0.184    +0.007    -0.035    +0.049    +0.066    +0.004
Top outputs                +0.091    -0.173    -0.050    -0.091    -0.042    -0.100
Flat hold, fast (ns)       +0.052    +0.055    +0.042    +0.046    +0.050    +0.052
Skew, both levels (ns)     0.403     0.496     0.603     0.434     0.564     0.522
Top start utilization      -         -         -         50.35%    52.34%    52.34%
=========================  ========  ========  ========  ========  ========  ========

The changes moved the misses but did not remove them. Up to run r31 the
worst path runs from a bit of ``read_select`` through a chain of up to
eleven small buffers that repair strings along the 1.4 mm of the north
strip over which the queue's 1,040 cells spread, then through the AND-OR
into ``res_data``. Placement estimated that path at +0.14 ns in run r28,
and extraction took it to -0.21 ns. The same ``res_data`` flops also
drive the east output pins, so they cannot sit at both ends (Design
review, findings P10 to P12). The engine feeds met in r28 and missed by
0.12 ns in r30 and r31 from the local copy of ``feed_index[0]``, so
they depend on where the placer puts the stage. Taking the chains out
(r32) brought the queue's read to -0.140 ns and the top's macro read to
+0.078 ns, and left eight endpoints: the farthest feed (-0.160 ns), the
enable of one queue entry's clock gate (-0.157 ns, a class that section
17.2 budgets and the flat report does not yet list), the read select and
the output ports.

The top's lock, design, bench, coverage and mutants checks of the sign-off
command passed on the new RTL (run r33), with 704 cycles per chirp and 807
of latency. One new survivor, the feed stage's valid flag without its
reset, is listed in ``tb/pending``. ``make ci`` on a clean checkout of
f096656 passed in 13 min 18 s at 8 threads, with ``make stage-proof`` at
12 of 12. The top's macro read
stayed near 0 ns, because a bank macro and its gated capture flops split
near the root, where the derate takes back most of the early launch.

The partition met by +0.124 ns flat in every run, with its macro reads
at +0.195 ns. Its synthesis at 6.25 ns gives 21,106 cells and 518,775
um2 against 20,925 and 516,610 um2 at 7.27 ns, so its starting
utilization is 52.52% of the locked outline's rows, 0.02 points over the
tolerance (a listed miss of the floorplan check). Hold held at every
corner in every run.

4. Not run
==========

Run r32 was built in a clone of the working tree, with the flow as
committed after it at 08fb1e4. Excerpts of its flat timing and clock
check, of run r28's flat timing and of run r31's floorplan check are in
``runs/speed_grade/``, and its routed top is drawn in
``doc/img/range_top_160_r32.png``. No sign-off configuration ran on these
layouts, and neither the ECO nor
the hand-off was redone. Release 1.1 (c70e2d3) remains the signed-off
release. The next attempt follows the design review: a head register in
the strip with the output register at the east pins (one more cycle of
latency), each bank macro clocked from the branch of its capture gate,
and a smaller partition netlist.
