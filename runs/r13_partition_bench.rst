.. ==========================================================================
.. r13_partition_bench.rst : partition bench as the partition's own bench
.. ==========================================================================

==============================================
Run r13: Partition Bench as its Own Bench
==============================================

1. Setup
========

From commit 975563a on, the partition is judged by ``fft_engine_tb`` alone, as
a release judges it, and the top's bench is no longer named in
``designs/fft_engine.json``. ``signoff run signoff/fft_engine.toml -j 8``
ran the bench at that commit with the options below.

==========================================  ===================================
Options                                     Out folder
==========================================  ===================================
``--only design,bench,coverage,mutants``    ``build/signoff/h_eng_mut``
``--only gatesim``                          ``build/signoff/h_eng_gate``
``--only power,record --record``            ``build/signoff/h_eng_pow``
``--only ir``                               ``build/signoff/h_eng_ir``
``--only bench,record --record``            ``build/signoff/h_eng_rec``
==========================================  ===================================

The layout views were those in ``build/fft_engine`` at the time of the run
(the partition rebuilt in run r11).

2. Results
==========

Every check passed. ``gatesim`` passed all eight runs on the synthesized and
the final netlist from three random starts and from all ones, in 38 s. The
runs take the times below on the RTL.

==============  ========  ========  ============================================================
Run             Seconds   Cycles    Purpose
==============  ========  ========  ============================================================
workload        0.04      8,907     power workload, latency figure
frames          0.24      115,339
config          0.41      197,037
latency         0.05      12,215
reset           0.08      39,145
rounding        0.14      29,323    twiddle and window products at the rounding point
test_mode       0.26      162,700   rst_n pulses between two edges with ``test_mode`` set
idle            0.11      57,548    frames around the partition going idle, stray samples
total           1.3                 limit 40
==============  ========  ========  ============================================================

The figures compare as follows with the top's bench, which a release would
have used until now, and with the four runs of the partition bench before
this change (out folder ``build/signoff/h_eng_base``).

=====================  ================  ===============  ===============
Figure                 Top bench (r08)   Four runs        Eight runs
=====================  ================  ===============  ===============
Lines                  100%              100%             100%
Branches               99.7%             99.7%            100%
Mutants, all           25 of 30          27 of 30         29 of 30
Mutants, control       13 of 20          16 of 20         17 of 20
Power at the workload  26.0 mW                            52.4 mW
Static IR drop         0.03%                              0.054%
=====================  ================  ===============  ===============

The power doubles because the workload run now keeps the engine at its
full rate, two frames per 704-cycle chirp (``in_first`` at one cycle in
371), where the top's workload run gave engine 0 one frame per 732 cycles
on average. The new figure and the bench's figures (``bench_cycles`` 8,907,
``bench_engine_latency_cycles`` 279) are recorded in ``runs/signoff.csv``,
and the five figures that only the top's bench produced are removed from
the partition's rows.

3. Mutants caught by the new runs
=================================

Mutants 22 and 23 change the low bits of a twiddle product:
``u_twiddle_1.common_low_q[6]`` stuck at 0 (64 less on both parts at stage
pair 1) and bit 0 of ``twiddle_re + twiddle_im`` stuck at 1 in
``u_twiddle_0`` (the real part loses Q/16384 of an LSB). Random frames move
a rounded value about once per frame, and the moved bin is one of the two
reported in about 1% of frames. The rounding run makes up frames
x(t) = u(t mod P) j^(t div P) that carry u exactly to the twiddles of one
stage pair, and chooses each u(n) so that the product's real or imaginary
part sits at the rounding point or one step below it. About 40% of the
frames aimed at the mutant's stage pair then report a different magnitude. From six seeds the run failed 6
to 10 reports for mutant 22 and 3 to 7 for mutant 23. With the default
seed::

    ERROR [report] 13279000 ns cycle 1826: frame 5 report
      got    pixel 1 down 1 count 2 bin0 140 mag0 0x027f04 bin1 60 mag1 0x015aa8
      wanted pixel 1 down 1 count 2 bin0 140 mag0 0x027be9 bin1 60 mag1 0x015aa8

