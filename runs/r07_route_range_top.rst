.. ==========================================================================
.. r07_route_range_top.rst : first routed top level and its sign-off
.. ==========================================================================

==============================================
Run r07: First Routed Top Level and Sign-off
==============================================

1. Setup
========

``make build/range_top/final/range_top.gds`` (8 threads) from the placement
flow of r03, with the changes of section 3, and the partition's routed views
of r05: clock tree, repair after
the tree at the slow and fast corners, global routing up to TopMetal1,
antenna diodes, detailed routing, repair on the extracted routes, fill,
final DEF, netlist, SDC and SPEF, and the GDS merge with the partition
layout. The flat clock check (``make clock-report``) and the sign-off
command then ran on the result. The stages from the floorplan to the GDS
take about 4.5 minutes.

2. Clock tree
=============

One build of the tree serves both clocks. The builder takes the partition's
internal insertion from the ``max_clock_tree_path`` of its timing view, so
the four partition clock pins are tapped early and the top's flops and
SRAMs are delayed to meet the partitions' own sinks. ``hclk`` gets a tree
of its own from its north pin. Only the trunk nets get the wider clock rule,
because with half of the levels ruled, global routing dropped the rule
again on 191 nets in the strips.

The tree holds 1,581 buffers (1,316 of them ``sg13g2_buf_2``), of which
about half have one or two loads. These delay the top's 3,481 flops and
nine SRAMs by about 1.2 ns against the partition pins, which sit 5 levels
deep against 11 to 13 for the top's sinks. The figures below are the
placement estimate right after the tree, at the slow corner.

==============================  ==========================  =============
Sinks                           Arrival (ns)                Limit (ns)
==============================  ==========================  =============
Partition clock pins            1.014 to 1.039              1.6
Top flops                       2.161 / 2.249 / 2.342
SRAM clock pins                 2.137 to 2.246
Both levels, estimated          2.137 to 2.345, skew 0.209  5.1, 0.7
``hclk`` flops                  0.81 to 0.90
==============================  ==========================  =============

The port paths were timed with propagated clocks before any repair after
the tree, with the constraints read again once the tree was marked built
(R10 in the design review table). The worst ports are listed below.

========  =======  ==========  ======================================
Corner    Check    Slack (ns)  Pin
========  =======  ==========  ======================================
slow      setup    +0.922      ``u_result_fifo.res_data[52]`` (input)
slow      setup    +1.614      ``u_result_fifo.res_data[56]`` (output)
slow      hold     -0.136      ``u_writer.beat_data[59]`` (input)
fast      hold     -0.081      ``u_writer.beat_data[57]`` (input)
fast      hold     +0.083      ``u_result_fifo.res_data[52]`` (output)
========  =======  ==========  ======================================

The input hold misses sit on the sample inputs, whose minimum input delay
is 0 and whose first flops are clocked 2.2 ns after the pin. The repair
after the tree buffered every switching port (262 buffers) and added 701
hold buffers, mostly on the bank data, address and control pins, and
ended at +0.829 ns setup and +0.083 ns hold.

3. Global routing
=================

The first global route ended with 13,149 tracks over the adjusted capacity
on 7,233 gcell edges, none over the physical tracks. The congestion report
put the horizontal overflow in the east halves of both strips and the
vertical overflow in the south channel (x 1,250 to 1,500 um, y 350 to
1,050 um). The south channel held 189 cells of the pairing unit, 76 of the
writer and 73 of the result FIFO, which the placer had drawn down from the
strips, and their wires back up to the strips filled the channel's Metal2
and Metal4. The clock nets with the wider rule added to the strips. The
following changes were made in turn, each judged at global routing. Metal2
stays at 0.65 except in the trial row, which was routed on the same
placement only.

