.. ==========================================================================
.. specification.rst : design, floorplan, clocks and verification plan
.. ==========================================================================

==============================================
Diskora-RP Range Processor: Specification
==============================================

1. Design
=========

The range processor turns the beat samples of an 8-channel FMCW receiver
into range and Doppler results. The top level (``range_top``) accepts four
complex samples per beat, corner-turns each chirp through ping-pong SRAM
banks and feeds four placements of one hardened FFT partition
(``fft_engine``). Each engine windows its samples, runs a 256-point
pipelined FFT and reports the two strongest bins of each pixel above a
threshold. The top pairs the peaks of each chirp with those of the chirp
before it, when that chirp had the other direction, and sends one 64-bit
result per pixel and chirp. The core runs at 160 MHz in IHP SG13G2 from
release 2.0 (137.5 MHz in release 1.1; section 17), and
the AHB-Lite configuration slave runs on an asynchronous 50 MHz clock.

Ports, registers, result formats, resets and arithmetic are defined in the
Interface specification. This document gives the structure that implements
them, the floorplan and clock plan with their sizes derived, the budgets
and the verification plan.

2. Levels, clocks and modes
===========================

The names below are used by the constraints, the flow and the sign-off
configurations, and do not change.

=========================== ============== ===============================================
Item                        Name           Value
=========================== ============== ===============================================
Top level                   ``range_top``  about 12,000 cells, 9 SRAM macros
Partition                   ``fft_engine`` about 19,000 cells, 2 SRAM macros, placed 4 times
Partition instances         ``u_engine_0`` engine e serves pixels e and e+4
                            to
                            ``u_engine_3``
Core clock                  ``clk``        6.25 ns (160 MHz) in ``func`` (7.2727 ns in release 1.1)
Fabric clock                ``hclk``       20 ns (50 MHz) in ``func``, asynchronous to ``clk``
Functional mode             ``func``       ``scan_en`` = 0, ``test_mode`` = 0
Scan shift mode             ``shift``      both clocks 50 ns, ``scan_en`` = 1, ``test_mode`` = 1
=========================== ============== ===============================================

The partition uses the same names for its clock, reset and test ports
(``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``).
All timing includes scan flops, clock gates, 5% OCV derates and the setup
and hold uncertainties of 0.2 ns and 50 ps. Setup is closed at the slow
corner (1.08 V, 125 C) and hold at the slow and fast corners.

3. Data flow
============

3.1 Beats and corner turn
-------------------------

A beat carries four samples of one time index, and a chirp is 512 beats
(Interface specification, section 3.1). The corner-turn buffer has two sets
(A and B) of four 256x48 banks. The writer fills one set while the reader
empties the other, and the two never share a set.

The writer holds the two beats of an even time index t (pixels 0 to 3, then
4 to 7). On each of the two beats of time t+1 it writes four words, lane j
into bank j, each word holding samples t and t+1 of one pixel. Pixel p goes
to bank p mod 4 at address 128 (p div 4) + t/2. A bank is written at most
once per cycle and holds 8 x 128 / 4 = 256 words per chirp.

The reader makes two passes over a full set, pixels 0 to 3 and then 4 to 7.
In each pass it reads all four banks at address 128 pass + q every second
cycle (q = 0 to 127). The captured word delivers time 2q in one cycle and
2q+1 in the next, so each engine receives one sample per cycle, 256 per
pass and 512 per chirp. Bank e feeds engine e only, so the read data of a
bank crosses one strip to one partition.

3.2 Window
----------

The 256x16 window macro holds the coefficient c(t) of each time index. The
reader reads it in each cycle of a chirp read, one cycle ahead of the
sample, and the registered coefficient travels with the sample to all four
engines on ``in_coef``. AHB window accesses are posted and performed in
cycles without a reader access (Interface specification, section 5.2).

3.3 Engines
-----------

Each engine has this pipeline:

* the input register at the port edge,
* the window multiplier, 12-bit signed by 16-bit unsigned, rounded to W bits
  per component with one bit of headroom (Interface specification, section
  7.1),
* a radix-2\ :sup:`2` single-path delay-feedback FFT of 8 butterfly stages
  with delay lines of 128, 64, 32, 16, 8, 4, 2 and 1 words,
* twiddle multipliers after stages 2, 4 and 6,
* the peak search.

The 128-word and 64-word delay lines are the two 256x32 two-port macros. A
32-bit word holds one complex value of up to 16 bits per component, which
sets the upper limit of W. The shorter delay lines are registers (63 words,
1,764 flops at W = 14). Each butterfly halves its result with rounding, so
the output is X(k)/256 and no stage overflows. The pipeline advances in
every cycle in which a frame is in flight, including the flush after the
last frame of a chirp, and empty slots carry a cleared valid bit.

A chirp's last bins leave the FFT up to about 310 cycles after its last
sample, while the next chirp's configuration is already on the ``cfg_``
port. Each frame therefore captures ``cfg_`` with its ``in_first`` into a
two-entry queue, and the peak search loads the entry when the frame's first
bin arrives. The spare field passes through the same queue into registers
that synthesis keeps, so they are placed, clocked, scanned and timed from
the first netlist.

3.4 Peak search
---------------

Bins leave the FFT in bit-reversed order, and the peak search takes the bin
number as the bit reversal of its output count. The bins of the direction
selected by ``cfg_mirror`` are reported mirrored, as (256 - k) mod 256, so
that a positive bin stands for a positive range in both directions. The
magnitude I\ :sup:`2` + Q\ :sup:`2` is kept at full precision (M = 2W bits)
and compared with a threshold of the same width. The two largest candidates
are kept, and at the end of each frame the engine reports pixel, direction,
count and each peak's bin and magnitude. The ranking and tie rule are in
the Interface specification, section 4.2. These are the two strongest bins,
so one target between two bins can fill both places (R3 in the design
review table).

3.5 Pairing and results
-----------------------

The top keeps the peaks and direction of each pixel's previous chirp. Each
chirp is paired with that chirp under the rules of the Interface
specification, section 4.3, strongest peak with strongest and second with
second. With u and d the signed mirrored bins of the up-chirp and the
down-chirp, a pair gives range u + d and Doppler d - u in half-bin units.
Every chirp sends eight results, one per pixel, whether or not its targets
are valid, so the latency budget of section 11 holds for up-chirps and
down-chirps alike.

3.6 Flow control
----------------

The input is ready while a set is free or a chirp is being written
(Interface specification, section 3.3). The reader starts a chirp only when
its set is full and the result FIFO has room for the chirp's eight results
and for every result still in flight. A chirp's results can still be in the
engines when the next read starts, so the FIFO holds at least 16 entries,
and an engine report never finds the FIFO full. Back-pressure on
``res_ready`` stops the reader at a chirp boundary, both sets fill, and then
``smp_ready`` falls. Framing errors drop the partial chirp and are counted
(Interface specification, section 3.4).

3.7 Configuration
-----------------

The AHB-Lite slave, its registers and the posted window buffer are in the
``hclk`` domain. ENABLE, MIRROR, SPARE and THRESHOLD cross to the ``clk``
domain as one set through a request/acknowledge hand-over, and the status
counters cross back the same way. The core copies its last received set to
the engines at the start of each chirp read, so a chirp is processed
with one set (Interface specification, section 5.3). The data registers of
each hand-over have no reset and change only while no request is pending,
and each reset clears only its own side's request or acknowledge flops.

The fabric side sees the core's reset state through a synchronizer
(STATUS.core_reset). While it is set, window accesses end with ERROR, so a
bus master can never be held waiting by a core in reset, and no
configuration set is sent. The core's side takes a set only on a request
that rises after its request synchronizer has filled following the
release. A request that is already high then holds a set copied before the
release, so it is acknowledged without a load, and the core, whose
``cfg_valid`` is still 0, asks again. The first set that the core takes
after a reset is therefore copied from the registers at or after the
release.

