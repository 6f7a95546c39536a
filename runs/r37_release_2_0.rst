.. ==========================================================================
.. r37_release_2_0.rst : make signoff from a clean checkout, release 2.0
.. ==========================================================================

===================================================
Run r37: Clean-Checkout Sign-off, Release 2.0
===================================================

1. Setup
========

Commit 418f0d9 was cloned into an empty folder, with ``build/`` linked to
an empty cache folder, and built at eight threads by::

    make signoff SIGNOFF_FLAGS=--release
    make handoff-all

``make signoff`` ran from 18:55 to 21:22 (147 minutes) and ended
with status 0: both levels to GDS and views, the ECO on the routed
2.0 partition, the four sign-off configurations at the release bars with
the power goals of the 160 MHz grade and the top's own share, and then
the project's checks on the frozen and the ECO design. ``make
handoff-all`` ran beside it at four threads once the ECO views were
built (16 minutes). The commits after 418f0d9 change the README,
records and documents and the tool folder's README, and 49bd3a2 makes
synthesis depend on the tool settings file, which changes no built file
of a clean checkout. The
excerpts are in ``runs/signoff/r37/``, and the flat timing and clock
excerpts in ``runs/flat/``.

A first start at commit 681280b failed the partition's ``record`` check,
because ``runs/signoff.csv`` still held the figures of release 1.1
(period 7.27 ns, 44.87 mW, setup +1.062 ns). The figures were renewed
with ``--record`` on the working build of the same flow, whose partition
and top DEF are byte for byte those of this run, and committed in
418f0d9.

2. Sign-off
===========

All four configurations ended in SIGNOFF PASS, and ``record`` found every
figure within its bounds of the rows recorded in 418f0d9.

==============  ================  ============================================
Configuration   Verdict           Figures
==============  ================  ============================================
fft_engine      SIGNOFF PASS, 30  setup +0.131 ns, hold +0.053 ns, 51.54 mW
                                  (goal 54.7), IR 0.062%, coverage 100% and
                                  100%, mutants 28 of 30 and 19 of 20
range_top       SIGNOFF PASS, 31  setup +0.098 ns, hold +0.031 ns, 231.4 mW
                                  (goal 249), own 25.25 mW (goal 30.2), IR
                                  0.076% (estimates), coverage 99.8% and
                                  99.6%, mutants 26 of 30 and 18 of 20
fft_engine_eco  SIGNOFF PASS, 31  frozen 7 of 7 kept, 0 cells added, removed
                                  or moved, 29 nets rerouted, 51.55 mW
range_top_eco   SIGNOFF PASS, 32  frozen netlist, logic and clock tree kept,
                                  231.5 mW, own 25.27 mW, mutants 26 of 30
                                  and 18 of 20
==============  ================  ============================================

The survivors of the top's draw are the partition's busy terms of the
kinds traced in run r15, the lane-phase reorder, the feed stage's valid
without reset and the bank enable held at 1, each listed in
``tb/pending``; the partition's are busy terms of the peak search and a
track.

3. Against release 1.1
======================

The table compares release 1.1 at 7.27 ns (run r26) with release 2.0 at
6.25 ns. Slack by path class is the flat timing of both levels at the
slow corner (``make flat-timing``); the 1.1 column is that of the
Specification, section 17.1.

==========================================  ==================  ==================
Figure                                      1.1 (r26)           2.0 (r37)
==========================================  ==================  ==================
Period of ``clk``                           7.2727 ns           6.25 ns
Flat setup, macro read, top                 +0.849 ns           +0.096 ns
Flat setup, macro read, partition           +1.058 ns           +0.240 ns
Flat setup, macro inputs, top               +3.396 ns           +2.702 ns
Flat setup, macro inputs, partition         +5.627 ns           +4.366 ns
Flat setup, into the partitions             +1.364 ns           +0.763 ns
Flat setup, out of the partitions           +1.408 ns           +1.198 ns
Flat setup, top inputs                      +1.033 ns           +0.522 ns
Flat setup, top outputs                     +0.647 ns           +0.134 ns
Flat setup, engine feeds                    +0.064 ns           +0.551 ns
Flat setup, inside the top                  +0.064 ns           +0.079 ns
Flat setup, inside a partition              +0.986 ns           +0.073 ns
Flat setup, core and fabric crossings       +6.233 ns           +5.269 ns
Flat hold, fast and slow                    +0.059, +0.101 ns   +0.028, +0.095 ns
Sign-off setup and hold, partition          +1.062, +0.067 ns   +0.131, +0.053 ns
Sign-off setup and hold, top                +0.162, +0.051 ns   +0.098, +0.031 ns
clk insertion over both levels, slow        2.258 to 2.744 ns   2.036 to 2.709 ns
clk skew over both levels                   0.486 ns            0.673 ns
Top clock tree buffers, power               2.98 mW             3.39 mW, 1,076 cells
Partition clock tree buffers, power         not counted         5.30 mW, 865 cells
Cells after synthesis, partition and top    20,923 and 6,617    20,694 and 6,747
Cell area placed, partition and top         399,914 and         399,611 and
                                            331,484 um2         339,360 um2
Starting utilization, partition and top     52.22%, 51.65%      52.07%, 52.34%
Partition power                             44.87 mW            51.54 mW
Top's own cells and macros                  22.12 mW            25.25 mW
Top with four partitions (estimate)         201.6 mW            231.4 mW
Energy of the top per chirp (704 cycles)    1.032 uJ            1.018 uJ
==========================================  ==================  ==================

Power grows by 14.8% for 16.4% more clock, so the energy per chirp is
1.4% lower than in release 1.1. The top's clock tree buffers of release
1.1 were counted by power only; the partition's were not counted then.

4. Project checks
=================

Every project check passed on the frozen and on the ECO design. The
floorplan check passed at both levels with no listed miss (the partition
starts at 52.07% and the top at 52.34% of their rows). Scan shift passed
through 4 and 22 chains, the four-state checks passed on gates and RTL,
and both self-tests caught their bad netlists. Flat timing passed in all
four sessions of both designs (setup +0.073 ns, hold +0.028 ns fast and
+0.095 ns slow), and the clock check gave ``clk`` 2.036 / 2.302 /
2.709 ns and skew 0.673 ns over 16,422 sinks (ECO 2.037 / 2.302 /
2.709 ns, 0.673 ns), ``hclk`` 0.814 to 0.849 ns and 0.036 ns. The strict
antenna deck failed its bad input with 14 violations and found 0 at both
levels, frozen and ECO. ``make handoff-all`` wrote both packages (30 and
105 files), and each of the 24 hand-off SDC files agreed in plain
OpenSTA, with the self-test failing as it must.

Both levels' DEF of this run are byte for byte those of the working
build of run r36, on which the figures of ``runs/signoff.csv`` were
recorded.

5. Not covered
==============

Density is run by its own configurations and fails for want of fill; it
was not run on the 2.0 layouts (run r25 on 1.1). CHIRP_COUNT wrap is a
run of its own outside CI (r10). The mutants of the gated registers and
of the 160 MHz register stages that no locked bench can catch are
answered by ``make gate-proof`` and ``make stage-proof`` in CI, not by
the benches.
