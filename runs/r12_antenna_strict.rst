.. ==========================================================================
.. r12_antenna_strict.rst : kit antenna deck, diodes only where drawn
.. ==========================================================================

==============================================
Run r12: Strict Antenna Deck on Both Levels
==============================================

1. Setup
========

The sign-off command's antenna check reads the routed database, where the
partition is an abstract without antenna areas, so it sees neither the
gates behind a partition's inputs nor the drivers behind its outputs. The
kit's KLayout deck reads the merged GDS and sees every net whole, but it
takes any diffusion on a net as protection, even a driver that only a
higher metal joins. ``make antenna-strict`` runs a copy of the kit's deck,
made at run time, in which the diode term counts only where a diode is
drawn. It reads the GDS of both levels as built at commit 1748f97 (the
flow of r11), and its count script fails on a report that lacks the
deck's rule categories.

The target's self-test draws a ``sg13g2_inv_1`` with 500 um of bare
Metal1 on its input. The deck fails it, as it must.

==================  ===========================================  ==========  =======
GDS                 Command                                      Violations  Minutes
==================  ===========================================  ==========  =======
Self-test           ``make antenna-strict-selftest``             14          0.1
fft_engine          ``make antenna-strict-fft_engine``           0           4
range_top           ``make antenna-strict-range_top``            0           8
==================  ===========================================  ==========  =======

The self-test's 14 violations are two markers of the cumulative metal
rule (Ant.b) on each of the seven metal layers, all on the one input net,
whose Metal1 stands over every later layer's count.

2. Result
=========

Neither level breaks an antenna rule in the strict form. The flow already
places ``sg13g2_antennanp`` diodes at the places where the abstract hides
the net's other end: beside each input port of each level (84 in the
partition, 181 at the top), beside each partition input pin at the top
(336), and beside each top gate that a partition output drives (94). The
flow's own antenna repair covers the rest. No fix was needed.

The deck was run once more on the unchanged layouts of r09 before the
rebuild of r11, with the same result (0 and 0). It does not check density,
which the sign-off command does not check either.
