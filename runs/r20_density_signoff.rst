.. ==========================================================================
.. r20_density_signoff.rst : density rules in the sign-off DRC, no fill
.. ==========================================================================

=====================================================
Run r20: Density Rules in the Sign-off DRC, No Fill
=====================================================

1. Setup
========

The sign-off command runs the kit's density deck inside its ``drc`` check
when ``[decks] density`` is set. Each level now has a density
configuration (``fft_engine_density``, ``range_top_density``) that
includes the level's sign-off configuration and adds only the ``[decks]``
table. An included file can't be overridden, so the density configuration
may only add keys that its level leaves unset, and the design, files,
macros and limits stay those of the level. The kit's extra rules are left
out (``extra_rules = false``), as at a release of over 10,000 cells,
because they do not read density and the level's own sign-off judges
them.

``make density`` runs both configurations, each into its own folder::

    signoff run signoff/fft_engine_density.toml --only drc -j $(THREADS) --out build/signoff/density_fft_engine
    signoff run signoff/range_top_density.toml --only drc -j $(THREADS) --out build/signoff/density_range_top

After each run the target prints the density table from the deck's log
(``drc/density.log`` in the run folder), because the rule items carry
only the marker counts, and then returns the command's status. The
project no longer calls the kit's density deck itself. The command runs
the same deck on the same GDS and gives the same figures as r17, and its
``drc`` check also holds the GDS to the database and runs the main deck,
so the separate run added nothing.

Both levels were judged on their GDS of release 1.0 (commit 0a619b9). The
top's run found the partition's passing sign-off run on the same GDS and
took it as a black box for the main deck, while the density deck read the
whole merged GDS. The runs are listed below.

===========  ========================================  ===========  =====  =======  ===================================================
Level        Command                                   Extra rules  Rules  Minutes  Folder (under /var/cache/diskora-hdensity)
===========  ========================================  ===========  =====  =======  ===================================================
fft_engine   ``signoff run``, ``-j 2``, first form     run          862    51.8     ``fft_engine_density``
fft_engine   ``signoff run``, ``-j 2``                 left out     590    9.1      ``fft_engine_density_main``
fft_engine   ``make density-fft_engine THREADS=2``     left out     590    9.0      ``make/density_fft_engine``
range_top    ``make density-range_top THREADS=1``      left out     590    36.8     ``make_dry/density_range_top``
===========  ========================================  ===========  =====  =======  ===================================================

The make calls set ``DENSITY_DIR`` to the folder shown and kept the built
GDS as it was (``-o``). The first form set only ``density = true``. Its
items equal those of the committed form, so the extra rules find nothing
in the partition, and they take 43 of its 52 minutes.

2. Result
=========

Both levels fail the check on the kit's density minima and on nothing
else. The partition's run, with ``-v``, printed::

    FAIL  drc          3 of 11 items passed, 548 s
            pass gds/wires: 0 shapes of the database are missing from the GDS
            pass gds/cells: 0 cells differ between the GDS and the database
            pass deck: ran 590 KLayout rules, density; markers in .../fft_engine_density_main/drc
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (660.36, 360.99) in fft_engine
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    figures: drc_violations=8
    SIGNOFF FAIL fft_engine_density (not signed off): 0 passed; failed: drc; ...

The other rule items read like ``rule/M2.j``. The top's run ended in
``SIGNOFF FAIL range_top_density`` with ``drc_violations=103``, and noted
``black boxes, not checked inside: fft_engine (passed in
build/signoff/fft_engine/report.json)``.

Every item of both checks is given below with the figure from the deck's
log. Global densities are taken over the outline (953,533 um2 for the
partition, 5,139,462 um2 for the top), and the window rules over 800 x
800 um windows at a 400 um step, 24 of them on the top.

================  =======  ========================  ============================  ======
Item              Minimum  fft_engine                range_top                     Status
================  =======  ========================  ============================  ======
``gds/wires``              0 shapes missing          0 shapes missing              pass
``gds/cells``              0 cells differ            0 cells differ                pass
``deck``                   590 rules and density     590 rules and density         pass
``rule/AFil.g``   35%      Activ 34.97%              Activ 34.03%                  fail
``rule/M1.j``     35%      Metal1 28.63%             Metal1 28.98%                 fail
``rule/M2.j``     35%      Metal2 13.84%             Metal2 15.53%                 fail
``rule/M3.j``     35%      Metal3 16.80%             Metal3 19.43%                 fail
``rule/M4.j``     35%      Metal4 11.86%             Metal4 15.29%                 fail
``rule/M5.j``     35%      Metal5 9.09%              Metal5 12.94%                 fail
``rule/TM1.c``    25%      TopMetal1 8.66%           TopMetal1 11.71%              fail
``rule/TM2.c``    25%      TopMetal2 0.00%           TopMetal2 0.00%               fail
``rule/M2Fil.h``  25%      no marker                 24 windows, 9.62 to 20.53%    fail
``rule/M3Fil.h``  25%      no marker                 23 windows, 12.69 to 24.64%   fail
``rule/M4Fil.h``  25%      no marker                 24 windows, 8.26 to 22.19%    fail
``rule/M5Fil.h``  25%      no marker                 24 windows, 6.91 to 19.51%    fail
================  =======  ========================  ============================  ======

The window rules have markers at the top only, so their items appear only
in the top's check.

GatPoly passes on both levels (21.39% and 20.42% against 15%), and no
layer reaches its maximum. The comparison with r17 is given below. The
figures and the markers are the same, so the kit's deck called by the
project and the sign-off command agree on this GDS.

===========================  ==================  =====================
Figure                       r17, kit's deck     r20, sign-off command
===========================  ==================  =====================
Partition markers            8                   8 (8 items)
Top markers                  103                 103 (12 items)
Metal2, partition and top    13.84%, 15.53%      13.84%, 15.53%
Main deck markers            not run             0 and 0
Verdict                      make error          SIGNOFF FAIL, exit 1
===========================  ==================  =====================

3. Fill at the Chip
===================

The top contains the four partitions, so its figures are those of the
whole block. The fill that the chip must add over the block's outline to
reach each global minimum is given below, with the most that can be added
before the maximum.

==========  ==========  ======================  ======================
Layer       range_top   Fill to minimum (um2)   Room to maximum (um2)
==========  ==========  ======================  ======================
Activ       34.03%      50,054                  1,077,946
Metal1      28.98%      309,200                 1,594,065
Metal2      15.53%      1,000,637               2,285,502
Metal3      19.43%      800,039                 2,084,904
Metal4      15.29%      1,012,888               2,297,753
Metal5      12.94%      1,133,790               2,418,656
TopMetal1   11.71%      683,034                 2,995,792
TopMetal2   0.00%       1,284,866               3,597,624
==========  ==========  ======================  ======================

Metal2 to Metal5 need 16 to 22 points each, and Metal1, Activ and
TopMetal1 need 6, 1 and 13. Metal2 to Metal5 miss 25% in 23 or 24 of the
24 windows, so the fill must be spread over the whole block and not only
its open channels. TopMetal2 is the chip grid's (Integration notes,
section 8.4), so the grid's straps over the block and the chip's
TopMetal2 fill must together reach 25%. The block is not filled in this
run, because the GDS is handed over unfilled. The command accepts fill
drawn in the design's own top cell, so a filled GDS of either level can
be judged by the same configuration.

4. Open
=======

Density stays failing at both levels until fill is inserted over the
merged chip. The extra rules are not run by the density configurations.
The top was run at one thread and the partition at two, and the top's
folder keeps the name of a trial call of the target.
