.. ==========================================================================
.. r38_symmetric_blanking.rst : second ECO, symmetric leakage blanking
.. ==========================================================================

=====================================================
Run r38: Symmetric Leakage Blanking, Working Build
=====================================================

1. Setup
========

Release 2.1 blanks the mirrored bins on both sides of zero range
(Interface specification, section 4.5). The change is a second ECO on the
routed partition of the first ECO of release 2.0 (Specification, section
18). This run built it in the working build of release 2.0, whose frozen
and first-ECO DEF files are byte for byte those of the clean release run
r37, at eight threads, from the commits f717e09 to the record commit
named in the README. It is not a clean-checkout release run.

2. ECO stage
============

``eco/symmetric.tcl`` read the first ECO's final database, took 13 free
spare gates by query (groups 1, 4 and 2, as the Specification's section
18.2 lists them), moved the first ECO's bin inputs to the raw bin and
routed the 35 touched nets again. The stage took 6 seconds::

    eco: 13 spare gates used, 35 nets touched
        Completing 100% with 0 violations.
    eco: 0 antenna nets after routing
    extracted, slow  setup 0.073 tns 0.000 hold 0.217 tns 0.000
    extracted, fast  setup 1.284 tns 0.000 hold 0.121 tns 0.000

The first attempt stopped at the stage's own check, because the raw and
the mirrored bit 0 are one net (negation keeps bit 0) and the check took
the unchanged pin for a missed one. The check now skips that bit.

The longest new path runs from ``mag_bin_q[4]`` through groups 2, 4, 2,
4, 0 and 1 to ``cand_above_q``. It met by +1.126 ns on the global routes
and by +0.659 ns on the extracted layout at the slow corner, against a
budget of 0.5 ns. The extracted wire cost 0.5 ns more than the estimate,
as the independent review of the plan had warned (design review, finding
S1).

3. Sign-off
===========

=================  ================  ==============================================
Configuration      Verdict           Figures
=================  ================  ==============================================
fft_engine_eco2    SIGNOFF PASS, 30  frozen 7 of 7 kept, 0 cells added, removed or
                                     moved, 35 nets rerouted (bound 40), setup
                                     +0.131 ns, hold +0.053 ns, 51.58 mW (goal
                                     54.7), coverage 100% and 100%, mutants 28 of
                                     30 and 19 of 20
range_top_eco2     30 of 31 passed,  see section 4
                   gatesim fixed
=================  ================  ==============================================

Both runs wrote their figures to ``runs/signoff.csv`` with ``--record``.
The partition's survivors are the busy terms of the peak search and a
track (``square_valid_q``, ``run_q``), which only keep clock gates open,
as in every earlier draw.

4. Top
======

``range_top_eco2`` passed 30 checks, with ``levels`` on the partition's
run: the frozen netlist, logic and clock tree kept, 0 cells added,
removed or resized, setup +0.098 ns, hold +0.031 ns, 231.6 mW (goal 249),
the top's own share 25.27 mW (goal 30.2), IR drop 0.076% (estimates),
coverage 99.8% and 99.8%, mutants 26 of 30 and 18 of 20. Its survivors
are of the kinds that ``tb/pending`` lists: the busy terms (0, 26, 93),
the lane phase (18), the feed stage's valid without reset (29) and the
bank enable held at 1 (107). The run took 71 minutes, most of them in
the C++ builds of the top bench, whose tests become one function of
about 400,000 lines.

Its ``gatesim`` check failed on the new ``clock_stop`` run, in the
synthesized netlist from seeds 1 and 3 and from all ones, and in the
final netlist from all ones::

    ERROR 100000 ns cycle 1: unexpected result 45f884b3d13aa9e1 pixel 2 ...

The run turned its checks on while the clock was held in reset, before
the reset had reached the core, so the random start of the netlist's
registers showed as results. The run now turns its checks on once the
clock has carried the reset into the core. ``make eco2-bench`` passed 20
of 20 runs again. A whole sign-off run of the top on the fixed bench
was at its ``gatesim`` check when the machine of the working build was
replaced, and its result was lost with the build; the clean-checkout
release run is the first to run that check on the fixed bench.

5. Project checks
=================

On the netlists and layouts of the change (excerpts in
``runs/signoff/r38/`` and ``runs/flat/``):

- Flat timing passed in all four sessions: setup +0.073 ns, hold
  +0.095 ns slow and +0.028 ns fast, the figures of release 2.0. The new
  class "clock-gate enables" met by +1.768 ns of setup and +0.297 ns of
  hold at the fast corner.
- Clock: 2.038 / 2.303 / 2.709 ns over 16,422 sinks, skew 0.671 ns.
- Scan shift through 4 and 22 chains, the four-state checks and their
  self-tests passed.
- The strict antenna deck found 0 violations at both levels.
- Density (``make density-eco2``): 7 markers at the partition and 102 at
  the top, the global minimum of every metal layer and of the top's Activ
  and the local minimum of Metal2 to Metal5, as in run r25.
- The partition's Liberty views moved by at most 0.013 ns against those
  of release 2.0 (``scan_out[3]`` at the slow corner), and its LEF is
  unchanged.

6. Tests
========

``make eco2-bench`` passed 20 of 20 runs (12 of the top bench, 8 of the
partition bench) in 2 min 39 s, and the patched model's self-test 41
tests. The new checks fail on the first ECO's RTL:

- partition ``frames``: 223 errors, 87 in ``symmetric`` and 90 in
  ``symmetric1``, for example a leak at mirrored bins 255 and 254 with
  K = 3 where bin 40 was wanted;
- top ``cases`` and ``config``: the first result of a chirp with a peak
  at mirrored bin 254 or 251 that K blanks;
- on copies of the patched RTL with the two faults of finding S3, the
  sweep failed at every frame of bin 240 or of bin 128.

The ``clock_stop`` run drives a functional start with the clock held
through reset and test-mode resets with the clock held. It passes on a
copy of the RTL whose feed-stage valid has no reset, so that mutant stays
a survivor, traced in ``tb/pending`` to the slot register that the next
report overwrites.

7. Not checked here
===================

- The clean-checkout run of ``make signoff SIGNOFF_FLAGS=--release`` of
  release 2.1 and the comparison of its DEF files with those of run r37.
- The sign-off command's own build of the top bench takes about twenty
  minutes for the change's top bench, whose tests become one function of
  about 400,000 lines, against two for the frozen bench. CI therefore
  runs the change's benches in the project's own build.
