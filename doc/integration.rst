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

The block is handed over as one layout of both levels, built from the RTL
of the release that the README names, with the outline, pins and budgets
of release 2.0.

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
since release 2.0 and 7.2727 ns in release 1.1, ``hclk`` 20 ns, both
50 ns in ``shift``). The budgets of the data ports are the same in
nanoseconds in both grades; the shares below are those at 6.25 ns. Every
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
``in_*``, ``cfg_*``,     in     4.40 ns, 70.4%      0.10 ns, 1.6% 10.0 ns, 20%
``rst_n``
``pk_*``                 out    4.40 ns, 70.4%      0             10.0 ns, 20%
``scan_in[3:0]``         in     1.25 ns, 20%        0             10.0 ns, 20%
``scan_out[3:0]``        out    1.25 ns, 20%        0             10.0 ns, 20%
======================== ====== =================== ============= ===============

In ``func`` the partition's ``rst_n`` comes from the top's synchronized
core reset and is sampled by the partition's synchronizer, assertion
included, so it has the budget of the sample inputs. In ``shift`` the
synchronizer is bypassed, and ``rst_n`` is bounded to one period of 50 ns
from the pin without clock latency, with no hold check.

In the ``shift`` mode every minimum delay is 0.

Every partition port is registered next to its pin, and each boundary
path runs from a flop in the top's strip to a flop in the partition. The
top's side of the path takes the 4.40 ns, and the partition keeps 1.65 ns
(2.67 ns at 7.27 ns) for the short path between pin and port register
after the setup uncertainty. The flat timing of both
levels (section 9) closes these paths with the real clock arrivals.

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
section 9.

4. Clocking
===========

4.1 Core clock
--------------

``clk`` runs at 160 MHz (137.5 MHz in release 1.1) and is shared with the
neighbouring blocks,
which exchange data with this block without synchronizers. One branch runs
from a buffer beside the ``clk`` pin to the four partition clock pins.
The top's own flops and macros hang on a second branch, which starts with
a short delay chain at the root, sized so that the top's sinks arrive in
the middle of the partitions' sink window at the slow corner. The top's
bank, row and engine data registers sit behind clock gates of their own
on that branch. Each
partition has its own tree from its clock pin, in which the lanes of the
register delay lines sit behind a second clock gate. The limits are listed
below.

========================================================= ==========
Segment                                                   Limit (ns)
========================================================= ==========
``clk`` pin to a partition clock pin                      1.6
Partition clock pin to any sink                           2.0
``clk`` pin to any flop or macro clock pin, both levels   5.1
Skew across all sinks of both levels                      0.7
========================================================= ==========

The arrival at the partition clock pins, the insertion and skew over all
``clk`` sinks of both levels, and the mean arrival at the top's registers
are given in section 9.

4.2 Fabric clock
----------------

``hclk`` runs at 50 MHz and may have any phase relation to ``clk``. All
crossings between the two clocks are inside the block. The crossing
figures of the Interface specification (copy delays, waits and hand-over
outcomes, sections 5 and 6) hold for ``hclk`` at 50 MHz and ``clk`` at
137.5 or 160 MHz, at any phase relation.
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
order and may overlap. The top's synchronized core reset drives the
partitions' ``rst_n`` pins, and each partition samples it again on a
``clk`` edge. In test mode the synchronizers of ``rst_n`` are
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
   section tell that the set applies from chirp n when CHIRP_COUNT has not
   yet counted chirp n. When it has, the set applies from chirp n or n+1,
   and the steps cannot tell which.
#. Set ``chirp_new`` on the first beat of the first chirp after each
   switch of the optical array, so that the chirp is not paired with one
   of other scene points.
#. The two strongest bins can belong to one target that lies between two
   bins, and can then hide a weaker second target (R3 in the design
   review table).
#. Clearing ENABLE also clears the pairing history, so the first chirp
   after ENABLE is set again has no valid targets.
