.. ==========================================================================
.. integration.rst : notes for placing the range processor in a chip
.. ==========================================================================

==============================================
Diskora-RP Range Processor: Integration Notes
==============================================

1. Block
========

``range_top`` is a hard macro of 2,752.32 x 1,867.32 um in IHP SG13G2,
with the long side north. It contains four placements of the FFT partition
``fft_engine`` (1,320.72 x 721.98 um, two in R0 and two in MX) and 17 SRAM
macros. Its signal pins sit on all four edges in the groups of section 2,
and its supply pins are on TopMetal1. The ports, registers and result
formats are defined in the Interface specification, and the design is
described in the Specification.

The block is handed over in two variants built from the same frozen RTL.
The frozen design is the one signed off first. The leakage-blanking ECO
rewires 13 spare gates inside the partition and leaves the rest of the
layout as it is (section 9). Both variants have the same outline, pins and
budgets.

2. Ports by edge
================

Each interface has its pins on one edge, as listed below.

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

3. Port budgets
===============

3.1 Top level
-------------

The top's ports have the budgets below, as delays outside the block. They
are derived in the Specification, section 7.1, and set in
``constraints/range_top_func.sdc`` and ``constraints/range_top_shift.sdc``.
The share is taken of the period of the port's clock (``clk`` 6.25 ns
in release 2.0 and 7.2727 ns in release 1.1, ``hclk`` 20 ns, both 50 ns
in ``shift``). The budgets of the data ports are the same in nanoseconds
in both releases; the shares below are those of release 2.0. Every
minimum delay is 0.

=============================== ====== ====== ======== ============= ===============
Ports                           Dir    Edge   Clock    ``func`` max  ``shift`` max
=============================== ====== ====== ======== ============= ===============
``smp_valid``, ``smp_data``,    in     west   ``clk``  2.90 ns, 46%  10.0 ns, 20%
``chirp_first``,
``chirp_down``, ``chirp_new``
``smp_ready``                   out    west   ``clk``  3.60 ns, 58%  10.0 ns, 20%
``res_valid``, ``res_data``     out    east   ``clk``  3.60 ns, 58%  10.0 ns, 20%
``res_ready``                   in     east   ``clk``  2.90 ns, 46%  10.0 ns, 20%
``hresetn``, ``hsel``,          in     north  ``hclk`` 9.00 ns, 45%  10.0 ns, 20%
``haddr``, ``htrans``,
``hwrite``, ``hsize``,
``hwdata``, ``hready``
``hreadyout``, ``hrdata``,      out    north  ``hclk`` 9.00 ns, 45%  10.0 ns, 20%
``hresp``
``scan_in[20:0]``,              both   south  ``clk``  1.25 ns, 20%  10.0 ns, 20%
``scan_out[20:0]``
``scan_in[21]``,                both   south  ``hclk`` 4.00 ns, 20%  10.0 ns, 20%
``scan_out[21]``
=============================== ====== ====== ======== ============= ===============

The shares of the ``clk`` ports are 46.4% and 57.6% at 6.25 ns (39.9%
and 49.5% at 7.27 ns). An input leaves 3.15 ns of the period for the path
from the pin to its first register, and an output 2.45 ns from its last
register to the pin, after the 0.2 ns setup uncertainty (4.2 and 3.5 ns
in release 1.1). The scan ports of ``clk`` keep 20% of the period, 1.25 ns
(1.45 ns in release 1.1). ``rst_n`` enters a synchronizer and is
bounded to one period of its mode without clock latency, with no hold
check. ``scan_en`` and ``test_mode`` are held constant in each mode. The
constraints drive every input with ``sg13g2_buf_4`` and load every output
with 20 fF.

3.2 Partition
-------------

The partition's ports have the budgets below, from the Specification,
section 7.2. They are set in ``constraints/fft_engine_func.sdc`` and
``constraints/fft_engine_shift.sdc`` and repeated as port budgets in the
sign-off configurations of the partition. The share is taken of the
``clk`` period of the mode.

======================== ====== =================== ============= ===============
Ports                    Dir    ``func`` max        ``func`` min  ``shift`` max
======================== ====== =================== ============= ===============
``in_*``, ``cfg_*``      in     4.40 ns, 70.4%      0.10 ns, 1.6% 10.0 ns, 20%
``pk_*``                 out    4.40 ns, 70.4%      0             10.0 ns, 20%
``scan_in[3:0]``         in     1.25 ns, 20%        0             10.0 ns, 20%
``scan_out[3:0]``        out    1.25 ns, 20%        0             10.0 ns, 20%
``rst_n``                in     6.25 ns, 100% (a)   no hold       50.0 ns, 100% (a)
======================== ====== =================== ============= ===============