3.8 Array switches, core reset and disable
------------------------------------------

A second review of the plan added four rules (S1 to S4 in the design
review table). They are part of the Interface specification, in the
sections listed below.

========= ===================================================================
Section   Rule
========= ===================================================================
4.3       The beat input ``chirp_new`` marks the first chirp after the
          optical array switches to other scene points, and that chirp is
          not paired with the chirp before.
6.1       The core reset is asserted synchronously to ``clk``, so no SRAM
          pin changes between clock edges.
6.1       A window write posted before or during a core reset is kept, and
          is performed after the release before the configuration set is
          sent, so the first chirp uses the complete window.
5.3       Disable finishes the chirp being read, discards the partial chirp
          and the full sets not yet read, clears the pairing history and
          discards beats until ENABLE is set again.
========= ===================================================================

4. Memories
===========

4.1 Macros
----------

The design uses 17 macros of the kit, each behind a wrapper module. They
are listed below.

================================= =================================== ======= ================
Use                               Macro                               Count   Size (um)
================================= =================================== ======= ================
Corner-turn banks, sets A and B   ``RM_IHPSG13_1P_256x48_c2_bm_bist`` 8       596.48 x 118.78
Window coefficients               ``RM_IHPSG13_1P_256x16_c2_bm_bist`` 1       236.80 x 118.78
FFT delay lines of 128, 64 words  ``RM_IHPSG13_2P_256x32_c2_bm_bist`` 2 x 4   702.83 x 136.97
================================= =================================== ======= ================

All signal pins of these macros lie on one edge (the bottom edge in R0) on
Metal2, and the macros block Metal1 to Metal4. The wrappers tie ``A_DLY``
and ``B_DLY`` high, the bit masks to all ones on the write ports, and the
BIST inputs to 0. ``VDDARRAY!`` joins ``VDD``. The read and write addresses
of a two-port delay line never meet in one cycle. Both address counters are
cleared by the engine's reset to three words apart, the read latency of
the line, and advance together in every cycle, so their distance never
changes. No assertion checks it, because an assertion on the counters
would judge the random state before the first reset.
The kit gives the macros' fast view at -55 C, which stands in for the fast
corner of the standard cells.

4.2 Read path
-------------

The macros' read access time at the slow corner is 5.0 to 5.5 ns, which
leaves about 1 ns of the cycle, as the budget below shows.

=========================================== ==========
Item                                        ns
=========================================== ==========
Period                                      7.27
Setup uncertainty                           -0.20
Access time, slow corner, largest load      -5.50
5% late derate on the access                -0.28
Setup of the capture flop (scan flop, slow) -0.30
Left for the wire and clock skew            about 1.0
=========================================== ==========

Each read data bit therefore drives one capture flop and nothing else, and
the capture flops are placed in the rows next to the pins. The macro clock
pin is on the same tree level as its capture flops.

4.3 Hold padding
----------------

The data, address and control inputs of the macros need about 1.0 ns of
hold at the slow corner and 0.4 ns at the fast one, about one delay cell per
pin. The bit masks are tied, so the top pads 59 pins of each bank and 27 of
the window macro (about 500 delay cells, 8,200 um\ :sup:`2` at 16.3
um\ :sup:`2` each), and each partition pads the logic-driven pins of each
delay-line macro, 52 in release 1.0 and 44 since the upper 8 data bits are
tied (section 16.4). This area is counted in the strips (section 5.3) and the partition's
macro channel (section 5.4).

5. Floorplan
============

5.1 Top level
-------------

The floorplan follows the data flow. Samples enter at the west, are
corner-turned in a horizontal spine across the middle of the die, go north
and south into the four engines, and leave as results at the east. The
sketch below is drawn to no scale.

::

                         north: AHB pins
   +--------------------+------+--------------------+
   |  u_engine_0  (R0)  |      |  u_engine_1  (R0)  |  740
   |   pins south       |      |   pins south       |
   +--------------------+------+--------------------+
   |  north strip                                   |   96
   |  A0  B0  (pins north)  W  A1  B1 (pins north)  |  118.78
   |  A2  B2  (pins south)     A3  B3 (pins south)  |  118.78
   |  south strip                                   |   96
   +--------------------+------+--------------------+
   |  u_engine_2  (MX)  |      |  u_engine_3  (MX)  |  740
   |   pins north       |      |   pins north       |
   +--------------------+------+--------------------+
      west: samples    south: clock,     east: results
                       reset, test

The regions are sized as follows.

=========== ====================================================== ===========================
Region      Contents                                               Size
=========== ====================================================== ===========================
Die         2 x 2 partitions with the spine between the rows       about 2,800 x 1,910 um,
                                                                   1.47:1, long side north
Partitions  ``u_engine_0`` north-west and ``u_engine_1``           about 1,350 x 740 um each
            north-east in R0, ``u_engine_2`` south-west and
            ``u_engine_3`` south-east in MX
Channels    between the two partitions of a row                    100 um wide
Spine       two bank rows, two strips, window macro at the centre  430 um high
Strips      standard-cell rows between a bank row and its          96 um each
            partitions
=========== ====================================================== ===========================

The die is two partition widths and one channel wide, 2 x 1,350 + 100 =
2,800 um, and two partition heights and the spine high, 2 x 740 + 430 =
1,910 um. The spine holds two bank rows and two strips, 2 x 118.78 + 2 x 96
= 430 um. The partitions in MX have their pin edge to the north, so each
partition faces the spine with its pin edge. No channel is wider than the
100 um limit.

5.2 Spine
---------

The north bank row holds A0 and B0 under ``u_engine_0`` and A1 and B1
under ``u_engine_1``, with pins facing north. The south row holds A2, B2,
A3 and B3 in the same order, with pins facing south. Bank pair e therefore
lies next to engine e with its pins towards it, so the read path ends in a
capture flop a few rows away, and the registered data has a hop of a few
hundred microns to the engine's input flops. The window macro sits at the
centre of the north row, between B0 and A1, with its pins facing the north
strip, and its registered coefficient fans out to the four engines. That
row is 4 x 596.48 + 236.80 = 2,623 um long, inside the die width.

5.3 Strips
----------

The strips carry the input staging at the west end, the write pipeline
along both strips, the capture flops, the feeds to the engines, the report
registers, and the pairing unit and result FIFO (about 1,300 flops) over
the east halves of both strips and the spine centre. The AHB slave and the
fabric-domain logic sit at the north end of the north channel.

The strip height is derived from this content (R11 in the design review
table). The flops alone come to 150,000 to 160,000 um\ :sup:`2`. Two strips
of 76 um held about 198,000 um\ :sup:`2` of cells at 52%, which corresponds
to about 2,500 um of usable row length per strip. At 96 um the same length
holds about 250,000 um\ :sup:`2` at 52%, which covers the flops, the 8,200
um\ :sup:`2` of hold padding and about 80,000 um\ :sup:`2` of logic and
ties.

5.4 Partition
-------------

The partition is about 1,350 x 740 um. Its two delay-line macros are stacked at
the outer edge with their pin edges facing a shared macro channel of about
90 um, one macro in R0 and one in MX. The channel holds the capture flops,
the hold padding and the butterflies of stages 1 and 2. The stack is 2 x
136.97 + 90 = 364 um high, which leaves 376 um towards the pin edge. The
window multiplier sits at the pin edge, stages 3 to 8 fill the middle, and
the peak search returns to the pin edge.

The partition core is 999,000 um\ :sup:`2`, of which the macros take
192,500 um\ :sup:`2`. At 52% the remaining 806,500 um\ :sup:`2` holds about
419,000 um\ :sup:`2` of cells, a mean of 22 um\ :sup:`2` per cell for 19,000
cells. The first synthesis replaces this mean with measured areas. The
macros cannot sit side by side, because that needs a partition about 1,470
um wide, and at the same area the die would become about 3,040 x 1,790 um,
or 1.70:1.