#. CTRL.SPARE holds the blanking count K, and the mirrored bins 0 to K-1
   are no candidates (Interface specification, section 4.4). K = 0 blanks
   nothing. Blanking acts on the mirrored bin, not on range, so a moving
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
budget. The last recorded drops and powers are given in section 9. The
top's figures are estimates, because they take the partitions' power from
their timing views.

8. Hand-off views
=================

8.1 Collection
--------------

The views of both levels are collected by ``make handoff`` into one
folder, with a manifest that gives each file's size, SHA-256 and the way
it was made. The make variables are listed below.

====================== ====================== ============================================
Variable               Default                Use
====================== ====================== ============================================
``HANDOFF_DIR``        ``build/handoff``      output folder, replaced only where it holds
                                              an earlier hand-off
``HANDOFF_ENGINE_DIR`` ``build/fft_engine``   build folder of the partition
``HANDOFF_TOP_DIR``    ``build/range_top``    build folder of the top
====================== ====================== ============================================

Nothing is written if a view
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
flow.

======== ==============================================================
View     Content
======== ==============================================================
GDS      final DEF merged with the cell and SRAM layouts, and at the
         top with the partition's GDS (``scripts/def_to_gds.py``)
LEF      abstract of the routed layout, written in the slow corner's
         session of the view stage (``flow/common/17_abstract.tcl``),
         with every layer that the block uses as obstruction
Netlist  routed gate-level Verilog without fill cells, written by the
         final stage (``flow/common/16_final.tcl``)
SPEF     one extraction of the routed layout in the final stage, with
         the kit's extraction rules and vias at the technology LEF's
         resistance, written once per corner with the capacitance
         scaled by 1.12 (slow), 1.00 (typical) and 0.88 (fast)
Liberty  one session of the view stage per corner, which reads only
         that corner's cell and SRAM Liberty, that corner's SPEF and
         the ``func`` SDC less ``set_driving_cell``, with propagated
         clocks. The top's view also reads the partition's view of its
         corner
SDC      ``<level>_<mode>_<corner>.sdc``, one per mode and corner,
         written from ``constraints/<level>_<mode>.sdc`` of the commit
         with the budgets' reference resolved (section 8.5)
======== ==============================================================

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
  its timing views. The flat timing of section 9 reads the netlists and
  SPEF of both levels and is the check of the boundary paths.

8.4 Fill
--------

Neither level carries metal or active fill, and the GDS is handed over
unfilled. Fill must be inserted over the merged chip, the block included,
before the kit's density deck can pass. TopMetal2 above the block belongs
to the chip grid, so its density can only be met at the chip. The global
densities measured on the unfilled GDS of release 2.2 (run r41, ``make
density-fft_engine`` and ``make density-range_top``) are given below with
the kit's minimum. No layer reaches its maximum.

==========  =======  ==========  ==========
Layer       Minimum  fft_engine  range_top
==========  =======  ==========  ==========
Activ       35%      35.07%      34.09%
GatPoly     15%      21.35%      20.40%
Metal1      35%      28.75%      29.06%
Metal2      35%      13.92%      15.56%
Metal3      35%      17.18%      19.68%
Metal4      35%      12.65%      15.84%
Metal5      35%      9.79%       13.25%
TopMetal1   25%      8.66%       11.44%
TopMetal2   25%      0.00%       0.00%
==========  =======  ==========  ==========

The partition gives 7 markers, one for the global minimum of each metal
layer. The top gives 102: the global minimum of Activ and of every metal
layer, and the local minimum of Metal2 to Metal5 in 22 to 24 windows of
800 x 800 um each, so fill is needed across the whole block.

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

The reference pin of each level, mode, corner and clock, with the early
and late arrival of the rising edge at the pin, is listed in the
manifest. Both modes resolve to the same pins.

The pins were chosen on sign-off's parasitics, which the hand-off does not
carry. The packaged SPEF is the final stage's own extraction, whose clock
nets hold about 10% more capacitance (median over the partition's 597
clock nets). Read with the packaged SPEF, the project's SDC would choose
other registers at every corner, and the port arrivals, required times
and slacks of the hand-off SDC then differ from it by at most 1.2 ps on
the partition and 2.5 ps on the top (run r19, ``func``).

9. Measured figures
===================