==================================================  ===========  ================
Change                                              Overflow     Usage M2/M3/TM1
==================================================  ===========  ================
First run (Metal3 at 0.50, TopMetal1 at 0.15)       13,149       58 / 72 / 71%
Metal2 0.50, Metal3 0.30, TopMetal1 0.00 (trial)    1,280        42 / 54 / 48%
Metal3 0.30, TopMetal1 0.00, south channel soft     1,250        48 / 51 / 47%
Wider clock rule on the trunk only                  2,195        46 / 49 / 44%
Placement density 0.55 in place of 0.60             1,778        44 / 46 / 41%
==================================================  ===========  ================

The final layout's global route reads 1,337 tracks over the adjusted
capacity on 1,078 edges (tightest area 138% at (1,008, 1,008) um, over bank
b0), and again every edge has free tracks. The strips reach 59% of their
free area and the south channel 1.7%. The remaining overflow is against the
capacity that the adjustments hold back for pin access, so detailed routing
was started on it, and it routed with no marker.

4. Detailed routing
===================

The first detailed route left 208 shorts on TopMetal1, one on every supply
strap of the four partitions. The partition's abstract covers every layer
of the block with an obstruction, and its straps ended 6.9 um inside the
block edge, so the top's TopMetal1 joins crossed the obstruction before
they met the pins. The partition's straps now run out to the block edge
(``-extend_to_boundary``), the partition was rebuilt with unchanged timing
(setup +0.987 ns, hold +0.088 ns at the fast corner) and its floorplan check
passes.

Antenna repair after the first route found 147 nets over the ratio, which
bridges and diodes cut to 2 in the next round. These two stayed in every
further round, whatever the margin: a 560 um Metal5 wire into a pairing
flop (cumulative ratio 539 against 200) and a Metal3 wire into
``u_bank_b3`` ``A_DIN[34]`` (288). A third round now cuts such a net with
an ``sg13g2_buf_8`` beside the gate, whose larger input takes the long wire
(376 with a buf_4, 163 with the buf_8).

One spacing marker on TopMetal1 then stayed through every round, a clock
jog between two TopVia1 landings over bank b3. A net still marked after
the antenna rounds is now routed anew under TopMetal1, which takes it round
the east end of the bank row.

Extraction then showed 10 drivers over the 300 fF load limit and 20 pins
over the 2.51 ns slew limit, all on long nets from the fabric to the east
feeds (``rebuffer4425`` drove 548 fF). One round of repair on the extracted
wires added 3 buffers for slew and 152 hold buffers, and cleared them.

The first merged GDS held the two MX partitions 722 um too low, which the
sign-off LVS reported as cells that differ between the GDS and the
database. The LEF reader had looked for the partition's relative LEF path
beside the DEF, placed an empty cell in its place and mirrored it about
its placement point. The GDS rule now passes the LEF paths in full, and
the partitions sit where the DEF places them.

5. Results
==========

The flow's figures below come from the extracted parasitics with the slow
and fast views loaded together.

===========================================  =====================================
Figure                                       Value
===========================================  =====================================
Setup WNS, slow / fast                       -0.205 ns / +2.574 ns (flow), +0.174 ns (sign-off)
Hold WNS, slow / fast                        +0.246 ns / +0.074 ns (flow), +0.047 ns (sign-off)
Router markers, antenna faults               0, 0
Partition clock pins, slow                   0.979 to 0.991 ns
Top flops, slow                              2.222 / 2.429 / 2.664 ns
SRAM clock pins, slow                        2.294 to 2.514 ns
Top flops, fast                              0.863 / 0.934 / 1.028 ns
``hclk`` flops, slow                         0.806 to 0.839 ns
Port slack, setup, slow                      +0.734 ns inputs, +0.825 ns outputs
Port slack, hold, fast                       +0.104 ns inputs, +0.126 ns outputs
Wire                                         1,772,700 um, 137,219 vias
Cell area                                    337,610 um2, 57.2% of the free area
===========================================  =====================================

