.. ==========================================================================
.. r16_release.rst : make signoff from a clean checkout, release 1.0
.. ==========================================================================

==================================================
Run r16: Clean-Checkout Sign-off, Release 1.0
==================================================

1. Setup
========

Commit 0a619b9 was cloned into an empty folder, with ``build/`` linked to
an empty cache folder, and built by one command::

    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make handoff HANDOFF_VARIANT=eco

``make signoff`` synthesized both levels, laid out the partition and the
top to GDS and views, ran the ECO stage on the routed partition and
rebuilt the ECO views of both levels, ran the four sign-off
configurations at the release bars, and then the project's own checks on
the frozen and the ECO design. It ended with status 0 after 86 minutes of
wall time at eight threads. The two hand-off targets then collected 22
files (frozen) and 97 files (ECO, with the patch, the ECO stage and its
cases). The excerpts of the sign-off output and the project's checks are in
``runs/signoff/r16/``.

2. Sign-off
===========

Every configuration ended in SIGNOFF PASS, with the lock compared. The
``record`` check found every figure equal to its recorded row, so the
layouts of this run are those of r14.

==============  ================  ============================================
Configuration   Verdict           Figures
==============  ================  ============================================
fft_engine      SIGNOFF PASS, 30  setup +1.144 ns, hold +0.046 ns, 52.4 mW,
                                  IR 0.054%, coverage 100% and 100%, mutants
                                  29 of 30 and 17 of 20
range_top       SIGNOFF PASS, 31  setup +0.177 ns, hold +0.072 ns, 236.9 mW
                                  and IR 0.094% (estimates), levels pass,
                                  mutants 27 of 30 and 18 of 20
fft_engine_eco  SIGNOFF PASS, 31  frozen 7 of 7 kept, 0 cells added, removed
                                  or moved, 29 nets rerouted, 52.4 mW
range_top_eco   SIGNOFF PASS, 32  frozen netlist, logic and clock tree kept,
                                  levels on the ECO partition's run, 237.0 mW
                                  (estimate)
==============  ================  ============================================

3. Project checks
=================

The project's checks gave the figures below on both designs.

==========================================  ===================  ===================
Check                                       Frozen               ECO
==========================================  ===================  ===================
Floorplan check, both levels                all passed           layout unchanged
Scan shift, 4 and 22 chains                 pass                 pass
Four-state reset, gates and RTL             pass                 pass
Self-tests of both (bad netlists)           caught               caught
Flat setup, slow, func                      +0.049 ns            +0.049 ns
Flat hold, slow, func and shift             +0.152 ns            +0.155 ns
Flat hold, fast, func and shift             +0.053 ns            +0.055 ns
clk insertion, both levels, slow            2.207 to 2.791 ns    2.211 to 2.791 ns
clk skew, both levels                       0.584 ns             0.580 ns
hclk insertion and skew                     0.717 to 0.853 ns,   the same
                                            0.136 ns
Strict antenna deck, partition and top      0 and 0              0 and 0
Strict antenna self-test                    14 violations        (same deck)
==========================================  ===================  ===================

The scan, four-state and strict antenna checks ran on the ECO netlists and
GDS for the first time here. Every figure of the frozen design equals that
of r14.

4. Not covered
==============

The density deck is not part of ``make signoff`` (run r17, unfilled).
CHIRP_COUNT wrap is a run of its own outside CI (r10). The survivors of
the mutant draw are traced in r15.