(a) A maximum delay from the pin without clock latency, with no hold
check. The reset is synchronized again inside the partition, and the
synchronizer is bypassed in ``shift``.

In the ``shift`` mode every minimum delay is 0.

Every partition port is registered next to its pin, and each boundary
path runs from a flop in the top's strip to a flop in the partition. The
top's side of the path takes the 4.40 ns, and the partition keeps 1.65 ns
(2.67 ns at 7.27 ns) for the short path between pin and port register
after the setup uncertainty. The flat timing of both
levels (section 10) closes these paths with the real clock arrivals.

3.3 Reference of the budgets
----------------------------

Every port delay of both levels counts from the mean clock arrival at the
level's own registers, not from the clock pin. A neighbour that balances
its tree to the same insertion therefore sees the budgets unchanged
(Specification, section 6.2). The constraints take the reference from a
procedure of the sign-off command (``/opt/signoff/sdc.tcl``), which names
the register nearest the mean as the reference pin. The hand-off SDC names
that pin itself, so that a timer without the procedure reads it
(section 8.5). The mean arrival at the top's registers is given in
section 10.

4. Clocking
===========

4.1 Core clock
--------------

``clk`` runs at 160 MHz in release 2.0 (137.5 MHz in release 1.1) and
is shared with the neighbouring blocks,
which exchange data with this block without synchronizers. One branch runs
from a buffer beside the ``clk`` pin to the four partition clock pins.
The top's own flops and macros hang on a second branch, which starts with
a short delay chain at the root, sized so that the top's sinks arrive in
the middle of the partitions' sink window at the slow corner. The top's
bank, row and engine data registers sit behind clock gates of their own
on that branch. Each
partition has its own tree from its clock pin, in which the lanes of the
register delay lines sit behind a second clock gate. Since release 1.1 the
partitions' sinks lie 1.14 to 1.45 ns behind their clock pin at the slow
corner in release 2.0 (1.38 to 1.58 ns in release 1.1). The limits are listed below.

========================================================= ==========
Segment                                                   Limit (ns)
========================================================= ==========
``clk`` pin to a partition clock pin                      1.6
Partition clock pin to any sink                           2.0
``clk`` pin to any flop or macro clock pin, both levels   5.1
Skew across all sinks of both levels                      0.7
========================================================= ==========

The arrival at the partition clock pins, the insertion and skew over all
16,422 ``clk`` sinks of both levels (16,366 in release 1.1), and the mean arrival at the top's
registers are given in section 10, for the frozen design and the ECO. The
ECO keeps both trees, so its figures differ from the frozen ones by a few
picoseconds only.

4.2 Fabric clock
----------------

``hclk`` runs at 50 MHz and may have any phase and frequency relation to
``clk``. All crossings between the two clocks are inside the block.
``hclk`` has a tree of its own from its north pin, held to the same
insertion limit and not balanced to ``clk``.

4.3 Scan shift
--------------

In scan shift mode both clocks run at 20 MHz, with ``scan_en`` and
``test_mode`` at 1. Chains 4e to 4e+3 belong to engine e, chains 16 to 20
to the top's ``clk`` domain and chain 21 to the ``hclk`` domain. A chain
holds at most about 1,000 flops.

5. Resets
=========

``rst_n`` must be held low for at least 8 ``clk`` cycles and ``hresetn``
for at least 2 ``hclk`` cycles (Interface specification, section 6.4).
``clk`` must run while ``rst_n`` is low, because the core reset is
asserted and released on ``clk`` edges (Interface specification, section
6.1). ``hresetn`` must be released synchronously to ``hclk``, as the AHB
convention requires, because the block uses it directly (Interface
specification, section 6.2). Its release is timed as an ``hclk`` input
with the AHB budget of section 3.1. The two resets may be asserted in any
order and may overlap. In test mode the synchronizers of ``rst_n`` are
bypassed, so both reset pins act on the flops directly (Specification,
section 8).

6. Software
===========

The configuration registers are listed in the Interface specification,
section 5.1. Software should observe the following points.

#. Wait until STATUS.core_reset reads 0, load the 256 window coefficients,
   and only then set ENABLE. The window contents are undefined after
   power-up, and window accesses during a core reset end with ERROR.
