.. ==========================================================================
.. r21_release_1_0_rebuild.rst : release 1.0 rebuilt from its own commit
.. ==========================================================================

==============================================
Run r21: Release 1.0 Rebuilt from Its Commit
==============================================

1. Setup
========

Release 1.0 must stay buildable from its commit while release 1.1 changes
the RTL, the flow and the configurations. Commit 0a619b9 was checked out
into an empty folder with an empty build folder, and both levels were
built and signed off by one command, at six threads::

    git checkout 0a619b9
    make signoff-range_top THREADS=6

The lock of this time was compared, which holds the benches and cases of
release 1.1.

2. Result
=========

Both configurations ended in SIGNOFF PASS, and the ``record`` check found
every figure equal to the row that release 1.0 recorded, so the layouts
are those of run r16.

==============  ================  ==============================================
Configuration   Verdict           Figures
==============  ================  ==============================================
fft_engine      SIGNOFF PASS, 30  setup +1.144 ns, hold +0.046 ns, 52.40 mW,
                                  IR 0.054%, mutants 29 of 30 and 17 of 20
range_top       SIGNOFF PASS, 31  setup +0.177 ns, hold +0.072 ns, 236.91 mW
                                  (estimate), of which 27.31 mW the top's own,
                                  mutants 27 of 30 and 18 of 20
==============  ================  ==============================================

Its power reports are the 1.0 columns of runs r18 and r22. The ECO
configurations were not run here; run r16 signed them off from the same
commit.
