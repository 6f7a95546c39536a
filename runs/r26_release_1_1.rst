.. ==========================================================================
.. r26_release_1_1.rst : make signoff from a clean checkout, release 1.1
.. ==========================================================================

===================================================
Run r26: Clean-Checkout Sign-off, Release 1.1
===================================================

1. Setup
========

Commit c70e2d3 was cloned into an empty folder, with ``build/`` linked to
an empty cache folder, and built at eight threads by::

    make signoff SIGNOFF_FLAGS=--release
    make handoff-all

``make signoff`` ran from 06:36 to 09:09 (153 minutes) and ended with
status 0: both levels to GDS and views, the ECO on the routed 1.1
partition, the four sign-off configurations at the release bars with the
power goals and the top's own share, and then the project's checks on the
frozen and the ECO design. ``make handoff-all`` ran beside it at six
threads once the ECO views were built (21 minutes). The strict antenna
deck on the ECO GDS was also run once more beside the make in a folder of
its own, with the same result. The excerpts are in ``runs/signoff/r26/``,
and the flat timing and clock excerpts in ``runs/flat/``.

A first start at commit abf7ad1 was stopped after three minutes, because
``tb/pending`` still held the ECO top's mutant row, which the gated top's
draw no longer needs and which the mutants check would have failed.

2. Sign-off
===========

All four configurations ended in SIGNOFF PASS, and ``record`` found every
figure within its bounds of the rows recorded in run r24.

==============  ================  ============================================
Configuration   Verdict           Figures
==============  ================  ============================================
fft_engine      SIGNOFF PASS, 30  setup +1.062 ns, hold +0.067 ns, 44.87 mW
                                  (goal 47.0), IR 0.063%, coverage 100% and
                                  100%, mutants 28 of 30 and 19 of 20
range_top       SIGNOFF PASS, 31  setup +0.162 ns, hold +0.051 ns, 201.6 mW
                                  (goal 214), own 22.12 mW (goal 26), IR
                                  0.102% (estimates), coverage 99.8% and
                                  99.5%, mutants 27 of 30 and 18 of 20
fft_engine_eco  SIGNOFF PASS, 31  frozen 7 of 7 kept, 0 cells added, removed
                                  or moved, 29 nets rerouted, 44.88 mW
range_top_eco   SIGNOFF PASS, 32  frozen netlist, logic and clock tree kept,
                                  201.7 mW, own 22.13 mW, mutants 26 of 30
                                  and 18 of 20
==============  ================  ============================================

Two mutants of each top draw were set aside by the command's rule for
RAM pins and redrawn. The survivors are those listed in ``tb/pending``.

3. Against release 1.0
======================

The table compares the figures with release 1.0 (run r16) and the first
cut of release 1.1 (run r23).

==========================================  ==================  ==================  ==================
Figure                                      1.0 (r16)           1.1 first (r23)     1.1 (r26)
==========================================  ==================  ==================  ==================
Partition, total                            52.40 mW            44.87 mW            44.87 mW
Top, clock tree buffers                     4.72 mW             3.69 mW             2.98 mW
Top, repair buffers and delay cells         1.81 mW             1.76 mW             1.81 mW
Top, bank ports, feeds and rows (flops)     6.66 mW             6.66 mW             3.19 mW
Top, own total                              27.30 mW            26.16 mW            22.12 mW
Top with four partitions (estimate)         236.9 mW            205.6 mW            201.6 mW
Top cells after synthesis                   6,581               6,581               6,617
Top starting utilization                    51.43%              51.43%              51.65%
Top setup, hold                             +0.177, +0.072 ns   +0.289, +0.076 ns   +0.162, +0.051 ns
Flat setup, slow                            +0.049 ns           +0.235 ns           +0.064 ns
Flat hold, fast and slow                    +0.053, +0.152 ns   +0.069, +0.146 ns   +0.059, +0.101 ns
clk insertion over both levels, slow        2.207 to 2.791 ns   2.223 to 2.764 ns   2.258 to 2.744 ns
clk skew over both levels                   0.584 ns            0.541 ns            0.486 ns
==========================================  ==================  ==================  ==================

The bank ports', feeds' and rows' flops of release 1.0 are taken as in
r23, whose top RTL was that of 1.0.

4. Project checks
=================

Every project check passed on the frozen and on the ECO design. The
floorplan check passed at both levels with no listed miss (the partition
starts at 52.22% and the top at 51.65% of their rows). Scan shift passed
through 4 and 22 chains, the four-state checks passed on gates and RTL,
and both self-tests caught their bad netlists. Flat timing passed in all
four sessions of both designs (setup +0.064 ns, hold +0.059 ns fast and
+0.101 ns slow), and the clock check gave ``clk`` 2.258 / 2.385 /
2.744 ns and skew 0.486 ns over 16,374 sinks, ``hclk`` 0.804 to 0.831 ns
and 0.028 ns. The strict antenna deck failed its bad input with 14
violations and found 0 at both levels, frozen and ECO. ``make
handoff-all`` wrote both packages, and each of the 24 hand-off SDC files
agreed in plain OpenSTA, with the self-test differing on 47 report rows.

5. Not covered
==============

Density is run by its own configurations (run r25) and fails for want of
fill. CHIRP_COUNT wrap is a run of its own outside CI (r10). The mutants
of the gated registers that no locked bench can catch are answered by
``make gate-proof`` in CI, not by the benches.