#. While chirps stream, a window write can wait up to 200 ``hclk``
   cycles and a window read up to 400. Software that changes the whole
   window at once clears ENABLE first.
#. A configuration set applies from the first chirp whose read starts
   after the core has received it (Interface specification, section 5.3).
   Without back-pressure, a set written after the read of chirp n-1 has
   started applies from chirp n when STATUS.cfg_busy reads 0 before the
   last beat of chirp n. Under back-pressure the CHIRP_COUNT steps of that
   section tell whether it applies from chirp n or n+1.
#. Set ``chirp_new`` on the first beat of the first chirp after each
   switch of the optical array, so that the chirp is not paired with one
   of other scene points.
#. The two strongest bins can belong to one target that lies between two
   bins, and can then hide a weaker second target (R3 in the design
   review table).
#. Clearing ENABLE also clears the pairing history, so the first chirp
   after ENABLE is set again has no valid targets.
#. The frozen design ignores CTRL.SPARE. After the ECO it holds the
   blanking count K, and mirrored bins 0 to K-1 are no candidates
   (Interface specification, section 4.4). K = 0 gives the frozen
   results. Blanking acts on the mirrored bin, not on range, so a moving
   target near the blanked bins can be blanked on one chirp direction only
   and then paired with another target.

7. Power
========

The supply pins of the block are on TopMetal1. TopMetal2 is left free for
the chip grid, which may cross the block. The static IR-drop limit inside
the block is 3% per rail, shared between the levels as below
(Specification, section 10).

=============== ======================= ============== ======================
Level           Grid                    Supply pins    IR-drop limit per rail
=============== ======================= ============== ======================
``fft_engine``  Metal5 and TopMetal1    TopMetal1      1.5%
``range_top``   Metal5 and TopMetal1    TopMetal1      1.5%
Block           both levels                            3%
Chip            TopMetal2               none           chip budget
=============== ======================= ============== ======================

The drop inside a partition adds to the drop of the top grid at the
partition's supply pins, so the two shares add up to the block's limit.
The drop of the chip grid up to the block's supply pins is outside this
budget. The last recorded drops and powers are given in section 10. The
top's figures are estimates, because they take the partitions' power from
their timing views.

8. Hand-off views
=================

8.1 Collection
--------------

The views of both levels are collected by ``make handoff`` into one folder
per variant, with a manifest that gives each file's size, SHA-256 and the
way it was made. The make variables are listed below.

====================== ====================================== ============================================
Variable               Default                                Use
====================== ====================================== ============================================
``HANDOFF_VARIANT``    ``frozen``                             ``frozen``, ``eco`` or ``eco2``
``HANDOFF_DIR``        ``build/handoff/$(HANDOFF_VARIANT)``   output folder, replaced only where it holds
                                                              an earlier hand-off
``HANDOFF_ENGINE_DIR`` ``build/fft_engine``, or               build folder of the partition
                       ``build/fft_engine_eco`` for ``eco``
                       and ``build/fft_engine_eco2`` for
                       ``eco2``
``HANDOFF_TOP_DIR``    ``build/range_top``, or                build folder of the top
                       ``build/range_top_eco`` for ``eco``
                       and ``build/range_top_eco2`` for
                       ``eco2``
``HANDOFF_ECO``        by variant                             the ECO patches, scripts and case sets
                                                              copied into an ECO variant: those of the
                                                              first change for ``eco``, of both for
                                                              ``eco2``
====================== ====================================== ============================================

The frozen design is collected by ``make handoff``, the first ECO by
``make eco`` followed by ``make handoff HANDOFF_VARIANT=eco``, and the
second by ``make eco2`` followed by ``make handoff HANDOFF_VARIANT=eco2``.
``make handoff-all`` does all three in one call. Nothing is written if a view
is missing or empty, if a timing view's session read the Liberty or
parasitics of another corner or constraints with ``set_driving_cell``, if
a layout or view is older than its netlist or than the partition view
that it takes in, or if a hand-off SDC has not passed its check
(section 8.5).

8.2 Views
---------

