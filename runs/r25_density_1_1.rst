.. ==========================================================================
.. r25_density_1_1.rst : density rules on the release 1.1 layouts
.. ==========================================================================

=================================================
Run r25: Density Rules on the Release 1.1 Layouts
=================================================

1. Setup
========

The density configurations of run r20 were run again through the sign-off
command, each with ``--only drc`` and a folder of its own, on the GDS of
release 1.1: the partition with the register lines in lanes and the top
with its gated data registers, from the working build of commit eb27196
(run r24). The clean release run rebuilt the same layouts. The commands
were those of ``make density`` at four threads::

    signoff run signoff/fft_engine_density.toml --only drc -j 4 --out build/signoff/density_fft_engine
    signoff run signoff/range_top_density.toml --only drc -j 4 --out build/signoff/density_range_top

The partition's run took 5.4 minutes and the top's 29.7 minutes. The top's
run took the partition as a black box for the main deck, with its DRC
passed in the partition's sign-off run, while the density deck read the
whole merged GDS.

2. Result
=========

Both levels fail only on the kit's density minima, as in release 1.0. The
partition's check passed 3 of 10 items and the top's 3 of 15, the three
being the GDS against the database (wires and cells) and the deck's run.
Every rule item is listed below with the figure from the deck's log.

================  =======  ===================  ============================  ======
Item              Minimum  fft_engine           range_top                     Status
================  =======  ===================  ============================  ======
``rule/AFil.g``   35%      Activ 35.11%, pass   Activ 34.09%                  fail
``rule/M1.j``     35%      Metal1 28.81%        Metal1 29.07%                 fail
``rule/M2.j``     35%      Metal2 14.00%        Metal2 15.65%                 fail
``rule/M3.j``     35%      Metal3 17.59%        Metal3 20.05%                 fail
``rule/M4.j``     35%      Metal4 12.78%        Metal4 15.96%                 fail
``rule/M5.j``     35%      Metal5 10.20%        Metal5 13.63%                 fail
``rule/TM1.c``    25%      TopMetal1 8.66%      TopMetal1 11.50%              fail
``rule/TM2.c``    25%      TopMetal2 0.00%      TopMetal2 0.00%               fail
``rule/M2Fil.h``  25%      no marker            24 windows                    fail
``rule/M3Fil.h``  25%      no marker            22 windows                    fail
``rule/M4Fil.h``  25%      no marker            24 windows                    fail
``rule/M5Fil.h``  25%      no marker            24 windows                    fail
================  =======  ===================  ============================  ======

GatPoly passes on both levels (21.29% and 20.37% against 15%), and no
layer reaches its maximum. The counts against release 1.0 (run r20) are
given below. The lanes' multiplexers added enough active area to lift the
partition's Activ just over its minimum, so its ``AFil.g`` item passes,
and the top lost one Metal3 window marker.

==========================  ==================  ==================
Figure                      1.0 (r20)           1.1 (r25)
==========================  ==================  ==================
Partition markers           8                   7
Top markers                 103                 102
Metal2, partition and top   13.84%, 15.53%      14.00%, 15.65%
Verdict                     SIGNOFF FAIL        SIGNOFF FAIL
==========================  ==================  ==================

Fill stays with the chip, which owns TopMetal2 and fills over the merged
layout (integration notes, section 8.4), so both misses stay listed as
``open:density`` in ``tb/pending``.
