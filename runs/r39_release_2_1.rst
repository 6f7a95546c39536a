.. ==========================================================================
.. r39_release_2_1.rst : make signoff from a clean checkout, release 2.1
.. ==========================================================================

===================================================
Run r39: Clean-Checkout Sign-off, Release 2.1
===================================================

1. Setup
========

Commit ec599e0 was cloned into an empty folder, with ``build/`` linked to
an empty cache folder on a newly installed machine of the same kind, and
built at eight threads by::

    make signoff SIGNOFF_FLAGS=--release
    make handoff-all

``make signoff`` ran from 03:10 to 07:50 (280 minutes) and ended with
status 0: both levels to GDS and views, the first ECO on the routed 2.0
partition, the second ECO on the first one's routed partition, the six
sign-off configurations at the release bars, and then the project's
checks on the frozen design and after each ECO. The hand-off variants
were built at four threads beside it once their views were written
(``make handoff HANDOFF_VARIANT=frozen`` and ``eco`` in 26 minutes,
``eco2`` in 14), and ``make handoff-all`` was then run beside the strict
antenna checks at the end of ``make signoff`` (55 seconds, status 0,
every view up to date). The commits after ec599e0 change the README,
records and documents only. The excerpts are in ``runs/signoff/r39/``.

2. Sign-off
===========

All six configurations ended in SIGNOFF PASS with ``--release``, and
``record`` found every figure within its bounds of the rows in
``runs/signoff.csv``; the rows of the two configurations of release 2.1
are those recorded in run r38.

=================  ================  ============================================
Configuration      Verdict           Figures
=================  ================  ============================================
fft_engine         SIGNOFF PASS, 30  setup +0.131 ns, hold +0.053 ns, 51.54 mW
                                     (goal 54.7), IR 0.062%
range_top          SIGNOFF PASS, 31  setup +0.098 ns, hold +0.031 ns, 231.4 mW
                                     (goal 249), own 25.25 mW (goal 30.2)
fft_engine_eco     SIGNOFF PASS, 31  frozen 7 of 7 kept, 0 cells added, removed
                                     or moved, 29 nets rerouted, 51.55 mW
range_top_eco      SIGNOFF PASS, 32  frozen netlist, logic and clock tree kept,
                                     231.5 mW, own 25.27 mW
fft_engine_eco2    SIGNOFF PASS, 31  frozen 7 of 7 kept (start: the first ECO's
                                     partition), 0 cells added, removed, resized
                                     or moved, 35 nets rerouted (bound 40),
                                     setup +0.131 ns, hold +0.053 ns, 51.58 mW,
                                     coverage 100% and 100%, mutants 28 of 30
                                     and 19 of 20
range_top_eco2     SIGNOFF PASS, 32  frozen netlist, logic and clock tree kept,
                                     setup +0.098 ns, hold +0.031 ns, 231.6 mW,
                                     own 25.27 mW, IR 0.076% (estimates),
                                     coverage 99.8% and 99.8%, mutants 26 of 30
                                     and 18 of 20, interval 704 and latency 807
                                     cycles, ``gatesim`` 24 of 24
=================  ================  ============================================

The ``gatesim`` check of ``range_top_eco2`` passed with the fixed
``clock_stop`` run, which run r38 had left unchecked (section 4 there).
The survivors are those of run r38: in the top's draw the busy terms (0,
26, 93), the lane phase (18), the feed stage's valid without reset (29)
and the bank enable held at 1 (107); in the partition's the busy terms
of the peak search and a track (27, 29, 99), each listed in
``tb/pending``.

3. DEF files against release 2.0
================================

Run r37's files were on a machine that has since been replaced, so its
DEF files could not be read again. Commit 418f0d9, the release commit of
2.0, was therefore built here beside this run, at eight threads in a
folder of its own (``make final-fft_engine final-range_top
eco-range_top``, 18 minutes), and both runs' DEF files were compared. All
four are byte for byte equal:

=====================================  ================================================================
DEF                                    SHA-256 (both runs)
=====================================  ================================================================
``fft_engine/final/fft_engine.def``    faa32625739552750c3a9f6d6009817b672e08602694de0a342477dad90b7a82
``range_top/final/range_top.def``      487dd6eb77068e76752c372ae7d1d3cbef497bd037884767985d4a399e5167b3
``fft_engine_eco/final/...def``        4054eabd6c580131a5c447025655bdc5ad83513366a1ef98b7d2dcb93a19f290
``range_top_eco/final/...def``         487dd6eb77068e76752c372ae7d1d3cbef497bd037884767985d4a399e5167b3
=====================================  ================================================================

