.. ==========================================================================
.. r18_partition_lanes.rst : partition with its register delay lines in lanes
.. ==========================================================================

=================================================
Run r18: Partition with Register Lines in Lanes
=================================================

1. Change
=========

The power report of release 1.0 (run r16) put 12.0 mW of the partition's
52.4 mW in the register delay lines, because every flop of a line was
clocked in every engine cycle. The lines of 32 and 16 words now shift in
four lanes and those of 8 and 4 words in two, each lane behind its own
clock gate, as the Specification describes in section 16.2. The two SRAM
lines' write registers lost their 8 constant bits (section 16.4). The
partition was laid out at commit efd63b2 with the core held at the release
1.0 outline, and signed off on the working build with
``signoff run signoff/fft_engine.toml``.

2. Power
========

The table gives the workload power by unit at the typical corner, summed
from the sign-off power report by ``scripts/power_by_unit.py``. The 1.0
column comes from a rebuild of commit 0a619b9, which gave r16's 52.40 mW
again.

=================================  ============  ============
Unit                               1.0 (mW)      1.1 (mW)
=================================  ============  ============
SRAM macros                        15.92         15.92
Register delay lines               12.04         4.57
Other logic                        7.95          8.13
Twiddle units                      5.45          5.52
Clock tree buffers                 5.36          4.79
Butterflies                        2.07          2.14
Peak search                        1.55          1.55
SRAM delay-line registers          1.18          1.12
Repair buffers and delay cells     0.88          1.13
Total                              52.40         44.87
=================================  ============  ============

The register lines by depth came out as derived in section 16.2 within
0.1 mW.

======  ==========  ==========  ==============  ================
Depth   K           1.0 (mW)    1.1 (mW)        Derived (mW)
======  ==========  ==========  ==============  ================
32      4           6.46        1.91            1.80
16      4           3.01        0.97            0.94
8       2           1.42        0.80            0.78
4       2           0.66        0.39            0.40
2       1           0.33        0.33            0.33
1       1           0.16        0.16            0.16
======  ==========  ==========  ==============  ================

The clock tree has 911 buffers against 597, because each lane gate drives
a small tree of its own, but they take 0.57 mW less, since the lanes' trees
toggle in one cycle of two or four. Other logic gained 0.18 mW from the
output multiplexers.

3. Area and timing
==================

Sign-off figures of the partition, 1.0 against 1.1:

==================================  ================  ================
Figure                              1.0 (r16)         1.1 (r18)
==================================  ================  ================
Cells after synthesis               20,671            20,923
Starting utilization of the rows    52.01%            52.22%
Cell area, routed                   394,329 um2       399,914 um2
Wire length                         806,414 um        945,557 um
Setup, slow corner                  +1.144 ns         +1.062 ns
Hold, all corners and modes         +0.046 ns         +0.067 ns
Static IR drop                      0.054%            0.063%
Workload power                      52.40 mW          44.87 mW
==================================  ================  ================

The wire length grew by 17%, because each lane's last word runs to the
output multiplexer and the line's input to every lane. The partition's
clock insertion grew as well: its timing view gives 1.28 to 1.47 ns from
the clock pin to the sinks at the slow corner, against 1.15 to 1.27 ns,
because the lane flops sit behind a second gate.

4. Checks
=========

Every check of the configuration passed except ``record``, whose figures
are those of 1.0 until the release records them: power, wire length and
the excepted endpoints (508 against 496, the lanes' scan paths) moved. The
bench, coverage (100% of lines and branches), gate-level runs, equivalence
and rtl checks passed. The mutant draw caught 27 of 30 and 19 of 20. No
mutant of the lanes survived; the survivors are the busy terms of the
peak search and of the last butterfly's tracker, of the kinds traced in
r15. ``make line-proof`` proved every line equal to the shift register of
its depth (22 proofs, 59 s). The floorplan check passed, with the start at
52.22%, placed at 54.19% and routed at 56.32%.

A first layout at commit f38399d let the core follow the cell area, as the
floorplan had done since r02. The die came out 2.4 um wider and broke the
locked die-area goal (955,270 against 953,600 um2), so the core is now
held at the 1.0 outline.
