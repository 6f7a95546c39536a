.. ==========================================================================
.. r09_signoff_range_top.rst : whole sign-off run of the top level
.. ==========================================================================

=========================================
Run r09: Sign-off of the Top Level
=========================================

1. Result
=========

The whole sign-off run of ``range_top`` (``signoff run
signoff/range_top.toml --record``, 13 cores, about 20 minutes) on the
routed top of commit 0bf8c84, with the partition of run r08, ends in
**SIGNOFF PASS**: 30 checks pass, including levels, DRC and LVS, and
frozen, rebuilt, faults and record have nothing to judge. Its figures are
in ``runs/signoff.csv`` and the report's lines in
``runs/signoff/range_top_full.txt``. The project's own flat checks were
run on the same files (``make flat-timing clock-report``); their verdict
lines are in ``runs/flat/``.

=============================================  ==============================
Figure                                         Value
=============================================  ==============================
Setup slack, top (partition by its views)      +0.203 ns
Hold slack, top (partition by its views)       +0.005 ns
Flat setup, slow, func                         +0.182 ns
Flat hold, fast                                +0.073 ns
clk insertion, both levels, slow               2.015 / 2.150 / 2.548 ns
clk skew, both levels                          0.533 ns
hclk insertion and skew                        0.656 to 0.838 ns, 0.182 ns
Power at the workload (estimate)               131.3 mW
Static IR drop (estimate)                      0.08% per rail
Die                                            2,752.32 x 1,867.32 um
Cell area of the top                           336,090 um2
=============================================  ==============================

The power and IR drop figures take the partitions' power from their timing
views, so they are estimates.

2. Failures on the way
======================

The first whole run (commit f988736) failed structure, crossings and rtl
on the configuration: the unused AHB bits had no allowance, the
crossings had no entries, and the design description called the fabric
reset synchronous. All three were mended in the configuration. Its LVS and
levels checks waited for the partition's own passing run (r08). Its DRC
found 4,561 NW.b1 markers (p-well width between n-wells under 1.8 um)
along the line where the two bank rows abutted; the rows now stand 4.4 um
apart. The new routes left one clock net with a TopMetal1 spacing marker
and one capture net at an antenna ratio of 200.15 of 200, which a second
pass of the marked-net step cleared.

3. Open
=======

The top's hold slack at the bank inputs is 5 ps. The density rules were
not checked by the sign-off command, and the kit's stricter antenna deck
was not run. The SPEF corners are one extraction with scaled capacitance.
