.. ==========================================================================
.. r40_release_2_1_repairs.rst : repairs of release 2.1, working build
.. ==========================================================================

=================================================
Run r40: Repairs of Release 2.1, Working Build
=================================================

1. Setup
========

Three faults of release 2.1 were repaired in the RTL and the timing flow,
and the design was laid out anew from its RTL: blanking of more than the
lowest K bins, a configuration set older than the registers after a core
reset, and the core reset's untimed paths through the clear arcs to the
SRAM pins. This run is the working build of the commits from f7b0ee8 to
f349b07, at eight threads for the layouts, on a newly installed machine.
It is not a clean-checkout release run; run r41 is.

2. Tests against release 2.1
============================

Each fault has a test in the top testbench that fails on the RTL of
release 2.1 and passes on the repaired RTL. Both were written from the
Interface specification by an author who did not write the RTL, and built
without optimization.

===================  ================================  ==========================================
Run                  Release 2.1                       Repaired RTL
===================  ================================  ==========================================
``config_reset``     FAIL, 16 of 32 settled and 170    pass, 416 rounds, also at ``+period_ns``
                     of 384 in-flight rounds read      of 5.1, 6.25, 7.27 and 9.3 and with seeds
                     ERROR_COUNT 1                     1, 2, 3 and 7
``blanking_lowest``  FAIL, chirp 0 pixel 0: count 1,   pass, both directions and MIRROR values
                     bins 40/0, where count 2, bins
                     255/40 is due
===================  ================================  ==========================================

The settled case of ``config_reset`` cannot fail on release 2.1 with a
reset of 8 cycles at 160 MHz: the older set is captured 60 to 90 ns after
the reset falls, and a CTRL write that falls inside 50 ns of reset always
wins. It failed in 0 of 16 rounds at 8 and 10 cycles, 5 at 12 and 16 from
14 on, so the run also holds the reset for 16 cycles. The in-flight case
fails at 8 cycles.

The sign-off command's design check takes at most 12 runs, and the bench
had 14 with the ``clock_stop`` run of release 2.1's bench. ``config_reset``
therefore runs at the end of ``core_reset`` and ``blanking_lowest`` at the
end of ``cases``. The combined runs fail on release 2.1 as above.

3. Reset paths to the SRAM pins
===============================

Flat timing times, after its own checks and with the clear arcs enabled,
the paths from the top's and each engine's reset synchronizer through the
``RESET_B`` pins to every SRAM input of both levels. The layouts below
were each built from synthesis; only the last step's layout is kept.

.. list-table::
   :header-rows: 1
   :widths: 6 50 14 14 16

   * - Step
     - Change
     - Reset setup
     - Top setup (flat)
     - Flat sessions
   * - 1
     - the repaired RTL, the engine's synchronizer asserting asynchronously
     - -2.483 ns
     - +0.086 ns
     - 3 of 4 (func slow fails)
   * - 2
     - the engine's synchronizer asserting on a ``clk`` edge, its ``rst_n``
       with the sample inputs' budget
     - -0.450 ns
     - -0.166 ns
     - 3 of 4
   * - 3
     - step 2, and the clear arcs timed in every stage that reads the
       ``func`` constraints
     - not routed
     -
     -
   * - 4
     - step 2, and the clear arcs timed in the repair stages only
     - +1.616 ns
     - +0.067 ns
     - 4 of 4

In step 1 the check counted from the top's synchronizer only, and the
engines' synchronizers were added as sources from step 2 on. Step 1 failed
at the engines' delay-line macros::

    core reset through clear arcs to SRAM pins, from u_core_reset.stage2$_DFF_P_
      setup    -2.483  u_core_reset.stage2$_DFF_P_/Q   u_engine_0/u_bf2i_0.g_macro.u_delay.u_sram.u_macro/A_MEN

The top's reset left its synchronizer on a ``clk`` edge, passed about
3.7 ns of the top's reset tree, the engine's synchronizer through its
clear arc and 2.4 ns of the engine's tree, and reached the macro pin about
7 ns after the synchronizer's clock edge, in a period of 6.25 ns. With
the engine's synchronizer asserting on a ``clk`` edge (step 2) the engines
met by +1.119 ns, and the worst path was
the top's own, to ``u_bank_b1.u_macro/A_WEN``: 22 levels of small buffers,
4.7 ns, which repair had strung along the reset net, because it saw no
path through the clear arcs. Step 2's top layout also missed its own
setup by 0.166 ns on a bank read path, a different placement of an
unchanged netlist.

Step 3 left the top's detailed route with 34 violations (23 spacing, 7
loose patches and 4 shorts, all on TopMetal1 along the north strip), so
the final stage stopped on the extraction's faults. Step 4 times the clear
arcs only in ``9_repair``, ``13_clock_repair`` and ``14_global_route``,
with every other clear-arc path false, and routed cleanly::

    reset to SRAM pins setup 1.616 (235 pins), hold 1.691 (235 pins)     func slow
    reset to SRAM pins setup 4.277 (235 pins), hold 0.606 (235 pins)     func fast
    flat timing: PASS, 4 of 4 sessions

4. Sign-off of the working build
================================

The partition's run at the layout of step 4 gave SIGNOFF FAIL on its
``gatesim`` check: from an all-ones start the netlist kept ``pk_valid`` at
1 for the first two reset cycles, because the engine now takes its reset
on the second ``clk`` edge, and the partition bench required it low from
the first. The Interface specification's section 8 now gives the engine's
reset rule, and the bench checks it from the third reset sample (plants 7
and 8 are caught there). The partition's second run gave SIGNOFF PASS, 29
checks, setup +0.177 ns, hold +0.064 ns, 51.75 mW, mutants 28 of 30 and 18
of 20, and wrote its figures to ``runs/signoff.csv`` with ``--record``.

The new survivor of the partition's draw is control mutant 109, the reset
value of ``u_input.last_q`` inverted. ``last_q`` is read only where
``valid_q`` is set, and both load on the same edge after a reset, so the
reset value is never read. Every partition run passed on a copy of the RTL
with ``last_q`` reset to 1 (``tb/pending``, ``survivor_input_last``).

The top's whole run on the working build gave SIGNOFF PASS, 31 checks:
setup +0.078 ns, hold +0.075 ns, 231.97 mW with 24.98 mW of its own,
``gatesim`` 24 of 24, coverage 99.8% and 99.8%, mutants 26 of 30 and 18
of 20. The survivors (0, 18, 26, 29, 93 and 107) are those of release
2.1's draw. Its figures were written to ``runs/signoff.csv`` by a run of
the ``bench``, ``size``, ``placement``, ``routing``, ``power``, ``slack``,
``exceptions``, ``constrained`` and ``goals`` checks with ``--record``.
The gate checks passed on both final netlists, and the clock check gave
2.101 / 2.297 / 2.604 ns over 16,424 ``clk`` sinks with a skew of
0.503 ns.

5. Not run
==========

The hand-off packages and the density configurations were run in run
r41 only.