5.5 Macro orientation and layers
--------------------------------

Only the orientations R0, MX, MY and R180 are used, because they keep the
macros' Metal4 supply pins vertical, where the Metal5 straps cross them.
Partitions route signals on Metal1 to Metal5. The top routes signals up to
TopMetal1 and leaves TopMetal2 to the chip grid. Utilization starts at 52%
of the partition core after macros and of the top's free area.

6. Clocks
=========

6.1 Clock tree
--------------

The ``clk`` pin is at the south end of the south channel. The top's tree
runs a trunk up that channel to the spine centre and branches to the four
partition clock pins, which sit at the middle of each pin edge, and to the
top's flops and nine macros. The route from the pin to a partition clock
pin is about 1.9 mm, 955 um up the channel and about 940 um across the
spine. The partition tree is built once and its latency is measured, and
the top balances its sinks to the partition sinks. The limits are listed
below.

========================================================= ==========
Segment                                                   Limit (ns)
========================================================= ==========
``clk`` pin to a partition clock pin                      1.6
Partition clock pin to any sink                           2.0
``clk`` pin to any flop or macro clock pin, both levels   5.1
Skew across all sinks of both levels                      0.7
========================================================= ==========

Partition sinks therefore arrive within 3.6 ns, 1.5 ns under the insertion
limit. The tree is kept short because the OCV derate grows with latency.
``hclk`` has a separate tree from its north pin, held to the same
insertion limit and not balanced to ``clk``.

6.2 Reference for port budgets
------------------------------

Port budgets count from the mean clock arrival at the block's registers,
because the neighbours share the clock root and balance to the same
insertion (R10 in the design review table). Port registers therefore need
only stay near the mean. The mean is measured at the first clock-tree run
and stated in the integration notes. Hold across the partition boundaries
is closed at the fast corner on the flat netlist.

7. Port budgets
===============

7.1 Top level
-------------

The top-level ports have the budgets below, as delays outside the block
counted from the mean clock arrival. Back-channel handshakes take the
budget of their direction, and the minimum delays are 0.

================= ================================================ ======= ============ ============
Interface         Ports                                            Edge    Input (ns)   Output (ns)
================= ================================================ ======= ============ ============
Samples           ``smp_valid``, ``smp_data``, ``chirp_first``,    west    2.9          3.6
                  ``chirp_down``, ``chirp_new``, ``smp_ready``
Results           ``res_valid``, ``res_data``, ``res_ready``       east    2.9          3.6
AHB-Lite          ``h*`` ports other than ``hclk``                 north   9.0          9.0
Scan              ``scan_in``, ``scan_out``                        south   20%          20%
================= ================================================ ======= ============ ============

An input leaves 7.27 - 2.9 - 0.2 = 4.2 ns for the path from the pin to its
first register, and an output leaves 7.27 - 3.6 - 0.2 = 3.5 ns from its
last register to the pin. The AHB ports leave 10.8 ns of the 20 ns
``hclk`` period. In the ``shift`` mode all ports are budgeted at 20% of
the 50 ns period. ``rst_n`` enters a synchronizer and has no budget, and
``scan_en`` and ``test_mode`` are constant in ``func``.

7.2 Partition
-------------

Every partition port is registered next to its pin, and the top drives
and captures each partition net with a register in the strip, so each
boundary path runs from flop to flop. The period is split between the
levels. The top keeps 60% of the period,
0.6 x 7.2727 = 4.36 ns, rounded to 4.4 ns, for its launch flop, the wire
across the strip and the pin, because its end of the path carries the hop
of a few hundred microns. The partition keeps the rest for the short path
between pin and port register, as shown below.

=========================================== ==========
Item                                        ns
=========================================== ==========
Period                                      7.27
Top share, outside the partition            -4.40
Setup uncertainty                           -0.20
Partition share, pin to register with setup 2.67
=========================================== ==========

The partition's SDC sets these delays outside its ports.

================================= ============ ============ ===========
Ports                             Direction    Max (ns)     Min (ns)
================================= ============ ============ ===========
``in_*``, ``cfg_*``, ``rst_n``    input        4.4          0.1
``pk_*``                          output       4.4          0.0
``scan_in``, ``scan_out``         both         20%          0
================================= ============ ============ ===========

In the ``shift`` mode all ports are budgeted at 20% of the period, as at
the top. There the partition's ``rst_n`` bypasses its synchronizer and is
bounded to one period from the pin instead, without a hold check. The outputs
mirror the inputs. The partition's 2.67 ns covers the port
register's clock-to-output and the wire to the pin, and the top's 4.4 ns
covers the wire across the strip and the setup of its capture flop. The
minimum input delay of 0.1 ns makes the partition hold its port registers
against a fast launch from the top. The flat timing run closes both setup
and hold of these paths with the real clock arrivals of both levels.

8. Resets
=========

The behaviour of each reset is defined in the Interface specification,
section 6. The synchronizer structure is given below.

====================== =========================== ================ ================ =============
Signal                 Synchronizer                Assertion        Release          ``test_mode``
====================== =========================== ================ ================ =============
``rst_n`` at the top   two stages on ``clk``       ``clk`` edge     ``clk`` edge     bypassed
``rst_n`` in an engine two stages on ``clk``       ``clk`` edge     ``clk`` edge     bypassed
STATUS.core_reset      two stages on ``hclk``      ``hclk`` edge    ``hclk`` edge    no effect
``hresetn``            none                        asynchronous     ``hclk`` edge    no effect
====================== =========================== ================ ================ =============

The top's synchronized reset drives the engines' ``rst_n`` pins, and the
bus releases ``hresetn`` on an ``hclk`` edge.

The core reset is asserted synchronously because an asynchronous assertion
near a ``clk`` edge can move the address and control pins of an SRAM inside
the macro's setup and hold window. For the window macro that can overwrite
coefficients, and nothing reloads them. The engine's second synchronizer
asserts on a ``clk`` edge too, and its ``rst_n`` pin is timed as a
synchronous input with the budget of the sample inputs. An asynchronous
assertion there would pass the top's reset through the engine's
synchronizer and both reset trees to the delay-line macros within one
cycle, which missed setup by 2.5 ns at the slow corner.

Each synchronized reset clears the registers that drive SRAM pins, and the
macros sample that change at the next ``clk`` edge. These paths run from
the synchronizer's last stage through the registers' clear arcs, which the
timer follows only when asked to. The repair stages of the layout time them
through the clear arcs, with every other clear-arc path left untimed, and
the flat timing check times them from the top's and each engine's
synchronizer to every SRAM input pin of both levels, setup and hold at the
slow and fast corners in ``func`` mode. In ``shift`` mode the synchronizers
are bypassed, and the paths from the ``rst_n`` pin are timed for setup
against the mode's one-period bound, while hold from that pin is false by
the mode's constraints.

``hresetn`` resets the fabric domain directly. The bus already releases it
synchronously to ``hclk``, and a synchronizer would keep the slave in reset
for two cycles in which the master's first transfer completes unseen (R6
in the design review table). Its release is timed as an ``hclk`` input. In
``test_mode`` each synchronizer passes its reset input straight through,
so the tester controls the resets from the pins.

9. Scan
=======

Every flop is on a scan chain. Chains stay within one clock domain, are
stitched by placement and hold at most about 1,000 flops each. The chains
are assigned as follows.

================= =========== ===================== ==============================
Chains            Clock       Stitched in           ``scan_in`` / ``scan_out`` bits
================= =========== ===================== ==============================
4 per engine      ``clk``     ``fft_engine``        4e to 4e+3 for engine e
5                 ``clk``     ``range_top``         16 to 20
1                 ``hclk``    ``range_top``         21
================= =========== ===================== ==============================

