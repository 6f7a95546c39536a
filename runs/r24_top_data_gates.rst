.. ==========================================================================
.. r24_top_data_gates.rst : top data registers behind clock gates
.. ==========================================================================

=================================================
Run r24: Top Data Registers behind Clock Gates
=================================================

1. Cause
========

With the partition of release 1.1 and the root delay of run r22, the
sign-off power report of the top (run r23) gave its own cells and macros
26.16 mW, 0.16 mW over the 26 mW that the 214 mW target leaves them.
Variants of the clock tree had moved it by no more than 0.2 mW (run r22).
The report showed where the rest goes: the bank ports' 656 flops took
3.61 mW, 5.3 uW a flop, although the banks are written in 17.5% of the
workload's cycles and read in about as many. The engines' sample
registers and the bank rows' write data were clocked in every cycle in the
same way.

2. Change
=========

The bank pairs' write data, each macro's read capture, the bank rows'
write data and the engines' sample and coefficient registers are clocked
through the clock-gate wrapper with scan enable (Specification, section
16.5). Each gate's enable is the valid flag that the register's consumer
reads with it, or for the read capture a flag registered from the macro's
enable and read pins, so that the capture is clocked only at the edge
after a read. The change adds 18 clock gates and 8 flops.

The top was rebuilt from synthesis on the working build at commit eb27196,
with the partition of release 1.1 unchanged, and signed off at the
project's bars. Flat timing and the clock check ran on the same layouts.

3. Result
=========

The table compares the top of run r23 with this one. Power is at the
typical corner with the workload's activity, from the sign-off power
report summed by ``scripts/power_by_unit.py`` and by unit.

=======================================  ================  ================
Figure                                   r23               r24
=======================================  ================  ================
Bank ports' flops                        3.61 mW           1.33 mW
Engine feeds' flops                      1.85 mW           1.38 mW
Bank rows' flops                         1.20 mW           0.48 mW
Clock gates (58 at r24)                  0.08 mW           0.14 mW
Clock tree buffers                       3.69 mW, 1,136    2.98 mW, 1,091
Repair buffers and delay cells           1.76 mW           1.81 mW
Top's own cells and macros               26.16 mW          22.12 mW
Top with four partitions (estimate)      205.6 mW          201.6 mW
Cells after synthesis                    6,581             6,617
Starting utilization                     51.43%            51.65%
Setup, hold (sign-off)                   +0.289, +0.076    +0.162, +0.051
Flat setup, slow                         +0.235 ns         +0.064 ns
Flat hold, fast and slow                 +0.069, +0.146    +0.059, +0.101
clk insertion over both levels, slow     2.223 to 2.764    2.258 to 2.744
clk skew over both levels                0.541 ns          0.486 ns
Mutants, all and control                 26 of 30, 18/20   27 of 30, 18/20
=======================================  ================  ================

The measured saving, 4.04 mW, exceeds the estimate of 3.77 mW because the
clock tree behind the gates toggles less as well (0.71 mW). The feeds
saved 0.48 mW against 0.55 mW, because their other registers stay on the
free clock. The worst setup path at sign-off now runs from the reader's
``feed_index[0]`` to the sample register of the farthest engine feed, and
flat setup fell to +0.064 ns on the same path. Both stay positive at every
corner and in both modes.

The sign-off passed every check of ``range_top`` apart from ``levels``,
which fails because the working build's partition run had failed its own
``record`` check, and ``record``, whose top figures this change moved.
The floorplan check passed at both levels, the top's starting utilization
included. The clean release run is the acceptance run.
