.. ==========================================================================
.. r08_signoff_fft_engine.rst : whole sign-off run of the partition
.. ==========================================================================

=========================================
Run r08: Sign-off of the Partition
=========================================

1. Result
=========

The whole sign-off run of ``fft_engine`` (``signoff run
signoff/fft_engine.toml --record``, 12 cores, about 16 minutes) on the
routed partition of commit f988736 ends in **SIGNOFF PASS**: 28 checks pass,
and frozen, rebuilt, levels, goals, faults and record have nothing to judge.
Its figures are recorded in ``runs/signoff.csv``, and the report's lines
are kept in ``runs/signoff/fft_engine_full.txt``.

==========================  ================================
Figure                      Value
==========================  ================================
Setup slack (worst mode)    +1.041 ns
Hold slack (worst mode)     +0.056 ns
Power at the workload       26.0 mW
Static IR drop              0.03% per rail
Synthesized cells           20,671
Die                         953,530 um2
Cell area                   394,450 um2
Wire length                 0.81 m
==========================  ================================

2. Failures on the way
======================

The first whole run (r05, before the fixes below) failed four checks. The
crossings check had no entry for ``rst_n`` into the partition's reset
synchronizer; the configuration now lists it, with a separate entry for
the test-mode bypass. Gate-level simulation failed from random starts,
first on RTL state assertions of the top that judged the state before the
first reset, then on THRESHOLD keeping a random value because its reset
had no edge in simulation; the assertions were removed and the testbench's
resets now fall after power-up. The mutants check reached 83.3% of 30 and
65% of 20; the partition-level testbench, run as the partition's extra
bench, raised it to 27 of 30 and 16 of 20. The record check had no row,
which this run wrote.

3. Open
=======

The SPEF corners are one extraction with capacitance scaled by 1.12 and
0.88. The kit's stricter antenna deck was not run. The equivalence to the
RTL rests on random cycles for 461 of 10,315 compare points of the peak
search's squares.
