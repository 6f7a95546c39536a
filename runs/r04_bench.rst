.. ==========================================================================
.. r04_bench.rst : first full testbench run on the integrated RTL
.. ==========================================================================

====================================
Run r04: Testbench on the Full RTL
====================================

1. Result
=========

The ten runs of the top-level testbench were built with Verilator from the
committed RTL (commit e890362, ``make bench``) and all pass. The workload run
gives the figures below.

=======================  ========  =======
Figure                   Measured  Limit
=======================  ========  =======
chirp_interval_cycles    704       704
latency_cycles           807       900
window_write_wait_hclk   187       200
window_read_wait_hclk    372       400
=======================  ========  =======

2. Failures on the way
======================

The first run on the integrated design failed four runs (config,
fabric_reset, reset_sweep, ahb_protocol), each on THRESHOLD reading back 24
bits. The testbench had been written for W = 14 (M = 28) before the first
synthesis set W = 12; its magnitude width and the THRESHOLD mask were set to
M = 24 and all runs passed.

In the four-state simulator every run printed BENCH PASS but exited 1,
because the delay-line macro's same-address assertion fired on the first
clock edges, before the synchronous reset had reached the random address
flops. The assertion now waits for the engine's reset.

3. Open
=======

ERROR_COUNT saturation and the 16-bit wrap of CHIRP_COUNT are not reached by
any run. Resets of both domains are started together only at one instant,
not staggered. Mutants follow in the sign-off command's mutants check.
