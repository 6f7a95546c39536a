.. ==========================================================================
.. r03_place_range_top.rst : first placed top level
.. ==========================================================================

==================================
Run r03: First Placed Top Level
==================================

1. Setup
========

``make place-range_top`` (commit 7302ddb, 8 threads) with the partition's
abstract from r02: the four partitions as hard macros at the corners (R0
north, MX south), the eight banks and the window macro in the spine, pins
by edge, grid on Metal5 and TopMetal1, scan swap and stitching (five clk
chains of 696 to 697 flops, one hclk chain of 171), global and detailed
placement and repair. Timing is at the slow corner with 5% derates and the
specified uncertainty, clocks ideal.

2. Runs
=======

Three problems were found and fixed in turn. The figures are setup WNS in
func.

================  ==========  ==========  ======================================
Run               Strip (um)  WNS (ns)    Worst path
================  ==========  ==========  ======================================
First             71.82       -32.427     false arc from the partition view
Abstract fixed    71.82       +0.571      bank b3 to its capture flop
Strips resized    79.38       +0.466      bank a3 to a capture flop 415 um away
Capture rows      79.38       +0.861      bank b0 to its capture flop
================  ==========  ==========  ======================================

The partition's abstract had been written without the SRAM Liberty, because
the abstract recipe expanded the corner too late. Its slow view then gave a
37 to 39 ns arc from the clock to ``pk_valid``. The recipe was fixed and all
three views written again.

The first strip height counted the ends of the bank rows twice and ignored
the rows lost at each pin edge. The strips were sized again from the
netlist's area at 52%, including scan flops and the expected hold padding.

The placer pulled the bank read capture flops up to 415 um towards the
engine pins, which put the wire on the 5.5 ns read path. Each bank's 48
capture flops are now held in four rows along its pin edge.

3. Result
=========

The final figures of this run are the following.

=====================================  ==============================
Figure                                 Value
=====================================  ==============================
Die                                    2,752.32 x 1,863.54 um (1.48:1)
Channel between partitions             90.48 um
Spine, strips                          396.90 um, 79.38 um each
Setup WNS, func / shift                +0.861 ns / +36.433 ns
Setup TNS                              0
Hold WNS, func (ideal clocks)          -0.521 ns at the bank data inputs
Utilization, free area                 51.5% at start, 56.9% after repair
Utilization, north / south strip       53.1% / 52.3%
Utilization, north / south channel     62.0% / 57.5%
=====================================  ==============================

The capture flops to engine feed flops have +4.77 ns and the feed flops to
the engine pins +5.85 ns. The floorplan check of the top passes.

4. Open
=======

The kit's 256x48 view gives ``A_DOUT`` a maximum capacitance that no cell
meets, so repair buffers every read data pin (about 0.27 ns). Metal5 straps
are used over the SRAMs only, because straps parallel to the rails in the
strips stopped the grid builder (PDN-0179); the partitions' TopMetal1
straps join the SRAM grid instead of strip straps. The joins into the
partitions' supply pins are not yet checked by DRC. Logic spreads into both
channels beyond the fabric block at the north end.