The partition's chains are stitched once in the partition netlist and
connect to the top's scan ports directly, so each engine holds up to about
4,000 scan flops. No chain ends on the first stage of a synchronizer, so no scan
output follows a flop that samples an asynchronous input.

Clock gates are the kit's ``sg13g2_slgcp_1`` behind a wrapper, opened by
``scan_en``. They sit on the enables that cover a register group (engine
idle, pairing table, result FIFO and configuration), on each lane of
the register delay lines, 12 in each engine behind its idle gate
(section 16.2), and on the top's bank, row and engine data registers, 18
in all (section 16.5). ``scan_en`` reaches the scan flops and clock gates through
a buffer tree.

10. Power
=========

The grids of the two levels are stacked as follows.

=============== ============================ ============== ==================
Level           Grid                         Supply pins    Static IR drop
=============== ============================ ============== ==================
``fft_engine``  Metal5 and TopMetal1         TopMetal1      1.5%
``range_top``   Metal5 and TopMetal1         TopMetal1      1.5%
Chip            TopMetal2                    none           chip budget
=============== ============================ ============== ==================

Metal5 straps cross the macros' vertical Metal4 supply pins. The
partitions' TopMetal1 straps continue into the strips, where they join the
top's Metal5 straps. TopMetal2 stays free for the chip grid. The static
IR-drop limit of 3% per rail is shared as 1.5% per level, because the drop
inside a partition adds to the drop of the top grid at the partition's
supply pins.

11. Budgets
===========

11.1 Latency
------------

The latency from a chirp's last beat to its last result, without
back-pressure, is budgeted below against the 900-cycle limit.

================================================================ =======
Step                                                             Cycles
================================================================ =======
Input register, write pipeline, set hand-over                    8
Both read passes, capture and engine input register              516
Engine, last sample in to peak report (255 plus pipeline)        310
Peak transport, pairing of four reports, FIFO, output register   20
Total, 46 cycles under the limit                                 854
================================================================ =======

11.2 Throughput
---------------

A chirp needs 512 read cycles, within the 704-cycle chirp period, and 512
beats at one per cycle on the input. The reader starts the next chirp in the
last cycle of a read, so the reads of two chirps follow without a gap. One
chirp per 704 cycles at 137.5 MHz carries 256 samples per channel, or 50
MS/s per channel. Neither figure depends on W.

11.3 Timing at placement
------------------------

The first placed run of each level must reach a worst setup slack of -0.36
ns or better at the slow corner, which is 5% of the period.

12. Word width
==============

W is the FFT word width per component. It is planned at 14, accepted from
12 to 16, and set from the first synthesis so that the partition comes
nearest 19,000 cells. The magnitude and threshold width is M = 2W (24 for
the chosen W = 12), and the partition's ``cfg_threshold``, ``pk_mag0`` and ``pk_mag1``
follow it. The delay-line macros limit W to 16 (section 3.3).

The cell counts measured at the first synthesis are recorded in section
12.1.

12.1 Measured cell counts
-------------------------

The first synthesis (run r01) gave the counts below, at the slow corner with
the technology LEF, kept registers and the instantiated clock gates, before
scan. The top was synthesized with the four partitions as black boxes.

====== ======================= ======================
W      ``fft_engine`` cells    ``range_top`` cells
====== ======================= ======================
12     20,673                  6,587
14     23,509
16     26,455
====== ======================= ======================

W = 12 comes nearest 19,000 and is the word width of the design, so M = 24.
The partition is 9% above the estimate and the top 45% below its 12,000.
Neither count is met by padding or cutting function.

12.2 Outlines from the measured areas
-------------------------------------

The outlines below are derived from the placed areas of the first layout
(runs r02, r03 and r07), with scan flops, and are the outlines of the frozen
design.

=========================  ===================  ==================  ====================  =====================
Level                      Placed cell area     Free area at 52%    Outline (um)          Area (um2)
=========================  ===================  ==================  ====================  =====================
``fft_engine``             383,100 um2          736,700 um2         1,320.72 x 721.98     953,530
``range_top``              305,500 um2 (a)      587,500 um2         2,752.32 x 1,867.32   5,139,460 (die)
=========================  ===================  ==================  ====================  =====================

(a) The top's own cells in the strips and channels, after repair.

The partition's free core area after the two delay-line macros and their
halos is 709,400 um2, so the partition starts at 52% and holds 54.0% after
repair. The top's free area of 548,500 um2 holds 55.7% after repair, with
the south channel kept clear of cells to leave it to the clock trunk and
the wires between the strips. Both outlines keep the long side east-west,
the partition at 1.83:1 so that the top with its spine comes out at
1.47:1. The two bank rows stand 4.4 um apart, because the banks' n-wells
break the kit's p-well width rule where the rows abut.

13. Leakage blanking
====================

The peak search ignores the mirrored bins 0 to K-1, with K from the spare
field of the configuration set (0 to 15). A mirrored bin is R - D or R + D,
depending on the chirp direction, so blanking follows range only for
static targets (Interface specification, section 4.4).

13.1 Logic
----------

Each frame's K travels with its threshold through the configuration queue
and is loaded into ``spare_q`` of ``eng_peak`` together with
``threshold_q``, when the frame's first bin pops the queue. The 8-bit
mirrored bin of each bin is compared with the 4-bit K, and the result gates
the threshold compare at the D input of ``cand_above_q``. A bin of 16 or
more is never blanked. No flop is added for blanking.

The peak search computes the mirrored bin and the threshold compare in one
stage, from ``mag_bin_q``, ``mag_q``, ``mirror_q``, ``down_q`` and
``threshold_q``, and registers them as ``cand_bin_q`` and ``cand_above_q``
in the candidate stage. The blanking compare sits in that same stage and
reads the mirrored bin at the D inputs of ``cand_bin_q`` and ``spare_q`` in
the cycle in which the threshold compare reads ``threshold_q``.

A compare after ``cand_bin_q``, gating the accept between the candidate
stage and the update, would read ``spare_q`` one cycle late. ``spare_q`` is
loaded in the cycle before the next frame's first threshold compare, and in
that cycle the last bin of the frame before stands in the candidate stage
when the frames follow without a gap. That bin would be blanked with the
next frame's K. It is raw bin 255, which is mirrored bin 1 in the mirrored
direction, where leakage lies. Both frames of a chirp have the same K, but
the reader starts the next chirp in the last cycle of a read whenever its
set is full, and then the frames of two chirps follow without a gap.

13.2 Spare cells
----------------

The partition carries six groups of spare gates for a later metal change.
Each group holds one nand2, nor2, inverter, and2, or2, xor2, xnor2, a21oi,
o21ai and mux2, with every input tied low by its own tie cell, and the
gates are kept from repair and sweeping. A spare is free while its inputs
all sit on its group's tie net and its output drives nothing. All 60 are
free in the delivered layout.

14. Verification
================

14.1 Model and cases
--------------------

A bit-exact reference model in ``model/`` implements the Interface
specification, from beats to result words and register reads, with the
blanking count K of every chirp. The cases that the project generates with
``model/gen_cases.py --eco`` are kept in ``eco/cases/``, each with the K of
every chirp (0, 15, 1 and 6 repeated) in its ``spare`` file. The case
groups below are named after what they hold.

=============== ================================================================
Case group      Content
=============== ================================================================
mirror0         targets of known range and velocity of each sign, ``mirror`` = 0
mirror1         the same targets with ``mirror`` = 1
between         a target between two bins, and one with a weaker second target
threshold       threshold at 0, at its maximum and one LSB either side of a peak
sequences       direction sequences U-U-D and D-D-U
switch          ``chirp_new`` on the first chirp after an array switch
fullscale       samples at both rails and full-scale tones, for the FFT headroom
noise           noise of rising level without targets, against a low threshold
workload        the scene that the workload run streams
probe           the same samples in every pixel of a chirp, so that one threshold at a peak's magnitude tests that magnitude in every engine and frame
blanking        K = 0, 1, 6 and 15 with targets at mirrored bins K-1 and K in both directions, a moving target blanked in one direction only, and a leakage peak below K that wins without blanking
blanking1       the blanking case with ``mirror`` = 1
=============== ================================================================