That the rebuild of 418f0d9 equals run r37's own files rests on the
flow's repeatability at a pinned thread count (r37 found its DEF files
byte for byte those of the working build of r36), not on a comparison
with r37's files. The top's first-ECO DEF equals its frozen DEF, since that ECO
changes the partition alone. The hashes are given here so that a later
run can be compared with this one directly.

4. Release 2.0 against release 2.1
==================================

Both columns come from this run: release 2.0 from the frozen and first-ECO
configurations and checks, release 2.1 from the second ECO's. Flat
figures are those of ``make flat-timing``, ``flat-timing-eco`` and
``flat-timing-eco2``; clock figures those of the clock checks at the slow
corner.

==========================================  ========================  ========================
Figure                                      2.0 ECO                   2.1 ECO
==========================================  ========================  ========================
Sign-off setup and hold, partition          +0.131, +0.052 ns         +0.131, +0.053 ns
Sign-off setup and hold, top                +0.098, +0.031 ns         +0.098, +0.031 ns
Flat setup, ``func``, slow                  +0.073 ns                 +0.073 ns
Flat setup, out of the partitions           +1.198 ns                 +1.188 ns
Flat hold, slow and fast                    +0.095, +0.028 ns         +0.095, +0.028 ns
``clk`` insertion, both levels              2.037 / 2.302 / 2.709 ns  2.038 / 2.303 / 2.709 ns
``clk`` skew, both levels                   0.673 ns                  0.671 ns
``hclk`` insertion and skew                 0.814 to 0.849, 0.036 ns  0.814 to 0.849, 0.036 ns
Partition power                             51.55 mW                  51.58 mW
Top power (estimate), top's own share       231.5 mW, 25.27 mW        231.6 mW, 25.27 mW
Nets rerouted against the start             29 (start: frozen)        35 (start: first ECO)
Spare gates used, left                      13, 47                    13 more, 34
Cells added, removed or moved               0                         0
Chirp interval and latency                  704, 807 cycles           704, 807 cycles
==========================================  ========================  ========================

The frozen design of release 2.0 gave the figures of run r37 again
(setup +0.131 and +0.098 ns, hold +0.053 and +0.031 ns, 51.54 mW,
231.4 mW, own 25.25 mW; flat +0.073 ns, +0.095 and +0.028 ns; clock
2.036 / 2.302 / 2.709 ns, skew 0.673 ns).

5. Project checks
=================

- Gate checks: scan shift through 4 and 22 chains, the four-state checks
  on gates and RTL and both self-tests passed on the frozen netlists and
  after each ECO.
- Flat timing passed in all four sessions of each of the three designs.
- The clock checks passed: 16,422 ``clk`` sinks within 5.1 ns and
  0.7 ns in each design.
- Strict antenna deck: the self-test failed its bad input with 14
  violations, as it must; it found 0 violations at both levels on the
  frozen design and after each ECO. The four ECO runs were also made
  beside the make in folders of their own, with the same result.
- Hand-off: 30, 105 and 132 files in the frozen, first-ECO and second-ECO
  packages; each of the 36 hand-off SDC files agreed in plain OpenSTA,
  and the self-test failed its budget without a reference pin, as it
  must.
- ``make ci`` (``.ci/run``, empty HOME, eight threads) passed on a
  clean checkout of ec599e0 in 18 min 2 s beside the last antenna checks,
  and of e12db0a in 14 min 33 s on an otherwise idle machine.
- Density (``make density-eco2`` on this run's GDS, not part of ``make
  signoff``): 7 markers at the partition and 102 at the top,
  the global minimum of every metal layer and of the top's Activ and the
  local minimum of Metal2 to Metal5, as in runs r25 and r38, since
  neither level carries fill.

6. Failed or not checked
========================

- Nothing failed in ``make signoff``.
- Run r37's own DEF files could not be compared (section 3).
- Density fails for want of fill, at 2.0 and 2.1 alike; fill is left to
  the chip (integration notes, section 8.4).
- The survivors of section 2 stay listed in ``tb/pending``; the new
  ``clock_stop`` run drives the feed stage's start but does not catch
  survivor 29.
- The meaning of K against requirement 8 waits for the customer (design
  review, finding S2).
- CHIRP_COUNT wrap rests on one run outside CI (r10).
