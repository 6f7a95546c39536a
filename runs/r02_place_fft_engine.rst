.. ==========================================================================
.. r02_place_fft_engine.rst : first placed partition
.. ==========================================================================

======================================
Run r02: First Placed Partition
======================================

1. Setup
========

``make place-fft_engine`` at W = 12 (commit 05c4073, 8 threads): floorplan
with a core of 1,305.1 x 706.9 um, the two delay-line macros stacked at the
north edge (R0 over MX) with a 93.6 um pin channel, all signal pins on the
south edge, grid on Metal5 and TopMetal1, scan swap, global placement, scan
stitching by location, detailed placement and repair.

2. Results
==========

Timing is at the slow corner with 5% derates and the specified uncertainty,
clocks still ideal. The figures come from the stage reports.

==================================  =========
Figure                              Value
==================================  =========
Setup WNS, func                     +1.200 ns
Setup TNS, func                     0.000 ns
Setup WNS, shift                    +38.4 ns
Hold WNS, func (ideal clocks)       -0.677 ns
Utilization, core free area         54.0%
Utilization, macro pin channel      55.9%
Scan chains                         4 (806, 806, 806, 807 flops)
Instances                           22,579
==================================  =========

The worst setup paths are the macro read paths (clock to read data 5.54 ns
into the capture flops at the pins) and a twiddle multiplier sum. The hold
misses sit at the delay-line macros' data inputs, which need about 0.4 ns
of hold at the fast corner and are repaired after the clock tree.

The floorplan check passed all 14 items and failed, as intended, on a copy
of the DEF with one macro turned R90 (``macro_orientation`` and
``macro_channel``). The placed, scan-stitched netlist was proved equal to
the RTL with scan_en held at 0. The sign-off command's early run passed
sdc, constrained and exceptions on the placed DEF.

3. Open
=======

The equivalence job runs with the control rule off, because the clock
gate's enable register has no partner of its own; glitches on gated clocks
are not checked there. Clock tree, hold repair and routing follow.
