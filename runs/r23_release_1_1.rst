.. ==========================================================================
.. r23_release_1_1.rst : make signoff from a clean checkout, release 1.1
.. ==========================================================================

==================================================
Run r23: Clean-Checkout Sign-off, Release 1.1
==================================================

1. Setup
========

Commit 34dff7e was cloned into an empty folder, with ``build/`` linked to
an empty cache folder, and built by two commands at eight threads::

    make signoff SIGNOFF_FLAGS=--release
    make handoff-all

``make signoff`` synthesized both levels, laid out the partition and the
top to GDS and views, ran the ECO stage on the routed 1.1 partition and
rebuilt the ECO views of both levels, ran the four sign-off
configurations at the release bars with the power goals, and then the
project's own checks on the frozen and the ECO design. It ran from 03:07
to 04:33 and stopped with status 2 after the fourth configuration, which
missed its mutant bar (section 2), so the project's checks were then run
on the same build by their own targets, on the frozen design. ``make
handoff-all`` then wrote and checked the hand-off packages. A first
attempt on the layouts of commit 596c017, which equal these, wrote 23 of
the 24 hand-off SDC files and found each equal in plain OpenSTA, with the
self-test failing on 47 ports, before it was stopped. The excerpts of the sign-off output and the project's checks
are in ``runs/signoff/r23/``, and the flat timing and clock excerpts in
``runs/flat/``.

A first attempt at commit 596c017 passed ``fft_engine`` and failed only
the ``record`` check of ``range_top``: the top's own power, a goal figure
added after the record runs had left the goals out, had no recorded row.
Both top configurations recorded it (commit 34dff7e), and the run was
started again from a clean checkout.

2. Sign-off
===========

Three configurations ended in SIGNOFF PASS, with the lock compared and
the power goals in, and the ``record`` check found every figure within its
bounds of the rows recorded on the working build. ``range_top_eco`` passed
31 checks and failed ``mutants``: its draw caught 25 of 30 against the bar
of 26. The RTL of release 1.1 moved the draw, and two of its five
survivors are new. Mutant 18 inverts bit 1 of the phase increment of one
lane line, so that the phase visits the lanes in the order 0, 3, 2, 1.
Every lane still shifts once in four cycles and each word leaves its lane
32 cycles after it entered, so the output is unchanged and no test can
catch it. Mutant 8 holds bit 7 of ``common_low_q`` of the first twiddle
unit at 1, which moves that unit's output by one LSB only where the
product lies within 128 units of 2^-14 of a rounding step, and the later
stages' rounding mostly absorbs it. The benches are locked in this
release, so both stay listed in ``tb/pending`` and the configuration is
not signed off at the release bars.

==============  ================  ============================================
Configuration   Verdict           Figures
==============  ================  ============================================
fft_engine      SIGNOFF PASS, 30  setup +1.062 ns, hold +0.067 ns, 44.87 mW
                                  (goal 47.0), IR 0.063%, coverage 100% and
                                  100%, mutants 28 of 30 and 19 of 20
range_top       SIGNOFF PASS, 31  setup +0.289 ns, hold +0.076 ns, 205.6 mW
                                  (goal 214) and IR 0.077% (estimates),
                                  own 26.16 mW, levels pass, coverage 99.8%
                                  and 99.5%, mutants 26 of 30 and 18 of 20
fft_engine_eco  SIGNOFF PASS, 31  frozen 7 of 7 kept, 0 cells added, removed
                                  or moved, 29 nets rerouted, 44.88 mW
range_top_eco   SIGNOFF FAIL, 31  frozen netlist, logic and clock tree kept,
                of 32 passed      205.7 mW (estimate), own 26.17 mW, mutants
                                  25 of 30 (bar 26) and 18 of 20
==============  ================  ============================================

3. Against release 1.0
======================

The table compares the figures by unit with release 1.0 (run r16). The
partition's power by unit is that of runs r18 and r21, whose layouts this
run rebuilt with the same figures.

==========================================  ==================  ==================
Figure                                      1.0 (r16)           1.1 (r23)
==========================================  ==================  ==================
Partition, SRAM macros                      15.92 mW            15.92 mW
Partition, register delay lines             12.04 mW            4.57 mW
Partition, clock tree buffers               5.36 mW             4.79 mW
Partition, twiddle units                    5.45 mW             5.52 mW
Partition, other units and logic            13.63 mW            14.07 mW
Partition, total                            52.40 mW            44.87 mW
Top, clock tree buffers                     4.72 mW             3.69 mW
Top, repair buffers and delay cells         1.81 mW             1.76 mW
Top, flops, SRAMs and logic                 20.77 mW            20.71 mW
Top, own total                              27.30 mW            26.16 mW
Top with four partitions (estimate)         236.9 mW            205.6 mW
Partition cells after synthesis             20,671              20,923
Partition starting utilization              52.01%              52.22%
Top starting utilization                    51.43%              51.43%
Partition setup, hold                       +1.144, +0.046 ns   +1.062, +0.067 ns
Top setup, hold                             +0.177, +0.072 ns   +0.289, +0.076 ns
Flat setup, slow                            +0.049 ns           +0.235 ns
Flat hold, fast and slow                    +0.053, +0.152 ns   +0.069, +0.146 ns
clk insertion over both levels, slow        2.207 to 2.791 ns   2.223 to 2.764 ns
clk skew over both levels                   0.584 ns            0.541 ns
==========================================  ==================  ==================

4. Project checks
=================

The project's checks passed on the frozen design of this build. The
floorplan check passed at both levels apart from the top's listed miss
(51.43% of its rows at the floorplan). Scan shift passed through 4 chains
in the partition and 22 at the top, the four-state reset check passed on
gates and RTL, and both self-tests caught their bad netlists. Flat timing
passed in all four sessions, with setup +0.235 ns and hold +0.069 ns at
the fast corner and +0.146 ns at the slow one, and the clock check gave
``clk`` insertion 2.223 / 2.357 / 2.764 ns and skew 0.541 ns over 16,366
sinks, ``hclk`` 0.793 to 0.823 ns and 0.029 ns. The strict antenna deck's
self-test found its 14 violations.

The ECO design's project checks did not run in ``make signoff``, which
stopped before them, and the strict antenna deck was still running when
this record was first written. Both were then run on the same build by
their own targets. The ECO design passed scan shift (4 and 22 chains), the
four-state checks of gates and RTL with both self-tests, flat timing in
all four sessions (setup +0.235 ns, hold +0.069 ns at the fast corner and
+0.146 ns at the slow one), and the clock check (``clk`` 2.224 to
2.764 ns, skew 0.541 ns). The strict antenna deck found 0 violations in
the GDS of both levels, frozen and ECO. The lines are at the end of
``runs/signoff/r23/project_checks.txt``.

5. Not covered
==============

The density rules are run through the sign-off command by ``make
density``, outside ``make signoff``, and fail on both levels until the
chip inserts fill (run r20, release 1.0 layouts, whose metal densities
the change barely moves). CHIRP_COUNT wrap is a run of its own outside CI
(r10). The top's own share of 26.16 mW and the top's starting utilization
of 51.43% are listed misses in ``tb/pending``.