14.2 Testbench
--------------

The top-level testbench is self-checking, written from the Interface
specification independently of the RTL, and compares each result and
register read with the model. It tests all four engines where they stand,
and runs in Verilator under the sign-off command. Its runs are listed
below.

================ ==================================================================
Run              Covers
================ ==================================================================
workload         sustained chirps at one per 704 cycles, printing the chirp interval and the worst latency, and giving the activity for power
backpressure     random stalls on ``res_ready`` and gaps on ``smp_valid``, with no result lost or changed while stalled
config           threshold, mirror and K changed on every chirp, and register and window traffic during processing with the window wait measured
cases            the case groups of ``eco/cases/``, with SPARE written for each chirp by the steps of the Interface specification, section 5.3, ``res_ready`` stalled so that the blanking cases are read back to back at each change of K, and ``blanking1`` after a core reset
magnitude        the threshold at each probe peak's magnitude and one below, on twelve probe chirps, to reach faults in the arithmetic that the result word hides
framing          ``chirp_first`` inside a chirp and beats before any ``chirp_first``, with the error count and no hang, then ERROR_COUNT driven to its maximum, held there and cleared by a core reset
core_reset       ``rst_n`` alone at its minimum length in mid-traffic, window writes during the reset, a posted write kept through it, and an access in the first cycle after it
fabric_reset     ``hresetn`` alone at its minimum length in mid-traffic, and a write and a read in the first cycle after it
reset_sweep      each reset alone, both together and each inside the other at minimum length, from a random start state, with the releases in every cycle of the configuration, window and counter hand-overs, and STATUS read in every cycle through a core reset to check that a posted window write goes ahead of the set
disable          ENABLE cleared during a chirp read, with the partial chirp and waiting sets discarded and the pairing history cleared
ahb_protocol     the responses of the Interface specification, section 5.2, including ERROR, wait states and IDLE and BUSY transfers
clock_stop       the core started with the clock held through both resets, and a core reset by a ``test_mode`` pulse with the clock held, also inside a chirp read
config_reset     at ``clk`` 160 MHz and ``hclk`` 50 MHz, CTRL written with ENABLE = 0 during a core reset, after ENABLE = 1 settled or with its hand-over in flight when ``rst_n`` falls (each of 24 cycles), and 64 beats without ``chirp_first`` from each cycle 0 to 15 after the release, after which ERROR_COUNT must read 0
blanking_lowest  K = 2 with tones at bins 255 and 40, 254 and 0, in both directions and with both MIRROR values, so that exactly the mirrored bins 0 and 1 are blanked
chirp_wrap       65,539 chirps at the full input rate, every result checked, until CHIRP_COUNT wraps to 0. It takes about 5 minutes, so only ``make bench-long`` runs it and the sign-off command does not
================ ==================================================================

The workload run prints ``FIGURE chirp_interval_cycles N`` (mean cycles
between accepted chirp starts) and ``FIGURE latency_cycles N`` (worst
chirp, last beat to last result), which are held to 704 and 900 cycles.
The resets start released and fall after a few cycles, so that every
asynchronously reset flop sees a reset edge in simulation from any start
state.

A second testbench drives one ``fft_engine`` directly and checks every
report field in every cycle, since the result word carries neither the
magnitudes nor the report fields between reports. It is the partition's own
bench under the sign-off command. It holds a bit-exact model of the
arithmetic of the Interface specification, section 7, which must give every
magnitude of the cases, and predicts the frames that it makes up with it.
Its runs are listed below.

================ ==================================================================
Run              Covers
================ ==================================================================
workload         pixels e and e + 4 of each workload chirp back to back, one chirp per 704 cycles, printing the latency and giving the activity for power
frames           every frame of every case, back to back with the K of its chirp, then the frames of the blanking cases with K changed on every frame, before and after a reset in mid-flush, with the reset values and held fields checked
config           threshold, mirror and K changed on every frame, random gaps of 0 to 700 cycles, frames starting while earlier ones flush (design review R2)
latency          the latency of every frame, which must be equal and at most 310 cycles
reset            resets of minimum length in mid-frame and in mid-flush, then frames again
rounding         made-up frames whose twiddle products in each stage pair fall at the rounding point or one step below it, in the real or the imaginary part, and noise frames at full scale and at the window's rounding point
test_mode        ``test_mode`` set and ``rst_n`` pulses shorter than a cycle at every cycle of a frame and its flush, each ending the frame as a full reset does
idle             frames starting at every cycle from 250 to 330 after the previous frame's last sample and after long gaps, with stray samples and junk on the inputs in between
================ ==================================================================

The workload and latency runs print ``FIGURE engine_latency_cycles N``, and
every run prints its length as ``FIGURE cycles N``.

14.3 Sign-off
-------------

The sign-off command runs the testbench on the RTL and on the netlists,
measures coverage, and draws mutants of the RTL that the runs must catch,
each against the command's bars. It also checks equivalence, clock-domain
crossings, timing in both modes at the slow and fast corners, the layout
and the power grid, and DRC and LVS, for ``fft_engine`` and then
``range_top``. Its early run holds each level's constraints to the limits
on every landing.

14.4 Project checks
-------------------

The targets that the sign-off command does not measure are checked by the
project's short scripts, listed below.

======================== ====================================================================
Check                    Content
======================== ====================================================================
Scan shift simulation    a pattern shifted through each of the 22 chains in ``shift`` mode on the netlist
Four-state simulation    a short run from an unknown state, after which no control output (``smp_ready``, ``res_valid``, ``hreadyout``, ``hresp``) is unknown
Flat timing              both levels with extracted parasitics, setup and hold at the slow and fast corners in both modes, with the worst boundary paths, and the core reset's paths through the clear arcs to every SRAM pin (section 8)
Clock insertion          insertion delay from the ``clk`` pin to every flop and macro clock pin of both levels, and the skew across them
Delay line proof         the register delay line equal to a plain shift register of its depth from cycle D after reset, for every depth and any start state, and every lane clocked in scan shift (``make line-proof``, section 16.2)
Floorplan check          starting utilization within 0.5 points of 52% (section 16.4), utilization per region, keep-outs, pin sides, macro orientations, scan chains and routing layers of the placed design
======================== ====================================================================

15. RTL freeze
==============

The RTL of both levels is frozen at the commit that the README names. A
later change to it needs a reason from a report, a review or a failing
test, stated in its commit message.

Leakage blanking was first added to a signed-off layout as a metal change
on spare gates, with its RTL and tests kept as a patch in ``eco/``, and a
second metal change later made it symmetric about zero range. The
delivered design carries the blanking of section 13 in its RTL and is laid
out from it, so neither patch nor ECO stage is part of its build. Both
stay in ``eco/`` with their sign-off configurations and case sets, and run
at the commit that the README names for their release.

16. Power recovery
==================

Release 1.1 lowers the power of both levels with the same function, clock,
pins and outlines as the signed-off release 1.0. The reason for changing
the frozen RTL is the sign-off power report of release 1.0 (run r16),
summarized in section 16.1, and for the top's data registers that of the
1.1 partition under the 1.0 top (run r23, section 16.5). The targets of
the release are below. They are goals of the project's sign-off
configurations, not locked limits.

