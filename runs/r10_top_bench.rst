.. ==========================================================================
.. r10_top_bench.rst : staggered resets, counter limits, top mutants
.. ==========================================================================

==============================================
Run r10: Staggered Resets and Counter Limits
==============================================

1. Setup
========

The top-level testbench at commit 8ce3bb9 was run by the sign-off command
(``--only design,bench,coverage,mutants -j 8``, out folder
``build/signoff/h_top_mut``), and its long run by ``make bench-long``. The
sign-off command's ``gatesim`` check then ran the eleven runs on the
synthesized and the final netlist (out folder ``build/signoff/h_top_gates``).

2. Results
==========

All five checks passed. ``gatesim`` passed every run on both netlists from
three random starts and from all ones, in 79 s. The eleven sign-off runs
take the times below on the RTL.

==============  ========  ==============================================================
Run             Seconds   Change in this run
==============  ========  ==============================================================
workload        0.16
backpressure    0.23
config          0.18
cases           0.43
magnitude       0.61
framing         0.63      ERROR_COUNT to 0xFFFE, 0xFFFF, held, cleared by a core reset
core_reset      0.23
fabric_reset    0.23
reset_sweep     2.76      each reset inside the other, counter hand-over, STATUS trace
disable         0.18
ahb_protocol    0.12
total           5.7       limit 40
==============  ========  ==============================================================

``chirp_wrap`` (``make bench-long``) passed in 302 s of wall time for
33.7 million ``clk`` cycles, 65,539 chirps with every result checked and
CHIRP_COUNT read at 65,533, through 0xFFFF and after the wrap at 0, 1
and 2.

The figures of the sign-off checks compare as follows with run r09.

======================  ============  ============
Figure                  r09           r10
======================  ============  ============
Lines                   99.8%         99.8%
Branches                99.5%         99.5%
Mutants, all            26 of 30      27 of 30
Mutants, control        18 of 20      18 of 20
======================  ============  ============

3. Mutants
==========

Mutant 22 drops the set that the fabric queues on the rising edge of the
core reset. It shows only when a set is still in flight at the reset, which
then reaches the core as the only set, before a posted window write is done.
The reset sweep now posts an unchanged coefficient behind the set, starts
the core reset from the write's start, and reads STATUS in every ``hclk``
cycle. Once the reset is seen, cfg_busy must stay 1 while window_busy is
1, and the mutant fails this at nine offsets from every seed tried::

    ERROR ... offset 0: STATUS 0x00000004 6 reads after the core reset,
    set sent before the posted window write

Five mutants survive. No test at this level can catch them, for the reasons
below.

======  =============================================  ========================================================================
Number  Change                                         Reason
======  =============================================  ========================================================================
21      window macro ``A_REN`` stuck at 1              The write-through value on the output is overwritten by a read before every use, by a chirp read or a window read
106     bank ``a_enable`` stuck at 1                   The extra reads fall in idle or odd cycles, at the address already read or in the set not being read, and no capture uses them
0       ``run_q`` left out of one unit's ``busy``      The units before and after it are busy through the same cycles, so the engine's clock gate opens as before
25      ``sample_valid`` stuck at 1 in ``busy``        The engine's clock gate stays open, which costs power only, because every delay line fills from its own frame
92      peak unit ``run_q`` stuck at 1 in ``busy``     As for 25
======  =============================================  ========================================================================

Mutants 0, 25 and 92 are the clock-gate enable survivors at this level.
All three lie in the partition's gate enable and leave its results
unchanged, so no test of either level can catch them. The one mutant in a
clock gate of the top (11, a result FIFO entry) is caught by config.

4. Open
=======

``chirp_wrap`` is in no automatic check, so CHIRP_COUNT's wrap rests on
this run until it is repeated by hand. The netlists used by ``gatesim`` were
the ones in ``build/range_top`` at the time, built from the frozen RTL.