Mutant 92 leaves ``out_first`` of the last butterfly's tracker without its
reset. A functional reset always gives the gated clock an edge while the
engine is held, and that edge clears the flop, so only a reset without a
clock edge can show it. In test mode ``rst_n`` reaches the flops directly
(Specification, section 8), and the test_mode run pulses it between two
edges at every cycle of a frame and its flush. The pulse that meets the
frame's first bin at the last stage leaves the flag set, and the peak search
reports a frame that was never sent::

    ERROR [latency] 283841000 ns cycle 39032: frame 22: latency 3 cycles, earlier frames 279

4. Survivors
============

Four mutants survive. A copy of the RTL and the mutated netlist were also
driven side by side with the same inputs for 3,000 segments of frames, cut
frames, stray samples, resets of 1 to 6 cycles and test-mode pulses, from
random starts and with three seeds, and no output differed for any of
them. The reasons follow.

======  =============================================  ====================================================================================
Number  Change                                         Reason
======  =============================================  ====================================================================================
29      ``square_valid_q`` stuck at 1 in the peak      The engine's clock gate stays open. Every gated register group either has its own
        search's ``busy``                              enable (report fields, peaks, frame settings) or is a pipeline or delay-line
                                                       register that a frame fills before it uses it. The delay-line address counters all
                                                       advance on the same edges, so their write-to-read distance stays at the line's depth
98      ``track_busy | square_valid_q`` stuck at 1     The same as 29
107     ``u_input.last_q`` inverted                    ``last_q`` only ends the open frame, and the open frame only adds stray samples to
                                                       the gate's enable. A frame's tracks hold the gate open through every sample, so the
                                                       gate opens at the same edges as before
109     ``u_peak.mag_valid_q`` never reset             A functional reset clears it on the first gated edge. After a test-mode pulse it gives
                                                       one candidate with stale fields, which the next frame's first candidate discards
                                                       before any report
======  =============================================  ====================================================================================

The held report fields are the one gated group whose held value reaches the
pins. Their inputs change while the gate is closed, but they load only on
``report``, whether the gate is open or not. The idle run checks
them in every cycle of gaps that carry junk and stray samples, and it
cannot see an open gate.

5. Low product bits that reach no output
========================================

A bit of weight 2^k below 2^14 moves a rounded twiddle output when the
product's fraction lies within 2^k of the rounding point, and the rounding
frames put one part of every entry there. Some bits still cannot change an
output, because they are 0 for every input:

* At T(0) and T(64) every constant has a zero low byte (16384, 0 and
  -16384), so the three low partial products are 0 at those entries.
* Where cr and ci are both multiples of 2^g, the low g bits of the entry's
  products are 0. Of the entries below T(64), T(26) and T(38) are
  multiples of 8, and T(2), T(21), T(27), T(37), T(43) and T(62) of 4.
* At T(32), cr = -ci = 11585, so the real part is 11585 (re + im). It can
  only reach one half of an LSB with re + im an odd multiple of 8192, which
  the 13-bit sum never is, so the frames come within the nearest fraction
  there.

A stuck-at-0 on such a bit is no change at those entries and reaches an
output only through the other entries of its table, which the rounding run
covers.

6. Failures on the way and open points
======================================

The first build of the bench with its model took 24 minutes and 33 MB of
C++, because Verilator copies every function into each caller. The model's
top function now carries Verilator's ``no_inline_task`` comment, and the
build takes 8 s.

The ``tb/bench.mk`` targets of the new runs were committed with 8ce3bb9.
The whole release run was not made, and the README still counts four
partition runs and a branch coverage of 99.7%. The ECO bench in ``eco/``
was not run on these runs.