================================================ ==================
Target                                           Value
================================================ ==================
Partition power at the workload                  at most 47.0 mW
Top power, 4 x 47.0 mW and the top's own share   at most 214 mW
Top's own cells and macros                       at most 26 mW
Outlines                                         those of release 1.0
Starting utilization, both levels                52% +- 0.5 points
================================================ ==================

Every other figure stays at or inside its release 1.0 bar, at both levels
and on the flat netlist.

16.1 Power of release 1.0
-------------------------

The table below gives the partition's power by unit at the typical corner
with the activity of the workload run, from the sign-off power report of
run r16.

=========================================== ============ ==============
Unit                                        Power (mW)   Share
=========================================== ============ ==============
SRAM delay lines (128 and 64 words)         17.1         33%
Register delay lines (32 to 2 words)        11.9         23%
Buffers                                     5.8          11%
Twiddle units' registers                    5.3          10%
Peak search                                 1.5          3%
Other logic, clock gate and ports           10.8         21%
Total                                       52.4         100%
=========================================== ============ ==============

The register delay lines are split by depth as follows. Each holds 24 bits
a word.

======= ======= ============ =================
Depth   Flops   Power (mW)   Per flop (uW)
======= ======= ============ =================
32      768     6.46         8.4
16      384     3.01         7.8
8       192     1.42         7.4
4       96      0.66         6.9
2       48      0.33         6.9
======= ======= ============ =================

Every flop of a line is clocked in every engine cycle, because the line is
a shift register behind the single engine clock gate. The clock network
takes 5.4 mW of the total. Flops are 52% of the partition's routed cell
area of 394,300 um2 (3,225 flops, 205,000 um2).

The top takes 236.9 mW, of which the four partitions take 4 x 52.4 mW and
the top's own cells and macros 27.3 mW. The eight bank macros take
7.9 mW, and the 7,086 buffers and delay cells, 20% of the top's cell area,
take 6.4 mW. About 800 of these are small clock buffers that delay the
top's own sinks to the partitions' sink latency (run r07, section 8).

16.2 Register delay lines in lanes
----------------------------------

A line of depth D is split into K lanes, each a shift register of D/K
words with its own clock gate. A phase counter of log2(K) bits, reset to
0, selects one lane in each engine cycle. That lane's clock gate is
enabled, so the lane shifts the line's input in at the end of the cycle,
and the output multiplexer reads the lane's last word. A word therefore
leaves the lane that it entered D cycles later, which is the delay of the
single shift register, and the line's output carries the same words in the
same cycles. Any start value of the phase gives the same output, because
D is a multiple of K, so the reset only makes the phase known. Each lane's
clock gate is the project's clock-gate wrapper with the scan enable, so
every lane shifts in scan shift mode and the lanes' flops stay on the
chains. The butterfly and every other unit are unchanged, apart from the
scan enable that each butterfly passes to its line and the SRAM lines'
write register (section 16.4).

The saving and the area of each choice were derived from the release 1.0
figures before the RTL was written. Only one lane's flops are clocked in a
cycle, so the lanes take 1/K of the line's flop power. The overhead is
counted as one flop's power for each clock gate and phase flop, and a
quarter of a flop's power for each of the K - 1 two-input multiplexers of
each bit, which switch with the data. The area counts a 4-input multiplexer
(38.1 um2) or a 2-input one (18.1 um2) for each of the 24 bits, one
clock gate with scan enable (30.8 um2) for each lane and one scan flop
(63.5 um2) for each phase bit.

======= ===== =================== ================ ================
Depth   K     Flops clocked       Saving (mW)      Area (um2)
======= ===== =================== ================ ================
32      4     192 of 768          4.64             1,180
16      4     96 of 384           2.07             1,180
8       2     96 of 192           0.64             570
4       2     48 of 96            0.27             570
2       1     48 of 48            0                0
1       1     24 of 24            0                0
Total                             7.62             3,500
======= ===== =================== ================ ================

Eight lanes at depth 32 would save a further 0.6 mW for another 1,500 um2,
and two lanes at depth 2 would save under 0.15 mW for 570 um2. Neither fits
the area that the outline leaves (section 16.4). The expected partition
power is 52.4 - 7.6 = 44.8 mW, 2.2 mW under the target. The lanes' clock
trees lie behind their gates, so the clock network's share is expected to
fall as well, which the estimate leaves out.

The output multiplexer adds a 4-input selection to the path from the
line into the butterfly's adders. It was estimated at 0.4 ns at the slow
corner, but the synthesized path starts at the phase flops and runs
through the select decode and its buffers, which makes it about 1.2 ns
longer than the path from the last flop of a single shift register. The
butterflies' paths keep more than 2.3 ns of slack after it, and the
partition's worst setup slack is 1.062 ns (run r18), on another path. The
phase counter and the enables are a one-cycle loop of two flops and a
compare, and each clock gate's enable comes from a flop through one gate.

16.3 Top clock tree
-------------------

The top's own sinks are balanced to the partitions' sink latency by one
delay at the root of the top's own branch, in place of small buffers
spread over the strips. The clock pin feeds the trunk to the four
partition clock pins from a buffer beside it. The top's own flops and
macros hang on a separate branch that starts with a delay chain sized
from the partition's sink latency at the slow corner, read from the
partition's timing view, so that the top's sinks arrive in the middle of
the window of the partitions' sinks. The tree builder balances each branch
by itself. Run r22 gives the clock buffers, delay
cells and clock power before and after: 1,583 to 1,136 buffers, three
delay cells at the root, and 4.72 to 3.69 mW, with the top's own share at
26.16 mW, 0.16 mW over its 26 mW, which section 16.5 takes back.

16.4 Area
---------

The outlines stay those of release 1.0, so the added area raises the
utilization. The starting utilization is the share of the rows' area that
the floorplan's content takes, before placement adds buffers. At the top
the content includes the hold padding that the floorplan reserves for the
SRAM inputs (section 4.3). The partition has 710,111 um2 of rows, so the
lanes' estimate of 3,500 um2 (section 16.2) is 0.49 points. Release 1.0
starts at 52.01%, which would leave 52.50%, at the edge of the tolerance.

Area is taken back from the write registers of the two SRAM delay lines.
Each registered all 32 bits of the macro's data input, of which the upper
8 are constant 0, because a word is 24 bits. Synthesis keeps registers of
constant value, so that register names match the RTL, and the 16 constant
flops took 1,020 um2 with scan. The write register now holds the 24 data
bits and the macro's upper 8 input bits are tied to 0, as are the upper
8 bits of the capture register, which nothing read. The macro stores the
same words.

============================================ ==============
Part                                         Area (um2)
============================================ ==============
Lanes, estimate of section 16.2              +3,500
SRAM lines' constant write-register bits     -1,020
Net, estimate                                +2,480
============================================ ==============

The net estimate is 0.35 points, so the partition is expected to start at
52.4%. With the top's RTL of release 1.0, the top starts at 51.43% of its
521,694 um2 of rows, with 260,149 um2 of cells and 8,148 um2 of hold
padding on 499 SRAM inputs (run r23). That is 0.07 points under the
tolerance. Each strip runs the width of the core, so a row of it holds
about one point of the utilization, and the strips were rounded up to
whole rows when the outline was fixed. One row less would start the top at
52.46%, but it needs a new top floorplan, and the outline, macro places
and channels of release 1.0 are kept. The clock gates of section 16.5 add
an estimated 1,060 um2, 0.20 points, so the top is expected to start at
51.6%. The floorplan check holds both starting figures within 0.5 points
of 52% and reports the placed and routed figures beside them. The
measured figures are in the run record of the release.

16.5 Top data registers behind clock gates
------------------------------------------

