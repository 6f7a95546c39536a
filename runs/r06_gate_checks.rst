.. ==========================================================================
.. r06_gate_checks.rst : scan shift and four-state reset simulations
.. ==========================================================================

==========================================
Run r06: Scan Shift and Reset Simulations
==========================================

1. Setup
========

``make gate-checks`` (commit 35cad09) runs the project's own gate-level
simulations on the placed netlists of both levels with the kit's cell and
SRAM models, without delays. The top runs flat, with the partition netlist
under all four engines.

2. Results
==========

Every target passed, as listed below. The whole set took 12 s.

==================  ======  ========================================================
Target              Result  Detail
==================  ======  ========================================================
scan-fft_engine     pass    4 chains of 806, 806, 806 and 807 flops, as stitched
scan-range_top      pass    22 chains: 16 through the partitions, 5 clk chains of
                            696 to 697 flops, one hclk chain of 171
xcheck-fft_engine   pass    pk_valid and report fields known from the release
xcheck-range_top    pass    smp_ready, res_valid, hreadyout, hresp known; 8 results
xcheck-rtl          pass    the same on the RTL of both levels
scan-selftest       pass    swapped scan inputs: 2 of 4 chains fail; a cut chain:
                            1 of 22 fails
xcheck-selftest     pass    a state flop without reset leaves pk_valid unknown for
                            292 cycles, or res_valid for 3,071
==================  ======  ========================================================

3. Failures on the way
======================

The first run failed two targets. In the RTL run, the delay-line macro's
same-address assertion fired on the first clock edges, because the
engines' reset is unknown until the top's synchronizer has seen two edges;
the assertion now treats an unknown reset as reset. In the partition
netlist, ``scan_out[3:1]`` stayed unknown for 230 cycles after the reset,
because the last flops of three chains have no reset. Scan outputs are test
outputs, defined in shift mode once a chain is flushed, so the check
reports them as a note at both levels.

4. Open
=======

The simulations have no delays, so shift timing rests on static timing.
Both shift clocks run at one phase. The resets are applied together from
the start, not each alone.
