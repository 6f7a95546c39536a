.. ==========================================================================
.. integration.rst : notes for placing the range processor in a chip
.. ==========================================================================

==============================================
Diskora-RP Range Processor: Integration Notes
==============================================

1. Block
========

``range_top`` is a hard macro of about 2,800 x 1,910 um in IHP SG13G2,
with the long side north. It contains four placements of the FFT partition
``fft_engine`` and 17 SRAM macros. Its signal pins sit on all four edges
in the groups of section 2, and its supply pins are on TopMetal1. The
ports, registers and result formats are defined in the Interface
specification, and the design is described in the Specification.

2. Ports by edge
================

Each interface has its pins on one edge, as listed below. The budgets of
each group are given in the Specification, section 7.1.

======= ============================ ======================================================= ======
Edge    Interface                    Ports                                                   Pins
======= ============================ ======================================================= ======
West    Samples (``clk``)            ``smp_valid``, ``smp_ready``, ``smp_data[95:0]``,       102
                                     ``chirp_first``, ``chirp_down``, ``chirp_new``
East    Results (``clk``)            ``res_valid``, ``res_ready``, ``res_data[63:0]``        66
North   AHB-Lite (``hclk``)          ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``,       88
                                     ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
                                     ``hwdata[31:0]``, ``hready``, ``hreadyout``,
                                     ``hrdata[31:0]``, ``hresp``
South   Clock, reset and test        ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,         48
                                     ``scan_in[21:0]``, ``scan_out[21:0]``
======= ============================ ======================================================= ======

The AHB pins are grouped at the north end of the channel between
``u_engine_0`` and ``u_engine_1``, and the clock, reset and test pins at
the south end of the channel between ``u_engine_2`` and ``u_engine_3``.
In functional mode ``scan_en`` and ``test_mode`` must be held at 0.

3. Clocking
===========

3.1 Core clock
--------------

``clk`` runs at 137.5 MHz and is shared with the neighbouring blocks,
which exchange data with this block without synchronizers. Inside the
block, insertion delay from the ``clk`` pin to any flop or macro clock pin
is at most 5.1 ns, and skew across both levels is at most 0.7 ns.

The port budgets count from the mean clock arrival at the block's
registers, not from the ``clk`` pin. A neighbour that balances its own
tree to the same insertion therefore sees the budgets unchanged. On the
routed and extracted top (run r07) the mean arrival at the registers of
the top's port paths is 2.43 ns at the slow corner and 0.93 ns at the fast
corner; the typical corner was not measured. Over all 16,406 ``clk``
sinks of both levels the insertion is 2.02 to 2.55 ns at the slow corner,
with a skew of 0.53 ns (run r09).

3.2 Fabric clock
----------------

``hclk`` runs at 50 MHz and may have any phase and frequency relation to
``clk``. All crossings between the two clocks are inside the block.

3.3 Scan shift
--------------

In scan shift mode both clocks run at 20 MHz, with ``scan_en`` and
``test_mode`` at 1. Chains 4e to 4e+3 belong to engine e, chains 16 to 20
to the top's ``clk`` domain and chain 21 to the ``hclk`` domain. A chain
holds at most about 1,000 flops.

4. Resets
=========

``rst_n`` must be held low for at least 8 ``clk`` cycles and ``hresetn``
for at least 2 ``hclk`` cycles (Interface specification, section 6.4).
``clk`` must run while ``rst_n`` is low, because the core reset is
asserted and released on ``clk`` edges. ``hresetn`` must be released
synchronously to ``hclk``, as the AHB convention requires, because the
block uses it directly. The two resets may be asserted in any order and
may overlap. In test mode both reset pins act on the flops directly.

5. Software
===========

The configuration registers are listed in the Interface specification,
section 5.1. Software should observe the following points.

#. Wait until STATUS.core_reset reads 0, load the 256 window coefficients,
   and only then set ENABLE. The window contents are undefined after
   power-up, and window accesses during a core reset end with ERROR.
#. While chirps stream, a window write can wait up to 200 ``hclk``
   cycles and a window read up to 400. Software that changes the whole
   window at once clears ENABLE first.
#. A configuration write takes effect at the start of a chirp's read. To
   apply a change to chirp n, write it and wait until STATUS.cfg_busy reads
   0 before the last beat of chirp n.
#. Set ``chirp_new`` on the first beat of the first chirp after each
   switch of the optical array, so that the chirp is not paired with one
   of other scene points.
#. The two strongest bins can belong to one target that lies between two
   bins, and can then hide a weaker second target (R3 in the design
   review table).
#. Clearing ENABLE also clears the pairing history, so the first chirp
   after ENABLE is set again has no valid targets.

6. Power
========

The supply pins of the block are on TopMetal1. TopMetal2 is left free for
the chip grid, which may cross the block. The static IR-drop limit inside
the block is 3% per rail, shared as 1.5% in the top grid and 1.5% in each
partition grid. The drop of the chip grid up to the block's supply pins is
outside this budget.

7. Hand-off views
=================

The Makefile builds the views below for ``range_top`` and for
``fft_engine`` from a clean checkout.

=================== ====================================================================
View                Content
=================== ====================================================================
GDS                 layout merged with the standard cells and SRAM macros
LEF                 abstract with pins, obstructions and supply pins
Liberty             timing model for each corner: slow_1p08V_125C, typ_1p20V_25C,
                    fast_1p32V_m40C
Netlist             routed gate-level Verilog
SPEF                extracted parasitics for each corner
SDC                 constraints of the ``func`` and ``shift`` modes with the port budgets
=================== ====================================================================

8. Measured figures
===================

The figures below were measured on the routed design, each in the run
named (``runs/``). Figures of the top that rest on the partition's timing
views, rather than its netlist, are marked as estimates.

========================================================= ================================= ======
Figure                                                    Value                             Run
========================================================= ================================= ======
Word width W, cells of the partition and the top          12; 20,673 and 6,587              r01
Die                                                       2,752.32 x 1,867.32 um            r09
Partition outline                                         1,320.72 x 721.98 um              r02
Mean clock arrival at the registers, slow and fast        2.43 ns and 0.93 ns               r07
Insertion delay and skew, both levels, slow corner        2.02 to 2.55 ns, 0.53 ns          r09
Flat setup (slow) and hold (fast) slack                   +0.182 ns and +0.073 ns           r09
Static IR drop, partition and top (estimate)              0.03% and 0.08%                   r08, r09
Power of one partition at the workload                    26.0 mW                           r08
Chirp interval and latency                                704 and 807 cycles                r04
========================================================= ================================= ======