The sign-off power report of the top with the partition of release 1.1
and the tree of section 16.3 (run r23) still gives the top's own cells and
macros 26.16 mW, 0.16 mW over its share. Variants of the tree gave 26.11
to 26.30 mW (run r22), because the clock power is mostly the flops' clock
pins. Of the 26.16 mW, the top's flops take 11.7 mW, and 10.4 mW of that
is internal power. About 3 uW of a flop's internal power is drawn at its
clock pin in every cycle, and the rest follows its data, which in these
registers follows the buses in every cycle as well. The four bank ports'
656 flops take 3.47 mW of internal power, 5.3 uW a flop. The report's
activity is that of the whole workload run, configuration and the drain of
the last chirps included, in which a write reaches the banks in 17.5% of
the cycles and a sample goes to the engines in 35.0%.

Four groups of the top's data registers load in every cycle, but the
design uses their content only in the cycles that follow a write, a read
or a valid sample. None of them has a reset or a hold path, so each can
be clocked through the project's clock-gate wrapper with its scan enable
(section 9), with no multiplexer in front of it:

================================== ======= ========================================= ======
Register                           Flops   Clocked when                              Duty
================================== ======= ========================================= ======
Write data of each bank pair       192     a write reaches the pair (``wr_valid``)   17.5%
Read capture of each macro         384     the macro read a word in the cycle before 17.5%
Write data of each bank row        192     a write enters the row (``in_valid``)     17.5%
Sample and coefficient of engines  160     a sample goes to the engine               35.0%
================================== ======= ========================================= ======

The read capture holds a macro's output. The macro's output changes only
at the clock edge that performs a read, so a flag registered from the
macro's enable and read pins opens the capture's gate for the next edge,
and the capture then holds the word until the next read of that macro.
The duty given for the capture counts the reads of both macros of a pair,
so it is an upper bound for each. Each of the other registers is loaded
at the same edge as the valid flag that its consumer reads with it: the
bank pair's write enable, the bank row's ``out_valid`` and the engine's
``in_valid``. A consumer therefore sees the same value in every cycle in
which it uses it. In the other cycles the registers hold their last word
instead of following the bus, which no output depends on.

The saving and the area were derived before the RTL was written, from
the run r23 figures. A register saves 5.3 uW a flop in each cycle in
which it is not clocked. Each clock gate costs one flop's power, as in
section 16.2, and so does each of the eight read flags. The area counts
one clock gate with scan enable (30.8 um2) for each of the 18 gates and
one scan flop with reset (63.5 um2) for each read flag.

================================== ======= ============== ==============
Register                           Gates   Saving (mW)    Area (um2)
================================== ======= ============== ==============
Write data of each bank pair       4       0.84           123
Read capture of each macro         8       1.68           754
Write data of each bank row        2       0.84           62
Sample and coefficient of engines  4       0.55           123
Gates and read flags                       -0.14
Total                              18      3.77           1,062
================================== ======= ============== ==============

The expected share of the top is 26.16 - 3.77 = 22.4 mW, 3.6 mW under
its 26 mW. At one chirp per 704 cycles without pauses the duties are about
twice as high, and the same rule gives a saving of about 3.0 mW. Run r24
measured 4.04 mW at the workload, since the clock tree behind the gates
toggles less as well, and a share of 22.12 mW. Each gate's enable comes from a flop with no logic between,
and the gate latches it during the low half of the cycle, so the enable
path has half a cycle. The read capture keeps no logic in front of its
flops, and the tree builder balances the gated branches with the rest of
the top's sinks, so the macro's read path keeps its margin. The area,
0.20 points of the top's rows, raises its starting utilization
(section 16.4).

17. Speed grade of 160 MHz
==========================

Release 2.0 runs both levels at 160 MHz (``clk`` period 6.25 ns) with the
function, pins, outlines and floorplan of release 1.1. A chirp of 704
cycles then lasts 4.40 us, and each channel takes 58.2 MS/s. The locked
limits change only the ``clk`` period of ``func``. Uncertainty, derates,
corners, the ``shift`` and ``hclk`` clocks, the port budgets in
nanoseconds, the insertion and skew limits and the outlines are those of
release 1.1. A design signed off at 6.25 ns also meets the 137.5 MHz
grade. The targets of the release are below. Power is a goal of the
project's sign-off configurations, the 1.1 bounds scaled by 160/137.5 so
that the energy per chirp is no worse.

================================================ ======================
Target                                           Value
================================================ ======================
Setup, both levels and flat, slow corner         no negative slack at 6.25 ns
Insertion and skew over every ``clk`` sink       at most 5.1 ns and 0.7 ns
Chirp interval and latency                       704 cycles, at most 900 cycles
Partition power at the workload                  at most 54.7 mW
Top power, and the top's own share               at most 249 mW and 30.2 mW
Starting utilization, both levels                52% +- 0.5 points
================================================ ======================

17.1 Trial at 6.25 ns
---------------------

The RTL of release 1.1 was taken through synthesis, layout and flat
timing at 6.25 ns with the flow of release 1.1 (run r27). The table below
gives the worst setup slack of each path class in the flat timing of both
levels at the slow corner, beside release 1.1 at 7.27 ns (run r26). Each
class is reported by ``make flat-timing``.

========================== ============== ============== =====================================================
Class                      1.1 at 7.27 ns Trial, 6.25 ns Worst path of the trial
========================== ============== ============== =====================================================
Macro read, top            +0.849         -0.000         bank macro ``A_DOUT`` to its capture flop
Macro read, partition      +1.058         +0.070         delay-line macro ``B_DOUT`` to its capture flop
Macro inputs, top          +3.396         +2.497         bank port enable to ``A_MEN``
Macro inputs, partition    +5.627         +4.373         delay-line enable to ``A_MEN``
Into the partitions        +1.364         +0.710         ``scan_in`` to a partition scan flop
Out of the partitions      +1.408         +0.091         partition flop to ``scan_out``
Top inputs                 +1.033         +0.184         ``res_ready`` to the queue's output register
Top outputs                +0.647         +0.091         partition flop to ``scan_out``
Engine feeds               +0.064         -0.163         ``feed_set`` to the farthest feed's ``in_re``
Inside the top             +0.064         -0.285         queue read pointer to the output register
Inside a partition         +0.986         +0.070         as the partition's macro read
Core and fabric crossings  +6.233         +5.262         configuration hand-over, bounded to one period
========================== ============== ============== =====================================================

Twelve endpoints fail, all inside the top: the result queue's output
register behind its read pointer, and the sample registers of the
farthest engine feed behind the reader's single ``feed_set`` and
``feed_index`` flops. The partition, the boundary and the crossings meet
6.25 ns with the RTL of release 1.1.

17.2 Budgets by path class
--------------------------

Every budget below is taken from the 6.25 ns period less the 0.2 ns setup
uncertainty, at the slow corner with the 5% late derate. Hold keeps 50 ps
at every corner, checked on the flat netlist at the fast corner.

The kit's slow view gives a read access of 5.25 to 5.40 ns for the 256x48
and two-port 256x32 macros and 4.99 to 5.13 ns for the 256x16 window
macro, 5.51 to 5.67 ns with the derate. The capture is a scan flop with
0.30 ns of setup, so a read needs 5.8 to 6.0 ns of the 6.05 ns. A macro
output therefore goes straight into its capture flop, which sits at the
macro's pins, and the macro's clock is taken one level of the tree above
its leaf (section 17.4). That gives about 0.2 ns of launch ahead of the
capture flops, inside the 0.7 ns skew limit.

========================== ============================================= ==============
Class                      Budget at 6.25 ns                              Margin needed
========================== ============================================= ==============
Macro read                 access 5.67, setup 0.30, less 0.2 ns of early  0.05 ns
                           launch: 5.77 of 6.05 ns
Macro address, data, write clock-to-output and wire, then macro setup    2.0 ns
                           (up to 0.3 ns): about 2.5 of 6.05 ns
