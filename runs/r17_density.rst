.. ==========================================================================
.. r17_density.rst : kit density deck on both levels, unfilled
.. ==========================================================================

================================================
Run r17: Density Deck on Both Levels, No Fill
================================================

1. Setup
========

The sign-off command does not check density. ``make density`` runs the
kit's density deck on the merged GDS of each level, as built by the flow
at commit 0a619b9 (the layouts of r14, unchanged since), and counts its
report with the script that the strict antenna run uses (r12), which fails
on a report without rule categories. Neither level carries metal or active
fill, so the run measures what fill has to make up. The deck was first
called by hand at two threads, and then by ``make density THREADS=4``,
which gave the same figures and counts in 1.7 minutes for the partition
and 12 minutes for the top. The target ends with an error on both levels,
as the deck fails::

    density fft_engine: FAIL, 8 violations over 15 rules
    density range_top: FAIL, 103 violations over 19 rules

The first call of the target printed the density table but not the
counts, because the recipe's shell stopped at the count script's failure
before printing them. The strict antenna target had the same fault, which
shows only on a failing GDS. Both now keep the script's status, print the
counts and then return it.

2. Result
=========

The global densities of both levels are given below, against the kit's
limits.

==========  ==========  =========  ==========  ==========
Layer       Minimum     Maximum    fft_engine  range_top
==========  ==========  =========  ==========  ==========
Activ       35%         55%        34.97%      34.03%
GatPoly     15%                    21.39%      20.42%
Metal1      35%         60%        28.63%      28.98%
Metal2      35%         60%        13.84%      15.53%
Metal3      35%         60%        16.80%      19.43%
Metal4      35%         60%        11.86%      15.29%
Metal5      35%         60%        9.09%       12.94%
TopMetal1   25%         70%        8.66%       11.71%
TopMetal2   25%         70%        0.00%       0.00%
==========  ==========  =========  ==========  ==========

The deck fails 8 rules on the partition (AFil.g, M1.j to M5.j, TM1.c,
TM2.c, one marker each) and 103 markers on the top, where the local rules
of Metal2 to Metal5 (M2Fil.h to M5Fil.h) add 95 window markers. No maximum
is exceeded, so fill can close every rule without removing shapes.

3. Open
=======

Density stays open. Fill is not inserted at either level, and the
integration notes ask for it over the merged chip. Filling the blocks here
would change the GDS that DRC and LVS signed off, so it was not done in
this run.