Each level is handed over with the views below, at the corners
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` and in the
modes ``func`` and ``shift``. The stages named are scripts of the layout
flow. The changed partition comes from the ECO stage ``eco/blanking.tcl``
on the frozen partition's final database, followed by the flow's final
stage and view stage (section 9.2).

======== ============================================================== ==============================================================
View     Frozen design                                                  ECO
======== ============================================================== ==============================================================
GDS      final DEF merged with the cell and SRAM layouts, and at the    partition: its final DEF after the ECO, merged in the same
         top with the partition's GDS (``scripts/def_to_gds.py``)       way. Top: the frozen top's DEF merged with the changed
                                                                        partition's GDS
LEF      abstract of the routed layout, written in the slow corner's    partition: written again from the changed database, with the
         session of the view stage (``flow/common/17_abstract.tcl``),   same outline and pins. Top: written again from the frozen
         with every layer that the block uses as obstruction            top's database
Netlist  routed gate-level Verilog without fill cells, written by the   partition: written by the final stage from the changed
         final stage (``flow/common/16_final.tcl``)                     database. Top: the frozen top's netlist
SPEF     one extraction of the routed layout in the final stage, with   partition: extracted again after the ECO's routing, in the
         the kit's extraction rules and vias at the technology LEF's    same way. Top: the frozen top's SPEF
         resistance, written once per corner with the capacitance
         scaled by 1.12 (slow), 1.00 (typical) and 0.88 (fast)
Liberty  one session of the view stage per corner, which reads only     partition: written in the same sessions from the changed
         that corner's cell and SRAM Liberty, that corner's SPEF and    database. Top: written again from the frozen top's database
         the ``func`` SDC less ``set_driving_cell``, with propagated    and SPEF with the changed partition's view of each corner
         clocks. The top's view also reads the partition's view of its
         corner
SDC      ``<level>_<mode>_<corner>.sdc``, one per mode and corner,      partition: resolved again on the changed layout. Top: resolved
         written from ``constraints/<level>_<mode>.sdc`` of the commit  on the frozen top's layout with the changed partition's views
         with the budgets' reference resolved (section 8.5)
======== ============================================================== ==============================================================

The SRAM views of the fast corner are given by the kit at -55 C and stand
in for -40 C (Specification, section 4.1). The driving cell is left out of
the timing views because the model would otherwise count it into every
arc.

8.3 Estimates
-------------

The following figures and views are estimates, and an integrator should
treat them as such.

* The top's power and IR drop take the partitions' power from their timing
  views, not from their netlists.
* The three SPEF corners of each level are one extraction, scaled in
  capacitance only. Resistance is the same at every corner.
* The top's timing views and its sign-off timing see the partition through
  its timing views. The flat timing of section 10 reads the netlists and
  SPEF of both levels and is the check of the boundary paths.

8.4 Fill
--------

Neither level carries metal or active fill, and the GDS is handed over
unfilled. Fill must be inserted over the merged chip, the block included,
before the kit's density deck can pass. TopMetal2 above the block belongs
to the chip grid, so its density can only be met at the chip. The global
densities measured on the unfilled GDS of release 2.1 (run r38, ``make
density-eco2``) are given below with the kit's minimum. No layer reaches
its maximum.

==========  =======  ==========  ==========
Layer       Minimum  fft_engine  range_top
==========  =======  ==========  ==========
Activ       35%      35.08%      34.10%
GatPoly     15%      21.32%      20.37%
Metal1      35%      28.79%      29.10%
Metal2      35%      13.87%      15.54%
Metal3      35%      17.02%      19.64%
Metal4      35%      12.43%      15.70%
Metal5      35%      9.62%       13.19%
TopMetal1   25%      8.66%       11.58%
TopMetal2   25%      0.00%       0.00%
==========  =======  ==========  ==========

The partition gives 7 markers, one for the global minimum of each metal
layer. The top gives 102: the global minimum of Activ and of every metal
layer, and the local minimum of Metal2 to Metal5 in 22 to 24 windows of
800 x 800 um each, so fill is needed across the whole block. These are
the counts of release 1.1 (run r25).

8.5 Constraints
---------------

The project's SDC counts every port budget from the register nearest the
mean clock arrival of its clock (Specification, section 6.2). A procedure
of the sign-off command finds that register on the routed layout and
passes its clock pin to ``set_input_delay`` and ``set_output_delay`` as
the reference pin (section 3.3). A timer without the procedure cannot read
that SDC, so the hand-off SDC names the pin itself. Every other line,
with the variables and loops, is the project's.

The register nearest the mean is not the same at every corner, because
the tree's delays do not scale alike. The hand-off SDC is therefore
written once per mode and corner, and must be read with the Liberty and
SPEF of its corner. It also propagates its clocks, as sign-off does,
because a reference pin takes its arrival from the routed tree.

``make handoff`` writes and checks each file in the steps below, for every
level, mode and corner.

1. The level's final DEF is extracted as sign-off extracts it, with the
   kit's rules, vias at the technology LEF's resistance, and the
   capacitance scaled by 1.12, 1.00 and 0.88
   (``scripts/handoff_extract.tcl``). On the partition this gives
   sign-off's parasitics line for line.
2. An OpenROAD session reads the DEF, the corner's Liberty and these
   parasitics, declares the clock tree built and reads the project's SDC,
   as sign-off does (``scripts/handoff_timing.tcl``). The partition is
   read by its timing views, and its LEF marks it as a block, so its
   registers take no part in the top's mean. The constraints that the
   timer then holds name one reference pin for each clock.
3. ``scripts/handoff_sdc.py`` writes the hand-off SDC from the project's
   SDC. The ``source`` of the procedure becomes ``set_propagated_clock``,
   and each call becomes a ``get_pins`` of the pin found in step 2. The
   script stops if the SDC sources any other file or uses the procedure
   in another way.
4. Plain OpenSTA (``sta``) reads the hand-off SDC with the routed netlist,
   the Liberty and the same parasitics, in an empty environment that
   holds nothing of the sign-off command.
5. Both sessions report, for every port, the worst setup and hold slack
   of its paths and its arrival, for an output also its required time,
   and the arrival at each reference pin. Both write the constraints back
   with ``write_sdc``. The file passes only if the reports and the written
   constraints are identical.

The constraints of step 2 are the same as those that sign-off records, on
the partition at every mode and corner of the release 1.0 sign-off run and
on the top in a timing-only sign-off run of the same layout.

``make handoff`` also removes the reference pin from both lines of the
partition's first input budget (``func``, slow corner) and requires the
check to fail on that file. It fails on 47 ports, and the hold slack of
``in_coef[0]`` goes from +0.236 ns to -0.996 ns (run r19). The pin must
go from both lines, because OpenSTA keeps one reference pin for a port
and clock, so a ``-min`` line with the pin gives it back to the ``-max``
line without it.

The reference pins of the release 1.0 layouts are listed below. Both
modes resolve to the same pins, and the arrival is that of the rising edge
at the pin, early and late, on sign-off's parasitics (run r19). The layouts
of release 1.1 resolve to other registers, such as a lane flop of the
16-word line at the partition's typical corner, and the manifest of each
package lists them with their arrivals (run r26). Those of release 2.0
are listed in the manifests of run r37, in which all 24 hand-off SDC
files of both packages agreed with the project's SDC in plain OpenSTA.

========== =================== ====== =============================================== ===================
Level      Corner              Clock  Reference pin                                   Arrival (ns)
========== =================== ====== =============================================== ===================
fft_engine ``slow_1p08V_125C`` clk    ``u_bf2i_1.g_registers.u_delay.line_q[19][9]``  1.2320 to 1.3617
                                      ``$_DFF_P_/CLK``
fft_engine ``typ_1p20V_25C``   clk    ``u_bf2i_1.g_registers.u_delay.line_q[26][2]``  0.7771 to 0.8589
                                      ``$_DFF_P_/CLK``
fft_engine ``fast_1p32V_m40C`` clk    ``u_twiddle_1.out_im[3]$_DFF_P_/CLK``           0.5170 to 0.5715
range_top  ``slow_1p08V_125C`` clk    ``u_result_fifo.g_entry[15].stored[22]``        2.3517 to 2.5992
                                      ``$_DFF_P_/CLK``
range_top  ``typ_1p20V_25C``   clk    ``u_writer.wr_data[167]$_DFF_P_/CLK``           1.4622 to 1.6161
range_top  ``fast_1p32V_m40C`` clk    ``u_writer.held_low[77]$_DFF_P_/CLK``           0.9596 to 1.0606
range_top  ``slow_1p08V_125C`` hclk   ``u_fabric.u_win_cross.read_data[14]``          0.7541 to 0.8335
                                      ``$_DFF_P_/CLK``
range_top  ``typ_1p20V_25C``   hclk   same                                            0.4766 to 0.5267
range_top  ``fast_1p32V_m40C`` hclk   same                                            0.3172 to 0.3506
========== =================== ====== =============================================== ===================

The ECO's top resolves to the same pins. The ECO's partition resolves to
``u_twiddle_2.re_low_q[0]`` (1.2387 to 1.3691 ns, slow),
``u_bf2ii_2.g_registers.u_delay.line_q[2][3]`` (0.7811 to 0.8633 ns,
typical) and ``u_twiddle_2.common_low_q[4]`` (0.5192 to 0.5739 ns, fast),
each at its ``$_DFF_P_/CLK`` pin, because the rerouted nets change the
coupling on its clock nets. The manifest of each variant lists the pins.

The pins were chosen on sign-off's parasitics, which the hand-off does not
carry. The packaged SPEF is the final stage's own extraction, whose clock
nets hold about 10% more capacitance (median over the partition's 597
clock nets). Read with the packaged SPEF, the project's SDC would choose
other registers at every corner, and the port arrivals, required times
and slacks of the hand-off SDC then differ from it by at most 1.2 ps on
the partition and 2.5 ps on the top (run r19, ``func``).

9. Leakage-blanking ECO
=======================

9.1 Change
----------

After the ECO the peak search ignores the mirrored bins 0 to K-1, with K
from CTRL.SPARE (Interface specification, section 4.4). The change is a
compare of the mirrored bin with K and a gate on the D input of
``cand_above_q`` in the peak search, made of 13 spare gates that the
partition carries from its first layout (Specification, section 13). No
flop is added, so the change brings no clock sink, scan cell or reset.

The ECO keeps the partition's outline, pins, pin order, every cell and its
place, and the clock tree. Only the wires of the touched nets change. All
four placements, in R0 and in MX, therefore take the changed partition, and
the top's layout, netlist and parasitics stay as they are. The port
budgets of both levels are unchanged.

9.2 Applying the ECO
--------------------

The frozen RTL and scripts are not edited. The ECO is applied by the
steps below, each a make target.

==================================== ===================================================================
Command                              Result
==================================== ===================================================================
``make eco-tree``                    copies ``rtl/``, ``tb/`` and ``model/`` to ``build/eco/tree`` and applies
                                     ``eco/blanking.patch``, the RTL and testbench changes, to the copy
``make eco-bench``                   runs every run of both testbenches on the patched copy
``make eco``                         resynthesizes the patched partition as the reference for
                                     equivalence, runs the ECO stage on the routed partition, the final
                                     stage, the views and the GDS, then builds the top that takes them
``make signoff``                     signs off the frozen levels, then the ECO with
                                     ``signoff/fft_engine_eco.toml`` and ``signoff/range_top_eco.toml``,
                                     then the project's own checks on both
``make flat-timing-eco``             flat timing of both levels with the changed partition
``make clock-report-eco``            clock insertion and skew of both levels with the changed partition
``make handoff HANDOFF_VARIANT=eco`` collects the ECO's views, with ``eco/`` (section 8.1)
==================================== ===================================================================

The ECO stage ``eco/blanking.tcl`` reads the frozen partition's final
database. It finds the mirrored-bin nets at the D inputs of
``cand_bin_q``, the K at the outputs of ``spare_q`` and the D input of
``cand_above_q`` by name. For each of the 13 gates, taken in logic order
from ``cand_above_q`` backwards, it queries the database for the nearest
free spare of that kind, a spare whose inputs all sit on its group's tie
net and whose output drives nothing. It moves the gates' inputs from the
tie nets to the signal nets, puts the last and2 in front of the D input of
``cand_above_q``, and routes only the touched nets again. No cell is added
or moved. The stage repairs antennas only if the new routes break a rule.
Such a repair adds diodes and fails the sign-off goal of no added cell.

The top with the changed partition copies the frozen top's DEF, netlist,
SDC, SPEF and database, merges its GDS with the changed partition's GDS,
and writes its timing views again from the changed partition's views.

9.3 Sign-off configurations
---------------------------

The ECO is signed off with the same limits as the frozen design, in the
two configurations below.

=============================== ======================================== ============================================
Configuration                   Start and kept                           Goals
=============================== ======================================== ============================================
``signoff/fft_engine_eco.toml`` the frozen partition's DEF. Keeps ports, no cell added, removed or moved, at most 40
                                clock tree, placement, base layers,      nets rerouted
                                pins, pin order and outline
``signoff/range_top_eco.toml``  the frozen top's netlist. Keeps ports,   no cell added, removed or resized. Takes the
                                netlist, clock tree and logic            changed partition's LEF, GDS and Liberty
=============================== ======================================== ============================================

10. Measured figures
====================

The figures below were measured on the routed designs of release 2.1,
built from a clean checkout by ``make signoff SIGNOFF_FLAGS=--release`` in
run r39, beside those of release 2.0 from the same run (the figures of
its own release run r37 again) and those of release 1.1 from run r26.
Slacks are setup at the slow corner and hold at the fast corner unless
stated. The release 2.0 column is the frozen design; its blanking ECO
keeps every cell and both trees, and its figures are in the run records.

========================================================= =========================== =========================== =========================== ======
Figure                                                    Release 1.1 (r26)           Release 2.0 (r37, r39)      Release 2.1 (r39)           Run
========================================================= =========================== =========================== =========================== ======
``clk`` period in ``func``                                7.2727 ns                   6.25 ns                     6.25 ns                     r39
Word width W, cells of the partition and the top          12; 20,923 and 6,617        12; 20,694 and 6,747        12; 20,636 (a) and 6,747    r39
Partition outline                                         1,320.72 x 721.98 um        same                        same                        r39
Die                                                       2,752.32 x 1,867.32 um      same                        same                        r39
Sign-off setup and hold, partition                        +1.062 ns, +0.067 ns        +0.131 ns, +0.053 ns        +0.131 ns, +0.053 ns        r39
Sign-off setup and hold, top (partition by its views)     +0.162 ns, +0.051 ns        +0.098 ns, +0.031 ns        +0.098 ns, +0.031 ns        r39
Flat setup, ``func``, slow                                +0.064 ns                   +0.073 ns                   +0.073 ns                   r39
Flat hold, fast                                           +0.059 ns                   +0.028 ns                   +0.028 ns                   r39
Flat hold, slow                                           +0.101 ns                   +0.095 ns                   +0.095 ns                   r39
``clk`` insertion over both levels, slow                  2.258 / 2.385 / 2.744 ns    2.036 / 2.302 / 2.709 ns    2.038 / 2.303 / 2.709 ns    r39
``clk`` skew over both levels, slow                       0.486 ns                    0.673 ns                    0.671 ns                    r39
``hclk`` insertion and skew, slow                         0.804 / 0.817 / 0.831 ns,   0.814 / 0.831 / 0.849 ns,   0.814 / 0.831 / 0.849 ns,   r39
                                                          0.028 ns                    0.036 ns                    0.036 ns
Partition clock pins, slow                                not given                   0.884 to 0.893 ns           tree unchanged              r39
Partition sinks after the partition clock pin, slow       1.38 to 1.58 ns             1.14 to 1.45 ns             tree unchanged              r39
Static IR drop per rail, partition, share of its 1.5%     0.063%, 4%                  0.062%, 4%                  0.062%, 4%                  r39
Static IR drop per rail, top (estimate), share of 1.5%    0.102%, 7%                  0.076%, 5%                  0.076%, 5%                  r39
Power of one partition at the workload                    44.87 mW                    51.54 mW                    51.58 mW                    r39
Power of the block at the workload (estimate)             201.6 mW                    231.4 mW                    231.6 mW                    r39
Top's own cells and macros                                22.12 mW                    25.25 mW                    25.27 mW                    r39
Chirp interval and latency                                704 and 807 cycles          704 and 807 cycles          704 and 807 cycles          r39
========================================================= =========================== =========================== =========================== ======

(a) Cells of the patched partition's synthesis, the reference for the
equivalence check; the layout keeps the cells of release 2.0, spare gates
included.

Release 1.0 (runs r14, r16) had a partition of 52.4 mW, a block of
236.9 mW and a skew of 0.584 ns at 137.5 MHz. Insertion figures are given
as minimum, mean and maximum. Both levels meet the insertion limit of
5.1 ns and the skew limit of 0.7 ns, at 2.1 with 0.029 ns to spare. The
first ECO keeps both trees, and its clock check gave 2.037 / 2.302 /
2.709 ns and 0.673 ns (runs r37, r39). The partition sinks of release
2.0 start with the delay-line macros, whose clock is taken one level
above their leaf (Specification, section 17.4).

11. Changes in release 2.0
==========================

Release 2.0 is the 160 MHz grade of the same block (Specification,
section 17). For the integrator:

- Clock: ``clk`` has a period of 6.25 ns in ``func``. ``hclk`` stays at
  50 MHz and both clocks at 20 MHz in ``shift``. A block signed off at
  6.25 ns also meets 7.27 ns, so release 2.0 serves the 137.5 MHz grade
  too.
- Pins and outlines: unchanged. The die, the partition's outline, the
  pin sides and order, the macro places and the supply pins are those of
  release 1.1.
- Port timing: the data and AHB budgets are unchanged in nanoseconds
  (section 3.1), so their shares of the period grow. The neighbours'
  launch and capture times must fit in the 6.25 ns period with them. The
  scan ports keep 20% of the period, 1.25 ns in ``func``. The partition's
  internal budget is 1.65 ns (section 3.2).
- Latency and rate: unchanged, 704 cycles per chirp and 807 cycles from
  the last beat to the last result (top bench ``workload``). At 160 MHz a
  chirp takes 4.40 us.
- Handshakes, registers and result formats: unchanged (Interface
  specification).
- Power: higher with the clock, within the goals of the 160 MHz grade
  (section 10).
- The leakage-blanking ECO is applied to the 2.0 partition with the same
  patch and the same 13 spare gates (section 9).

12. Changes in release 2.1
==========================

Release 2.1 makes leakage blanking symmetric about zero range: a bin is no
candidate when its mirrored bin, read as a signed number, is smaller than
K in size (Interface specification, section 4.5). It is a second ECO on
the routed partition of the first one, made of 13 more spare gates, with
no cell added, removed or moved (Specification, section 18). For the
integrator:

- Pins, outlines, pin order, supply pins, the clock trees and the top's
  layout, netlist and parasitics are those of release 2.0. The partition's
  LEF is unchanged, and its GDS and Liberty views are written again.
- Port timing: the changed nets lie inside the peak search, so the
  partition's Liberty arcs move by at most 0.013 ns (``scan_out[3]`` at
  the slow corner, a route next to the changed ones) and the ``pk_`` and
  ``clk`` arcs by at most 0.003 ns, against the views of release 2.0
  (run r38). The port budgets of both levels are unchanged.
- CTRL.SPARE now gives K for the symmetric rule. K = 0 and K = 1 behave
  as in release 2.0.
- Latency, rate, handshakes, registers and result formats are unchanged.

The release is built by the steps of section 9.2 with the names of the
second change, each a make target.

======================================= ===================================================================
Command                                 Result
======================================= ===================================================================
``make eco2-tree``                      copies ``rtl/``, ``tb/`` and ``model/`` to ``build/eco2/tree`` and
                                        applies ``eco/blanking.patch``, then ``eco/symmetric.patch``
``make eco2-bench``                     runs every run of both testbenches on that copy
``make eco2``                           resynthesizes the patched partition as the reference for
                                        equivalence, runs ``eco/symmetric.tcl`` on the first ECO's final
                                        database, the final stage, the views and the GDS, then builds
                                        the top that takes them
``make flat-timing-eco2``               flat timing of both levels with the changed partition
``make clock-report-eco2``              clock insertion and skew of both levels with it
``make density-eco2``                   the kit's density rules on both levels' GDS
``make handoff HANDOFF_VARIANT=eco2``   collects the views with both patches, both ECO scripts and the
                                        case sets (section 8.1)
======================================= ===================================================================

``make signoff`` signs off the second change after the first, with
``signoff/fft_engine_eco2.toml`` (start: the first ECO's partition DEF,
keeping ports, clock tree, placement, base layers, pins, pin order and
outline, at most 40 nets rerouted) and ``signoff/range_top_eco2.toml``
(start: the frozen top's netlist), and runs the project's checks on it.

12.1 Spare gates left after both changes
----------------------------------------

Of the 60 spare gates of the partition's six groups, 26 are used. The
free ones are listed below by group and kind for a later change (x: free).
Group 1 is used up and group 4 keeps one inverter, so a later change near
the peak search takes its gates from groups 0 and 2, or from groups 3 and
5 at the far side of the core.

============== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Group (core)   nand2 nor2  inv   and2  or2   xor2  xnor2 a21oi o21ai mux2  Free
============== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
0 (0.17, 0.20) x     x     x           x           x     x     x           7
1 (0.50, 0.20)                                                             0
2 (0.83, 0.20)             x     x     x     x                 x     x     6
3 (0.12, 0.75) x     x     x     x     x     x     x     x     x     x     10
4 (0.50, 0.42)             x                                               1
5 (0.88, 0.75) x     x     x     x     x     x     x     x     x     x     10
Free           3     3     5     3     4     3     3     3     4     3     34
============== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Every spare input sits on its group's tie net, which is low, and a spare
is free while its inputs are all there and its output drives nothing. Both
ECO scripts find free spares by that rule.