Partition boundary, in     top 4.40 ns, partition 1.65 ns                 0.10 ns
Partition boundary, out    partition 1.65 ns, top 4.40 ns                 0.10 ns
Top inputs                 2.9 ns outside, 3.15 ns inside                 0.10 ns
Top outputs                3.6 ns outside, 2.45 ns inside                 0.10 ns
Engine feeds' control      one period, flop to flop beside the feed       0.10 ns
Core and fabric crossings  one core period, 6.25 ns, without latency     1.0 ns
Clock-gate enables         latch setup 0.57 ns, gate about 1.2 ns up the  0.10 ns
                           tree: about 4.25 of 6.05 ns
Scan ports in ``func``     top ports 20% of the period outside, 1.25 ns;  0.10 ns
                           into and out of the partitions as the
                           boundary rows, top 4.40 ns, partition 1.65 ns
========================== ============================================= ==============

The partition's SDC keeps 20% of the period outside its own scan ports,
which would let its sign-off use 4.80 ns inside. Each partition scan input
goes straight to the first flop of its chain and each scan output leaves
the last one, so the partition uses a clock-to-output or a setup of its
1.65 ns, and flat timing judges the whole path in its classes "into the
partitions" and "out of the partitions".

Each row counts from a launch and a capture that share their clock path.
Where they split, the late derate on the unshared part of the tree comes
off the row, about 0.1 times its latency. Against the mean reference of
the port budgets that is about 0.24 ns, so the top's outputs keep about
2.2 ns inside. A bank macro and its gated capture flops split near the
root in run r28, so the read lost about 0.12 ns of its early launch
(Design review, finding P10).

The partition's port budgets are locked at 4.4 ns, as in release 1.1.
The top keeps 4.40 ns of the 6.25 ns, 70%, for its launch flop, the wire
across its strip and the partition pin, and the partition keeps
6.25 - 4.40 - 0.20 = 1.65 ns between its pin and its port register. Every
partition port is registered next to its pin, so the partition's side is
a clock-to-output or a short wire and setup: in the trial the partition
met its own input budget by 0.87 ns and its output budget by 0.76 ns. The
partition's SDC keeps its 4.4 ns port delays, which the budget follows
unchanged. Hold across the boundary keeps 0.1 ns of the partition's
minimum input delay, and is closed on the flat netlist at the fast
corner.

The top ports keep their budgets in nanoseconds, because the neighbours'
launch and capture times do not follow this block's clock. An input
leaves 6.25 - 2.9 - 0.2 = 3.15 ns for the pin to its first register and
an output 6.25 - 3.6 - 0.2 = 2.45 ns from its last register to the pin,
so every port register must sit near its edge. The AHB ports keep their
9.0 ns of the 20 ns ``hclk`` period. The crossings between ``clk`` and
``hclk`` are bounded to one ``clk`` period without clock latency, 6.25 ns,
and are two-stage synchronizers or held hand-overs with over 5 ns to
spare.

17.3 RTL changes
----------------

Two changes of the top follow the trial. Neither moves a port's
behaviour, a handshake or a reset, and the latency stays 807 cycles
and the interval 704 cycles. The partition's RTL is unchanged.

The read pipeline's last stage (``feed_valid``, ``feed_index``,
``feed_set``, ``feed_down``) is copied beside each of the four engine
feeds (``top_feed_stage``). In release 1.1 one copy in the reader drove
the 24-bit sample multiplexers of all four feeds, and the farthest feed
missed by 0.163 ns. Each copy now drives only its own feed, and the
reader's third stage drives the four copies. The stage is in the same
cycle as before, so the latency is unchanged. It adds 36 flops with
reset, about 2,290 um2.

The result queue's read pointer is held one-hot (``read_select``, 16
flops, reset to entry 0) instead of binary, and the output register loads
an AND-OR of the 16 entries. The binary pointer's four bits each drove
the selects of 512 multiplexer cells spread along 1.4 mm of the north
strip, and missed by 0.285 ns. A one-hot bit drives 64 gates. The
pointer moves on the same cycles as before. It adds 12 flops, about
760 um2.

Both changes are register stages that the locked benches can see only at
the ports, so each is proved equal to its release 1.1 form from reset
with free inputs, with broken copies that must fail (``make
stage-proof``). The two add about 3,050 um2, 0.58 points of the top's
521,694 um2 of rows, which takes the top's starting utilization from
51.65% to about 52.23%, inside 52% +- 0.5 (52.34% measured in run r31).
The partition's would stay at 52.22% with the netlist of 7.27 ns; for
the netlist of 6.25 ns see section 17.5.

17.4 Clock tree
---------------

Each macro's clock pins are moved one buffer level up the built tree, to
the net that drives their leaf buffer, at both levels. The move takes
place after the tree is built and before timing repair, and a leaf buffer
left without a load is removed. In the first run with the change (run
r28) the partition's macro read rose from +0.070 to +0.195 ns, and the
skew over both levels was 0.496 ns. The top's bank macros were clocked
0.11 to 0.26 ns ahead of their capture flops nominally, but where a
macro and its capture gate split near the root the derate took most of
that back, and the top's macro read stayed at -0.023 ns.

Setup repair at placement strings small buffers one after another along
the wide nets of the north strip, such as a bit of the queue's read
select with its 64 loads over 1.4 mm, and then fails on them. At the top
these chains are taken out behind the queue's read select and output
register and the feed stages, the nets are buffered again by load and
length, and setup is repaired by sizing alone. In run r32 that took the
queue's read from -0.210 to -0.140 ns and the top's macro read to
+0.078 ns. A second
level would take the earliest sink to about 1.85 ns against a latest of
2.60 ns, over the 0.7 ns skew limit, so one level is the most that the
limit allows.

17.5 Layout closure
-------------------

Three attempts, each on a cause that the paths of the run before showed,
closed both levels at 6.25 ns (runs r32 to r36):

1. Setup repair at placement strung small buffers along the wide nets of
   the north strip. Those behind the queue's read select and output
   register and the feed stages are taken out and the nets buffered again
   (section 17.4; run r32: -0.228 to -0.160 ns).
2. The repair on extracted routes worked on the rules' nominal wire
   capacitance, while sign-off and the final views take the slow corner's
   12% above it. The flow writes a copy of the extraction rules with the
   capacitance scaled by the level's slow factor, and the routed repair
   extracts with it, at both levels (run r34: the top at +0.077 ns).
3. Single-size gates (``o21ai_1``, ``a22oi_1``) drove up to 0.18 pF along
   the strips at up to 2.7 ns of slew, inside the library's 2.51 ns limit
   less the repair margin, so no repair buffered them. While the top is
   built its nets are held to 0.8 ns of slew; the signed-off constraints
   keep the library's limit (run r36: the top at +0.079 ns).

The partition's RTL is unchanged, but synthesis at 6.25 ns gave it
21,106 cells and 518,775 um2, which start at 52.52% of its rows. It is
synthesized at high effort, 20,696 cells and 515,588 um2, and starts at
52.07% (run r35). The top's netlist is that of section 17.3 and starts at
52.34%.

The head register of the design review's finding P11 was not needed: the
queue's read meets at +0.079 ns and the outputs at +0.134 ns in run r36,
so the latency stays 807 cycles. The margins are small, hold +0.028 ns
flat at the fast corner and a skew of 0.673 ns, and the release run
(run r37) gives the signed-off figures.

17.6 Power
----------

Dynamic power scales with the clock, and the leakage is a small part of
both levels at the typical corner. Scaled by 160/137.5 from run r26, the
partition is expected at 44.87 x 1.164 = 52.2 mW against 54.7 mW, and the
top at 201.6 x 1.164 = 234.6 mW against 249 mW. The top's own share is
expected at 22.12 x 1.164 = 25.7 mW, plus about 0.2 mW for the 48 added
flops, against 30.2 mW. Repair buffers added for the shorter period come
on top of these figures and are measured by the sign-off run.
