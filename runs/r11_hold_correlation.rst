.. ==========================================================================
.. r11_hold_correlation.rst : flow and sign-off hold at the top
.. ==========================================================================

==============================================
Run r11: Hold of the Flow against Sign-off
==============================================

1. Cause
========

Sign-off gave the top +0.005 ns of hold (r09), where the flow's final
report on the same layout gave +0.077 ns. The worst path of both is a
shift path in the result FIFO, from ``g_entry[2].stored[22]`` to the scan
input of ``g_entry[3].stored[22]``, between two clock-gated branches. The
capture clock arrived 0.114 ns later at sign-off (1.128 against
1.014 ns), most of it on the buffer ``clkbuf_3_3__f__00704_`` (0.212 ns).

Both extract with the kit's rules and scale the capacitance alike
(x1.12 slow, x0.88 fast). The difference is the cut resistance. The
platform's RC settings, which every stage sourced, set each via to a
tenth of the technology LEF's value (Via1 to Via4 2 ohm for 20, TopVia1
0.4 for 4, TopVia2 0.22 for 2.2), and sign-off extracts with the LEF's.
Timed in one session of the fast corner on the layout of r09:

==========================================  ============
Extraction of the r09 layout                Hold (ns)
==========================================  ============
Vias as the platform sets them              +0.076
Vias at the LEF's resistance                +0.003
Sign-off (r09)                              +0.005
==========================================  ============

The fast corner's macros, the partition's views and the corner set were
the same in both, and the flow's two corners in one session gave the same
figure as one corner alone.

2. Fix
======

Every stage now sets the cut layers back to the technology LEF's
resistance after the platform's RC settings (commit 1748f97), so the
repairs estimate and the final stage extracts as sign-off does. Both
levels were built again from the floorplan.

The first rebuild of the top met hold but missed setup by 0.386 ns on the
result FIFO's read select: the routed repair, which extracts at nominal
capacitance, ended at +0.063 ns, and the slow corner's 1.12 times the
capacitance took 0.45 ns more on a select buffered with buf_1 cells over
600 um. The routed repair now aims for 0.5 ns of setup slack at the top
(commits 38acff9 and 5f6e628), and ends at +0.529 ns, which the slow
extraction reads as +0.049 ns.

3. Result
=========

Sign-off's timing checks were run alone on the rebuilt layouts
(``signoff run ... --only slack,electrical,clocks``, out folders
``build/signoff/chk_top_timing`` and ``build/signoff/chk_eng_timing``).

=====================================  ==========  ==========  ==========
Figure                                 Flow        Sign-off    Difference
=====================================  ==========  ==========  ==========
Top hold, fast corner, func            +0.077      +0.072      5 ps
Top setup, slow corner, func           +0.049      +0.177
Partition hold, fast corner, func      +0.086      +0.083      3 ps
Partition hold, fast corner, shift     (a)         +0.046
Partition setup, slow corner, func     +1.080      +1.144
=====================================  ==========  ==========  ==========

(a) The flow times the functional mode alone.

The hold figures of both levels now agree within 10 ps. The top's worst
hold at sign-off is a bank's data input (``u_bank_b0``, A_DIN[44]), and
the flow's a scan shift path in the result FIFO, 5 ps apart. The
partition's worst hold at sign-off is in the shift mode, on the input
``cfg_mirror`` against its port budget, which the flow does not time.
The flow reads setup 0.13 ns worse than sign-off at the top, on the
result FIFO's read paths. All figures are positive.
