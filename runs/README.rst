.. ==========================================================================
.. README.rst : table of runs
.. ==========================================================================

==================
Diskora-RP Runs
==================

Each run that decided something has a record in this folder. The table
gives the stage reached and the main figures; timing is at the slow corner
with 5% derates and the specified uncertainty, and a blank means not
reached.

=====  ==========  =============  ================  ========  =======  ===========  ========  =====  =============================
Run    Commit      Level          Stage             WNS (ns)  TNS      Hold (ns)    Overflow  DRC    Area
=====  ==========  =============  ================  ========  =======  ===========  ========  =====  =============================
r01    05c4073     fft_engine     synthesis                                                          20,673 cells at W = 12
r01    05c4073     range_top      synthesis                                                          6,587 cells
r02    05c4073     fft_engine     placement         +1.200    0.000    -0.677 (a)                    core 1,305 x 707 um, 54.0%
r03    7302ddb     range_top      placement         +0.861    0.000    -0.521 (a)                    die 2,752 x 1,864 um, 56.9%
r04    e890362     range_top      RTL testbench                                                      10 of 10 runs pass
=====  ==========  =============  ================  ========  =======  ===========  ========  =====  =============================

(a) Ideal clocks, before the clock tree and hold repair.