The flow's own setup figure is 0.38 ns below sign-off's, and the cause was
not found. The flow times both corners in one session on its own SPEF,
while sign-off extracts afresh and times one corner at a time. Its worst
path runs
from ``u_pairing.queue_count[0]`` to the clock gate of history entry 7,
through three ``sg13g2_buf_1`` repeaters on 300 to 560 um of wire.

6. Flat clock insertion
=======================

``make clock-report`` reads the routed netlists of both levels, the top's
SPEF and the partition's SPEF under each of the four instances, and times
the clocks at the slow corner. Every flop and SRAM clock pin of both
levels is a sink (16,406 for ``clk``).

=======================  ======  ==========================  ==========
Clock                    Sinks   Insertion (ns)              Skew (ns)
=======================  ======  ==========================  ==========
``clk``                  16,406  2.112 / 2.251 / 2.664       0.552
``hclk``                 171     0.806 / 0.822 / 0.839       0.033
=======================  ======  ==========================  ==========

The earliest sink is a flop inside ``u_engine_2`` and the latest a result
FIFO flop in the north strip. The partitions' sinks arrive at 2.112 to
2.281 ns, and the top's flops at 2.222 to 2.664 ns. Both targets are met,
the skew with 0.15 ns to spare.

The check fails as it must with ``CLOCK_SKEW_LIMIT=0.50`` (exit 2 from
make, ``clk skew 0.552 ns over 0.50 ns``). A top netlist with the root
buffer ``clkbuf_0_clk`` turned from ``sg13g2_buf_16`` into ``sg13g2_buf_1``
moved every sink by 0.616 ns (latest 3.280 ns), and one with the leaf
buffer of ``u_engine_0`` weakened the same way moved that partition's
sinks by 0.34 ns. Both still met the limits.

7. Sign-off
===========

The layout and timing checks (``--only slack,electrical,clocks,placement,
macros,grid,routing,antenna``) took 90 s and pass with setup +0.174 ns and
hold +0.047 ns. The earlier layout of section 4, before the repair on
extracted wires, failed ``electrical`` (``rebuffer4425/X`` 548 fF against
300 fF, ``u_feed_3.cfg_threshold[9]`` 3.706 ns against 2.507 ns) and
``routing`` (the TopMetal1 spacing marker).

The whole run was then started on the corrected GDS. The table below gives
every check that did not pass by the end of this record, when the DRC
decks were still running with the extra rules.

===========  ======  =========================================================
Check        Result  Figure and cause
===========  ======  =========================================================
structure    fail    ``hrdata`` bits 24, 26, 27, 29 and 31 constant and
                     ``htrans[0]``, ``hwdata[31:24]`` unread, with no
                     ``[[allow]]`` entry in the sign-off configuration
crossings    fail    112 crossings with no ``[[crossing]]`` entry, among them
                     ``rst_n`` into ``u_core_reset`` and the fabric's
                     synchronizers and window hand-over
rtl          fail    ``sync/hresetn``: the design description marks
                     ``hresetn`` synchronous, the registers use it only
                     asynchronously
lvs          error   ``inside/fft_engine``: no clean whole run of the
                     partition on its present GDS
drc          open    still running at the end of this record: after 17
                     minutes the extra-rule decks were running and the main
                     deck had not started
===========  ======  =========================================================

The other checks passed, among them slack, electrical, clocks, routing,
antenna, grid, ir (0.08% on each rail with the partition's power taken from
its timing view only, so an estimate), power, equiv, gatesim, bench and
mutants. The partition's last whole run predates its extended straps, so
``levels`` and the LVS inside the partitions need a new whole run of the
partition.

8. Open
=======

The clock tree spends about 800 small buffers on delay for the top's
sinks, which a delay chain at the root of the top's branch would do with
far fewer. The flow's slow-corner setup stays at -0.205 ns while sign-off
reads +0.174 ns. Overflow against the adjusted capacity is not zero. The
stricter antenna deck of the kit was not run on the top's GDS, so the
partition diodes are checked only by the router's checker, which sees no
antenna values in the partition's abstract.
