.. ==========================================================================
.. r14_release_runs.rst : release sign-off runs, frozen and ECO
.. ==========================================================================

==============================================
Run r14: Release Runs and the ECO
==============================================

1. Frozen design
================

Both levels were run with the release bars (``signoff run ...
--release``) on the layouts rebuilt in r11, after their figures were
recorded in runs of their own (``--record`` on the checks that give
figures). Excerpts are in ``runs/signoff/``.

==============  ================  ==========================================
Configuration   Verdict           Figures
==============  ================  ==========================================
fft_engine      SIGNOFF PASS, 30  setup +1.144 ns, hold +0.046 ns, 52.4 mW,
                                  IR 0.054%, coverage 100% and 100%
range_top       SIGNOFF PASS, 31  setup +0.177 ns, hold +0.072 ns, 236.9 mW
                                  and IR 0.094% (estimates), levels pass
==============  ================  ==========================================

2. ECO
======

``eco/blanking.tcl`` on the routed partition took 13 spare gates, added
and moved no cell and rerouted 29 nets, with no router or antenna
violation. The release run of ``fft_engine_eco`` passed 30 checks,
including equiv, rtl, frozen (7 of 7 kept) and goals, and failed only
record, since no row of its figures existed yet. The figures were then
recorded, and the second release run ended in SIGNOFF PASS with 31 checks
(excerpt in ``runs/signoff/fft_engine_eco_release.txt``). ``range_top_eco``, after its figures were recorded,
ended in SIGNOFF PASS with 32 checks, levels on the ECO partition's run
(excerpt in ``runs/signoff/range_top_eco_release.txt``).

3. Project checks
=================

==========================================  ===================  ===================
Check                                       Frozen               ECO
==========================================  ===================  ===================
Flat setup, slow, func and shift            +0.049 ns            +0.049 ns
Flat hold, slow                             +0.152 ns            +0.155 ns
Flat hold, fast                             +0.053 ns            +0.055 ns
clk insertion, both levels, slow            2.207 to 2.791 ns    2.211 to 2.791 ns
clk skew, both levels                       0.584 ns             0.580 ns
Strict antenna deck, partition and top      0 and 0 (r12)        not run
==========================================  ===================  ===================

Not run at this commit: ``make signoff`` from a clean checkout, the scan
shift and four-state simulations on the ECO netlists, and the strict
antenna deck on the ECO GDS.