The figures below were measured on the routed design of release 2.2,
built from a clean checkout by ``make signoff SIGNOFF_FLAGS=--release`` in
run r41, beside those of release 2.1 from its release run r39. Slacks are
setup at the slow corner and hold at the fast corner unless stated.

========================================================= =========================== =========================== ======
Figure                                                    Release 2.1 (r39)           Release 2.2 (r41)           Run
========================================================= =========================== =========================== ======
``clk`` period in ``func``                                6.25 ns                     6.25 ns                     r41
Word width W, cells of the partition and the top          12; 20,694 and 6,747        12; 20,801 and 6,729        r41
Partition outline                                         1,320.72 x 721.98 um        same                        r41
Die                                                       2,752.32 x 1,867.32 um      same                        r41
Sign-off setup and hold, partition                        +0.131 ns, +0.053 ns        +0.177 ns, +0.064 ns        r41
Sign-off setup and hold, top (partition by its views)     +0.098 ns, +0.031 ns        +0.062 ns, +0.059 ns        r41
Flat setup, ``func``, slow                                +0.073 ns                   +0.029 ns                   r41
Flat hold, fast                                           +0.028 ns                   +0.060 ns                   r41
Flat hold, slow                                           +0.095 ns                   +0.209 ns                   r41
Core reset to the SRAM pins, setup (slow) and hold (fast) not timed                   +1.500 ns, +0.575 ns        r41
``clk`` insertion over both levels, slow                  2.038 / 2.303 / 2.709 ns    2.107 / 2.315 / 2.698 ns    r41
``clk`` skew over both levels, slow                       0.671 ns                    0.591 ns                    r41
``hclk`` insertion and skew, slow                         0.814 / 0.831 / 0.849 ns,   0.733 / 0.830 / 0.893 ns,   r41
                                                          0.036 ns                    0.161 ns
Partition sinks after the partition clock pin, slow       1.14 to 1.45 ns             mean 1.546 ns, skew 0.181   r41
Static IR drop per rail, partition, share of its 1.5%     0.062%, 4%                  0.060%, 4%                  r41
Static IR drop per rail, top (estimate), share of 1.5%    0.076%, 5%                  0.079%, 5%                  r41
Power of one partition at the workload                    51.58 mW                    51.75 mW                    r41
Power of the block at the workload (estimate)             231.6 mW                    232.0 mW                    r41
Top's own cells and macros                                25.27 mW                    25.02 mW                    r41
Chirp interval and latency                                704 and 807 cycles          704 and 807 cycles          r41
========================================================= =========================== =========================== ======

Insertion figures are given as minimum, mean and maximum. Both levels meet
the insertion limit of 5.1 ns and the skew limit of 0.7 ns.

10. Changes in release 2.2
==========================

Release 2.2 repairs three faults of release 2.1 and is laid out anew from
its RTL, with the outline, pins, pin order, supply pins and port budgets
of release 2.1. For the integrator:

- Blanking: CTRL.SPARE gives K, and exactly the mirrored bins 0 to K-1 are
  no candidates, in both chirp directions and with either MIRROR value
  (Interface specification, section 4.4). Release 2.1 blanked the mirrored
  bins whose signed size is below K, 2K-1 bins. K = 0 and K = 1 behave as
  in release 2.1.
- Core reset: the first configuration set that the core takes after a
  core reset holds the registers at or after the release, so a CTRL write
  during the reset is obeyed from the first beat (Interface
  specification, section 6.1). Release 2.1 could run for a few cycles on
  the set written before the reset and count a framing error.
- Reset timing: each partition samples its ``rst_n`` on a ``clk`` edge for
  assertion too, so a partition's reset takes effect two cycles after
  the top's (Interface specification, section 8). Its ``rst_n`` pin is
  timed with the 4.4 ns budget of the sample inputs. The paths from every
  reset synchronizer through the clear arcs to the SRAM pins are timed
  and met (Specification, section 8).
- The layout is new, so every view is written again, and the partition's
  60 spare gates are all free.
- Latency, rate, handshakes, registers and result formats are unchanged.

