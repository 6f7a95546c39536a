.. ==========================================================================
.. r41_release_2_2.rst : make signoff from a clean checkout, release 2.2
.. ==========================================================================

===================================================
Run r41: Clean-Checkout Sign-off, Release 2.2
===================================================

1. Setup
========

Commit 2576a25 was cloned into an empty folder, with ``build/`` linked to
an empty cache folder, and built at eight threads by::

    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make density-fft_engine
    make density-range_top

``make signoff`` ran from 16:35 to 17:07 (32 minutes) and ended with
status 0: both levels to GDS and views, the two sign-off configurations
at the release bars, and then the project's checks on the result. The
hand-off and density runs followed in the same folder. The commits after
2576a25 change the README, records and documents only. The excerpts are
in ``runs/signoff/r41/`` and ``runs/flat/``.

Two earlier clean runs were stopped. The first, of f349b07, signed off
both levels, but its top bench still sat in one initial block, whose C++
build took about 16 minutes in each of the command's bench, coverage and
mutant builds (994 s for the bench check in CI). The second, of 1939b8e
with the bench split by run, signed off both levels and passed flat
timing and the clock check, but ``make ci`` on the same commit stopped at
the partition's placed timing report of ``shift`` mode, which ``make
signoff`` does not build (section 5). Both gave the DEF files of this run.

2. Sign-off
===========

Both configurations ended in SIGNOFF PASS with ``--release``, and
``record`` found every figure within its bounds of the rows that the
working build wrote (run r40).

=================  ================  ============================================
Configuration      Verdict           Figures
=================  ================  ============================================
fft_engine         SIGNOFF PASS, 30  setup +0.177 ns, hold +0.064 ns, 51.75 mW
                                     (goal 54.7), IR 0.060%, coverage 100% and
                                     100%, mutants 28 of 30 and 18 of 20,
                                     ``gatesim`` 16 of 16
range_top          SIGNOFF PASS, 31  setup +0.062 ns, hold +0.059 ns, 232.0 mW
                                     (goal 249), own 25.02 mW (goal 30.2), IR
                                     0.079% (estimates), coverage 99.8% and
                                     99.8%, mutants 26 of 30 and 18 of 20,
                                     interval 704 and latency 807 cycles,
                                     ``gatesim`` 24 of 24
=================  ================  ============================================

The survivors are those listed in ``tb/pending``: in the partition's draw
the busy terms (27, 29 and 98) and the reset value of ``u_input.last_q``
(109), in the top's draw the busy terms (0, 26 and 93), the lane phase
(18), the feed stage's valid without reset (29) and the bank enable held
at 1 (107).

3. Layouts
==========

The partition's DEF is byte for byte that of the working build of run r40
and of both stopped runs. The top's DEF is that of both stopped runs, and
differs from the working build's from ``13_clock_repair`` on, where a
clock arrival at the fast corner came out 1 ps apart on the same database
and views.

=====================================  ================================================================
DEF                                    SHA-256
=====================================  ================================================================
``fft_engine/final/fft_engine.def``    da91dced737d963a062a47783c5346dd96848fe653f00528b03108bdb8e9ffc9
``range_top/final/range_top.def``      ed660ea0605d680f1a0c2af0887381b006dbc9515e526dcc662fb65ffee3e7e3
=====================================  ================================================================

4. Project checks
=================

- Floorplan check: all items pass at both levels; the partition starts at
  52.20% and the top at 52.34% of their rows.
- Gate checks: scan shift through 4 and 22 chains, the four-state checks
  on gates and RTL, and both self-tests passed (7 targets).
- Flat timing passed in all four sessions: setup +0.029 ns at the slow
  corner (inside the top), hold +0.209 ns slow and +0.060 ns fast. The
  core reset's paths through the clear arcs reach 235 SRAM pins and meet
  by +1.500 ns of setup at the slow corner and +0.575 ns of hold at the
  fast corner; the paths from ``rst_n`` in ``shift`` meet by +42.725 ns.
- Clock check: 16,424 ``clk`` sinks at 2.107 / 2.315 / 2.698 ns, skew
  0.591 ns; 171 ``hclk`` sinks at 0.733 / 0.830 / 0.893 ns, skew 0.161 ns.
- Strict antenna deck: the self-test failed its bad input with 14
  violations, as it must; 0 violations at both levels.
- Hand-off: 30 files, and each of the 12 hand-off SDC files agreed in
  plain OpenSTA; the self-test failed its budget without a reference pin,
  as it must.
- Density: the partition gives 7 markers, the global minimum of every
  metal layer, and the top 102 (the global minimum of Activ and every metal layer, and the local
  minimum of Metal2 to Metal5 in 22 to 24 windows), for want of fill.
- ``make ci`` (``.ci/run``, empty HOME, eight threads) passed on a clean
  checkout of 2576a25 in 10 min 41 s, beside this run, and in 8 min 29 s on a second clean checkout
  beside the density runs alone. A clean checkout of aaeec50, the README
  commit of this release, passed in 7 min 56 s on an otherwise idle
  machine.

5. Release 2.1 against release 2.2
==================================

The release 2.1 column is run r39, the release 2.2 column this run.

==========================================  ========================  ========================
Figure                                      2.1 (r39)                 2.2 (r41)
==========================================  ========================  ========================
Sign-off setup and hold, partition          +0.131, +0.053 ns         +0.177, +0.064 ns
Sign-off setup and hold, top                +0.098, +0.031 ns         +0.062, +0.059 ns
Flat setup, ``func``, slow                  +0.073 ns                 +0.029 ns
Flat hold, slow and fast                    +0.095, +0.028 ns         +0.209, +0.060 ns
Core reset to the SRAM pins                 not timed                 +1.500, +0.575 ns
``clk`` insertion, both levels              2.038 / 2.303 / 2.709 ns  2.107 / 2.315 / 2.698 ns
``clk`` skew, both levels                   0.671 ns                  0.591 ns
Partition power                             51.58 mW                  51.75 mW
Top power (estimate), top's own share       231.6 mW, 25.27 mW        232.0 mW, 25.02 mW
Cells of the partition and the top          20,636 (a) and 6,747      20,801 and 6,729
Chirp interval and latency                  704, 807 cycles           704, 807 cycles
Spare gates free                            34                        60
==========================================  ========================  ========================

(a) The patched partition's synthesis; the layout of release 2.1 kept
the cells of release 2.0.

6. Not run or unchecked
=======================

``make ci`` first stopped on 1939b8e at the partition's placed report in
``shift`` mode: the synchronizer's first stage samples ``rst_n`` since the
engine asserts its reset on a clock edge, and in ``shift`` mode ``rst_n``
has no input delay, so the flow's constraint check named its D pin
unconstrained. The partition's settings excuse that pin as the top's do
for its own first stage (2576a25). ``make signoff`` builds no placed
report, so the release runs had not seen it.
