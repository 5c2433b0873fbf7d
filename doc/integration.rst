=============================
macroom-ecf integration notes
=============================

Block
=====

``macroom_ecf`` is a hard block of 2006 x 1253 um on IHP SG13G2, long from
west to east, with its origin at the south-west corner. Strip energies enter
on the west edge and cluster words leave on the east edge. The register port,
the clocks, the resets and the scan ports are on the south edge, and the
BIST port for the chip's memory test controller is on the north edge. The
supply pins are TopMetal1 straps that run over the whole height of the block.
Signals are routed on Metal1 to Metal5 and the grid uses Metal5 and
TopMetal1. Nothing of the block is on TopMetal2, which is yours.

The edges below are those of the block in its own orientation (R0). Place it
so that the west edge faces the strip receivers and the east edge the output
framer. The core is inset 20 um from the outline on every side, and no
cells are placed in that margin.

The functions of the ports, the registers and the handshakes are specified in
*macroom-ecf interface*. The arithmetic, the latency and the derivation of the
outline are in *macroom-ecf specification*.

Release 2.5 is a new layout of release 2.4 with the same abstract and
results. What it changes for the chip:

* A table write that a ``clk_trig`` reset cuts in its last two cycles
  while ``bist_en`` rises is no longer spoiled: the word holds its old or
  its new data (*macroom-ecf interface*, section Where requests meet).
* The Liberty models' arcs, at 542 pins against release 2.2's views, the
  largest the clock-to-output arc of ``cluster_word[45]``, 1.37 ns later at
  the slow corner. Every port keeps its budget, which sign-off checks, and
  ``make views-change`` lists the changes. The LEF's antenna figures change
  at 182 pins against release 2.2's, so take the new LEF for the chip's
  antenna check.
* The power with windows back to back, 56.36 mW at the typical corner
  (release 2.4: 56.89 mW), and the clock insertion delays (section Clocks).
* Nothing of the abstract: outline, pins with their shapes, layers and
  order, obstructions and supply straps are release 2.2's.

Release 2.4 is a new layout of release 2.3 with the same abstract and
results. What it changes for the chip:

* A BIST access that the port takes at the second ``clk_trig`` edge of a
  reset is now carried out, because the select falls at the fourth edge,
  one edge after the strobes (section BIST port).
* The resets' budget in scan shift, now 4.0 ns outside as in functional mode
  (section Port budgets). Release 2.3 was closed with none.
* The Liberty models' arcs, at 542 pins against release 2.2's views, the
  largest the setup constraints of the V strip energy inputs, up to 0.97 ns
  smaller at the slow corner. Every port keeps its budget, which sign-off
  checks, and ``make views-change`` lists the changes. The LEF's antenna
  figures change at 180 pins against release 2.2's, so take the new LEF for
  the chip's antenna check.
* The power with windows back to back, 56.89 mW at the typical corner
  (release 2.3: 56.57 mW), about 47 mA a rail at 1.2 V, and the clock
  insertion delays (section Clocks).
* Nothing of the abstract: outline, pins with their shapes, layers and
  order, obstructions and supply straps are release 2.3's, which are release
  2.2's.

Release 2.3 is a tape-out base on release 2.2 with the same results and
abstract. What it changes for the chip:

* The power figure. The block is now signed off with windows back to back,
  one every nine cycles: 56.57 mW at the typical corner, about 47 mA a
  rail at 1.2 V (release 2.2 on the same window: 56.78 mW, 47 mA). Size the
  chip's rails for this figure. Over the testbench's whole workload, where a
  window is in flight in only a fifth of the cycles, it is 30.40 mW (section
  Power).
* A metal revision in ``STATUS`` bits 31:28, which reads 0 in this release
  and in every earlier one. A metal-only change of the block sets it
  (*macroom-ecf interface*, section Registers).
* 86 spare cell clusters in the rows, for later metal-only changes (section
  Spare cells), and decap cells in the rows' gaps. The delivered netlist
  leaves out the filler and decap cells, as before the filler cells, and
  holds the spare cells with their ties.
* Nothing of the abstract. The outline, every pin with its shape, layer and
  order, the obstructions and the supply straps are release 2.2's, so you
  can keep the release 2.2 floorplan. The LEF's antenna figures change at 176
  pins, so take the new LEF for the chip's antenna check.
* The Liberty models' arcs, at 542 pins. The largest change is the
  ``cluster_valid`` clock-to-output, 1.16 ns later at the slow corner at no
  input slew and no load beyond the port's own net, and the ``scan_out[5]``
  clock-to-output, 1.11 ns earlier. Every port keeps its budget, which
  sign-off checks, and ``make views-change`` lists the changes against
  release 2.2's views.
* Nothing of the function: the ports, the register map but the revision
  field, the latency of 34 cycles, the window rate, the BIST discard rule and
  every BIST and table outcome are release 2.2's.

Release 2.2 is a power recovery derivative of release 2.1 with the same
results and abstract. What it changes for the chip:

* The power: 30.4 mW on the workload at the typical corner against release
  2.1's 51.4 mW, about 25 mA a rail at 1.2 V against 43 mA (section Power).
  The block now gates the clocks of its data registers, so its current
  follows the traffic more than before: between windows it falls further,
  and with windows back to back it rises towards release 2.1's.
* Nothing of the abstract. The outline, every pin with its shape, layer and
  order, the obstructions and the supply straps are release 2.1's, so you can
  keep the release 2.1 floorplan. The LEF's antenna figures change at 181
  pins, so take the new LEF for the chip's antenna check.
* The Liberty models' arcs. The largest change is at the strip energy
  inputs, whose setup constraints grow by up to 2.18 ns at the slow corner
  and 0.72 ns at the fast one, because each input now also decides in the
  same cycle whether its view's gain memory is read. Every port keeps its
  budget, which sign-off checks (strip inputs +0.954 ns of setup slack at the
  slow corner with the 3.2 ns taken outside), and ``make views-change``
  lists the changes against release 2.1's views.
* The clock insertion delays (section Clocks).
* Nothing of the function: the ports, the register map, the latency of 34
  cycles, the window rate, the BIST discard rule and every BIST and table
  outcome are release 2.1's. Fewer memory reads are made, which no port
  shows.

Release 2.1 is a layout revision of release 2.0 with the same RTL. What it
changes for the chip:

* Nothing of the abstract. The outline, every pin with its shape, layer and
  order, the obstructions and the supply straps are release 2.0's, so you can
  keep the release 2.0 floorplan. The LEF's antenna figures change at 187
  pins, so take the new LEF for the chip's antenna check.
* The Liberty models' arcs, because the cells inside moved. The largest change is at the BIST port, which now stands under its pins: ``bist_dout`` clock-to-output up to 1.38 ns earlier at the slow corner at no input slew and no load beyond the port's own net.
  Every port keeps its budget, which sign-off checks, and ``make
  views-change`` lists the changes against release 2.0's views.
* The clock insertion delays (section Clocks).
* Nothing of the function: the ports, the register map, the latency of 34
  cycles, the window rate, the memory read cycles and the BIST discard rule
  are release 2.0's.

Release 2.0 is an area recovery derivative of release 1.3, with a smaller
netlist in a smaller outline. What it changes for the chip:

* The outline: 2006 x 1253 um instead of 2170 x 1356 um, with the core
  inset 20 um as before. Hold release 1.3's abstract no longer.
* The pin positions. Every pin keeps its name, edge, layer and order, and the
  pins are spaced again along their edges (section Pins). The BIST span now
  starts 20 um east of the gain memories' halo and fills the north edge at a
  nominal pitch of 5.08 um, where release 1.3's was 5.5 um. Pins move by up
  to 102 um along the west edge, 38 um east, 82 um south and 91 um north.
* The supply straps: 26 TopMetal1 straps a net at the same x positions and
  pitch, and a 150 um TopMetal2 grid gives 234 ``VDD`` and 208 ``VSS`` feed
  points (section Power).
* The Liberty models' arcs, at 542 of the 544 ports, and the clock
  insertion delays (section Clocks). The largest change is in the
  ``bist_dout`` clock-to-output arcs, up to 1.23 ns later at the slow corner
  at no input slew and no load beyond the port's own net. Every port keeps its
  budget, which sign-off checks (+1.405 ns of output setup slack on
  ``bist_dout`` at the slow corner), and ``make views-change`` lists the
  changes against release 1.3's views.
* Nothing of the function: the ports, the register map, the latency of 34
  cycles, the window rate, the memory read cycles and the BIST discard rule
  are release 1.3's.

Release 1.3 is a new layout of release 1.2's RTL, with the gain memories
moved east of a strip of their own at the west edge. What it changes for
the chip:

* Nothing of the LEF's size, pins or obstructions: every pin keeps its
  name, layer, position and order, and the supply straps are release
  1.2's. The antenna figures of 532 pins changed with the routing inside
  (the largest ``ANTENNAMAXAREACAR`` fell from 3511.8 to 73.8), so run your
  antenna check again with the new LEF.
* The Liberty models' port arcs. At no input slew and no load beyond the
  port's own net, the ``bist_dout`` clock-to-output arcs are up to 1.30 ns
  earlier at the slow corner (0.57 ns at the fast one), since their port
  nets now carry about 60 fF where release 1.2's carried about 300 fF. The
  setup constraints of the strip valid and start inputs and of ``bist_en``
  grew by up to 0.96 ns (0.28 ns fast), so those inputs must arrive that
  much earlier, since they now reach their joining gates and the select
  logic through longer paths. Every port keeps its budget, which sign-off
  checks (``make views-change`` on the release 1.3 run's views).
* The block's function, ports, latency and BIST rules are release 1.2's.

Release 1.2 changed the block by a functional ECO on release 1.1's layout.
What it changed for the chip:

* The memory test controller keeps its strobes low in the first two cycles
  after it raises ``bist_en`` (one in release 1.1) and holds ``bist_en``
  high for at least two cycles (section BIST port). The select of the six
  SRAMs can rise one cycle late, only while a register port table access
  is being sampled.
* Software that loads the tables no longer has to keep ``bist_en`` low
  until it has read back what it wrote. It still rewrites every table
  access that completes with ``cfg_error``.
* The LEF and every pin are release 1.1's. The Liberty arcs of ``bist_en``
  moved by up to 78 ps at the slow corner and 32 ps at the
  fast one. Every other arc moved by 21 ps or less: the minimum period of
  ``clk_trig`` by 21 ps at the slow corner, after the worst setup path, and
  ``bist_dout[55]`` and ``bist_dout[32]`` by 17 and 11 ps, the rest by 4 ps
  or less (``make views-change``, release 1.2 run).

Pins
====

All 544 signal pins lie on the outline. The pins on the west and east edges
are on Metal3 and those on the north and south edges on Metal2. Each pin is a
rectangle 0.2 um wide that reaches 0.72 um into the block. The pins sit on
the routing tracks, so the nominal pitch of an edge is rounded to the track
grid and neighbours are slightly closer or farther apart than nominal. The
positions below are pin centres in um from the block's origin, y for the west
and east edges and x for the north and south edges. A bus runs from its
highest bit at the first position to bit 0 at the last.

West edge
---------

The strip inputs are in the receivers' order, view U to the north, each view
at the height of its own gain channel. The nominal pitch is 3.0 um (2.94 or
3.36 um on the tracks).

=========================  ====  ======  ======================
Signals, north to south    Pins  Layer   y (um)
=========================  ====  ======  ======================
``strip_u_valid``          1     Metal3  1157.52
``strip_u_start``          1     Metal3  1154.58
``strip_u_energy[51:0]``   52    Metal3  1151.22 to 998.34
``strip_v_valid``          1     Metal3  911.82
``strip_v_start``          1     Metal3  908.88
``strip_v_energy[51:0]``   52    Metal3  905.94 to 752.64
``strip_w_valid``          1     Metal3  666.12
``strip_w_start``          1     Metal3  663.18
``strip_w_energy[51:0]``   52    Metal3  660.24 to 506.94
=========================  ====  ======  ======================

East edge
---------

The cluster outputs are in the output framer's order, above the row of
attenuation memories. The nominal pitch is 3.0 um.

=========================  ====  ======  ======================
Signals, north to south    Pins  Layer   y (um)
=========================  ====  ======  ======================
``cluster_valid``          1     Metal3  699.72
``cluster_last``           1     Metal3  696.78
``cluster_word[63:0]``     64    Metal3  693.42 to 504.42
=========================  ====  ======  ======================

South edge
----------

The south pins lie west of the attenuation memories, at a nominal pitch of
5.0 um (4.80 or 5.28 um on the tracks). The scan ports come in pairs, chain 7
first, each ``scan_in`` bit followed by the ``scan_out`` bit of the same
chain.

=============================================  ====  ======  ======================
Signals, west to east                          Pins  Layer   x (um)
=============================================  ====  ======  ======================
``cfg_req``                                    1     Metal2  85.44
``cfg_write``                                  1     Metal2  90.24
``cfg_addr[15:0]``                             16    Metal2  95.04 to 170.40
``cfg_wdata[31:0]``                            32    Metal2  175.20 to 330.24
``cfg_ack``                                    1     Metal2  335.04
``cfg_error``                                  1     Metal2  340.32
``cfg_rdata[31:0]``                            32    Metal2  345.12 to 500.16
``rst_cfg_n``                                  1     Metal2  505.44
``clk_cfg``                                    1     Metal2  510.24
``scan_in``, ``scan_out``, chain 7 to 0        16    Metal2  515.04 to 590.40
``scan_mode``                                  1     Metal2  595.20
``scan_en``                                    1     Metal2  600.48
``rst_trig_n``                                 1     Metal2  605.28
``clk_trig``                                   1     Metal2  610.08
=============================================  ====  ======  ======================

North edge
----------

The BIST pins lie east of the gain memories and their halo, and fill the
edge to 20 um from the core's east end, at a nominal pitch of 5.08 um (4.80 or
5.28 um on the tracks).

=========================  ====  ======  ======================
Signals, west to east      Pins  Layer   x (um)
=========================  ====  ======  ======================
``bist_en``                1     Metal2  903.36
``bist_men[5:0]``          6     Metal2  908.16 to 933.60
``bist_wen``               1     Metal2  938.88
``bist_ren``               1     Metal2  944.16
``bist_addr[8:0]``         9     Metal2  948.96 to 989.76
``bist_din[63:0]``         64    Metal2  994.56 to 1315.20
``bist_bm[63:0]``          64    Metal2  1320.00 to 1640.64
``bist_dout[63:0]``        64    Metal2  1645.44 to 1965.60
=========================  ====  ======  ======================

Clocks
======

The block has two clocks, and you must provide both.

============  ======  =======  =====================================================
Clock         Period  Edge     Source
============  ======  =======  =====================================================
``clk_trig``  8.0 ns  South    125 MHz, from its own clock pad. It clocks the data
                               path, the registers, the BIST port and all SRAMs.
``clk_cfg``   40 ns   South    25 MHz, asynchronous to ``clk_trig``. It clocks only
                               the register port's front end.
============  ======  =======  =====================================================

The two clocks need no common source and may have any phase. Every crossing
between them is synchronized inside the block. The constraints assume a 50%
duty cycle and a clock uncertainty of 250 ps for setup and 50 ps for hold,
and the jitter of your clocks must fit within it. In the scan shift mode both
clocks run at 25 MHz.

Each clock has its own tree inside the block, built from its pin. The Liberty
models carry the insertion delay from the clock pin to the registers, so
treat each clock pin as a sink with that delay when you balance the chip's
tree. The insertion delays of the release 2.5 layout (its release run at
3b5031c), from the clock pin to the registers' clock pins with the flow's
extraction and the 5% derates of the constraints (``make check-clocks``),
are:

============  =======  ========================  =========  ===================
Clock         Corner   Insertion, min/mean/max   Skew       SRAM clock pins,
                                                            early of the mean
============  =======  ========================  =========  ===================
``clk_trig``  slow     1.534/1.674/1.748 ns      0.214 ns   140 to 195 ps
``clk_trig``  fast     0.714/0.782/0.832 ns      0.118 ns   54 to 96 ps
``clk_cfg``   slow     0.415/0.426/0.432 ns      0.017 ns   none
``clk_cfg``   fast     0.187/0.201/0.209 ns      0.021 ns   none
============  =======  ========================  =========  ===================

The clock gates add their delay to the gated registers' branches, and the
tree balances those against the ungated registers.
The six SRAMs are clocked early of the registers by design, within 0 to
300 ps, which the read path from the memories needs. Balance the chip's tree
to the mean arrival, since every port budget below counts from it.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. An input budget is the time that your
logic may take from that clock edge to the block's pin. An output budget is
the time that your logic needs from the block's pin to the next clock edge,
its own setup included. The minimum delay is 0 on every port. Your logic
may change an input from the clock edge on, and the block changes an output
no earlier than the edge.

=======================================================  ==========  =============  =============
Ports                                                    Clock       Functional     Scan shift
=======================================================  ==========  =============  =============
``strip_*`` in                                           clk_trig    3.2 ns         4.0 ns
``cluster_*`` out                                        clk_trig    3.6 ns         4.0 ns
``cfg_*`` in and out                                     clk_cfg     20 ns          4.0 ns
``bist_*`` in and out                                    clk_trig    4.0 ns         4.0 ns
``scan_in``, ``scan_out``, chains 0 to 6                 clk_trig    4.0 ns         10 ns
``scan_in``, ``scan_out``, chain 7                       clk_cfg     4.0 ns         10 ns
``scan_en``                                              both        held at 0      10 ns
``rst_trig_n``, ``rst_cfg_n``                            their own   4.0 ns         4.0 ns
=======================================================  ==========  =============  =============

``scan_mode`` is static, 0 in functional operation and 1 in test. Tie or
drive ``scan_mode`` and ``scan_en`` low in functional operation, because the
functional timing and the Liberty models assume both at 0. The resets are
asserted asynchronously. Their budget applies to the release, which the block
synchronizes in its own domain.

BIST port
=========

The chip's memory test controller reaches all six SRAMs through the BIST
port, on ``clk_trig``. Every ``bist_*`` input is registered once at the north
edge. The registered ``bist_en`` puts all six macros on their BIST pins, and
the strobes, address, data and mask are shared. Memory m takes part in an
access when ``bist_men[m]`` is set.

============  ==========================  =====  ====  =======  ==========================
``bist_men``  Memory                      Words  Bits  Address  Data and mask
============  ==========================  =====  ====  =======  ==========================
0, 1, 2       Gain U, V, W                64     64    5:0      63:0
3, 4, 5       Attenuation U, V, W         512    32    8:0      31:0, ``bist_dout``
                                                                zero-extended
============  ==========================  =====  ====  =======  ==========================

An access is taken when ``bist_en`` is high in the same cycle as the strobes.
The read latency is fixed. A read whose strobes are on the ports in cycle t
gives its data on ``bist_dout`` in cycle t + 4, from the lowest-numbered
memory enabled in that read. A write in cycle t can be read back from cycle
t + 1 on. The other details of the port, such as write-through, are given in
section BIST port of *macroom-ecf interface*.

``bist_en`` must not change within a cycle of an access, because the SRAMs
allow no access in the cycle before or after a change of their BIST select.
Keep ``bist_wen``, ``bist_ren`` and ``bist_men`` low in the last cycle before
and the first cycle after each change of ``bist_en``, and in the first two
cycles after ``bist_en`` rises (one more than in release 1.1: the select can
rise a cycle late when a table access meets it). If ``bist_en`` is high when
``clk_trig`` leaves reset, the first cycle out of reset counts as the cycle in
which it rises. The fall of the select in a ``clk_trig`` reset needs no such
gap. The block ignores the strobes from the third edge of the reset and
lowers the select at the fourth, so an access taken at the second edge
reaches the SRAMs at the third and is carried out. Once raised, ``bist_en``
stays high for at least two cycles.

The SRAMs hold the block's gain and attenuation tables, so a memory test
destroys them. Clear ``CONTROL.enable`` and wait for ``STATUS.idle`` before
you raise ``bist_en``, because a window that reads an SRAM next to the BIST
select is discarded. After the test, lower ``bist_en`` and load the tables
again before you enable the block.

Power
=====

With a window every nine cycles the block draws 56.36 mW at the typical
corner (release 2.5 run), about 47 mA on each rail at 1.2 V, and over the
testbench's whole workload, where a window is in flight in a fifth of the
cycles, 30.34 mW (25 mA). Size the rails for the first figure. Its static IR
drop with the grid below is at most 0.107% (1.28 mV, on VSS).

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' array supply
is joined to ``VDD`` inside the block. The supply pins are vertical TopMetal1
straps, 4.0 um wide, that run from the south edge to the north edge. Each net
has 26 straps at a pitch of 75.6 um, and the two nets alternate, 37.8 um
apart, with ``VSS`` westmost.

=======  ======  ========  =========  ===================================
Net      Straps  Width     Pitch      Strap centres, x (um)
=======  ======  ========  =========  ===================================
``VSS``  26      4.0 um    75.6 um    35.16 + 75.6 k, k = 0 to 25
``VDD``  26      4.0 um    75.6 um    72.96 + 75.6 k, k = 0 to 25
=======  ======  ========  =========  ===================================

The block draws nothing on TopMetal2 and has no ring. Feed it with
horizontal TopMetal2 straps of the chip's grid that cross every TopMetal1
strap, with a TopVia2 array at each crossing of straps of the same net. The
block's static IR drop is figured for this grid:

* horizontal TopMetal2 straps over the whole width of the block, alternating
  ``VDD`` and ``VSS``,
* a pitch of 150 um for each net, so that neighbouring straps are 75 um
  apart,
* ``VDD`` straps at y = 40.5 + 150 k um, k = 0 to 8, and ``VSS`` straps at
  y = 115.5 + 150 k um, k = 0 to 7.

The sign-off check feeds the block's grid only at these crossings, 234 for
``VDD`` and 208 for ``VSS``. The strap width is yours to choose, because the grid is fed at
points. A shift of the straps changes the drop mainly near the north and
south edges, and the drop must then be checked again with the feed points
moved.

The drop stays far under the block's share with a much sparser grid. The
sign-off IR check was run again with fewer feed points on the release 2.0
layout, at the release run's 50.1 mW (about 42 mA a rail at 1.2 V), each
crossing taken as an ideal source (``signoff run`` with ``--only ir`` and
``-D feed_grid=GRID``):

==============================================  ============  =========  =========
Your TopMetal2 straps over the block            Points a net  ``VDD``    ``VSS``
==============================================  ============  =========  =========
150 um a net, as above                          234, 208      0.044%     0.063%
300, 450, 600 or 900 um a net                   52 to 130     0.10% or   0.17% or
                                                              less       less
900 um, TopVia2 on every second strap           26            0.13%      0.15%
900 um, TopVia2 on every fourth strap           14            0.18%      0.19%
One strap a net at the south edge               26            0.51%      0.49%
One strap a net, TopVia2 on every fourth strap  7             0.69%      0.61%
==============================================  ============  =========  =========

Every grid tried keeps the block under its 3% share, down to one strap of
each net at the south edge with TopVia2 arrays on only 7 of the 26 TopMetal1
straps. With few crossings each TopVia2 array carries a larger share of the
rail current (about 6 mA with 7 a rail), so size the arrays for it. The
method and the figures of release 1.0's layout are in the run record *IR
drop at sparser chip grids*.

The block's IR budget is a static drop of 3% of the supply on each rail,
from the TopMetal2 crossings to its cells. It covers the block alone. The
chip's own drop from its pads to the crossings adds to it, so the chip's grid
must keep its share within what the chip's total budget leaves after these
3%.

Spare cells
===========

The block carries 86 clusters of spare cells for metal-only changes, fixed in
its rows: on a grid about 164 by 151 um apart over the core, with a row
along the centre line of each gain channel, so that every standard cell has
a cluster within 170 um of Manhattan distance on its own side of every
memory (160 um at most in release 2.5). No cell stands in the west strip
beside the W memory's rows, which no cluster reaches within that distance. Each cluster is named
``spare_<cluster>_<role>`` and holds:

==========================  =====  ==========================================
Cell                        Count  Inputs held on
==========================  =====  ==========================================
``sg13g2_nand2_1``          2      the tie-high ``tie_2``
``sg13g2_nor2_1``           2      the tie-low ``tie_1``
``sg13g2_inv_2``            2      the tie-low ``tie_1``
``sg13g2_a21oi_1``          1      the tie-high ``tie_2``
``sg13g2_o21ai_1``          1      ``tie_1`` (A1, A2) and ``tie_3`` (B1)
``sg13g2_mux2_1``           1      the tie-low ``tie_3``
``sg13g2_xor2_1``           1      the tie-low ``tie_0``
``sg13g2_buf_4``            1      the tie-low ``tie_0``
``sg13g2_sdfrbp_1``         1      the tie-low ``tie_0`` (D, SCD, SCE, CLK
                                   and RESET_B, so it holds 0)
``sg13g2_antennanp``        1      nothing
Tie cells                   4      three tie-low, one tie-high, at most eight
                                   loads each
==========================  =====  ==========================================

A cluster is 212 um2, and all of them take 1.9% of the placed standard-cell
area. Their outputs are open and their inputs tied, so they draw leakage
alone. To use a cell, cut its input from its tie and route the new nets on
Metal2 and above; the antenna diode is there for a long new net, since a
metal-only change cannot add one. The spare flop is outside the scan chains,
with its clock and reset on a tie-low, so a change that clocks it must also
release its reset.

The revision's four bits come from four tie pairs near the register port's
read data pins, each a tie-low that drives the bit and a tie-high beside it
that drives nothing (``u_cfg_regs.u_metal_revision_<n>.u_lo`` and
``.u_hi``, n = 0 to 3 for bits 28 to 31). A metal-only change sets a bit
by moving its net from the tie-low's pin to the tie-high's, a Via1 and
Metal2 edit.

Fill and density
================

The block is delivered filled. Its GDS holds fill shapes on Activ, Metal1 to
Metal5 and TopMetal1, on the kit's filler datatype, in the top cell
``macroom_ecf``. The fill keeps the kit's filler rules for size, spacing and
keep-outs, stays off the six SRAMs, whose own layouts carry their fill, and
leaves a margin inside the outline. On Metal2, Metal4 and Metal5 it keeps
0.55, 0.95 and 0.55 um from the signal wires, to limit its coupling.

The block's sign-off (``signoff/macroom_ecf.toml``) runs the kit's DRC deck
without its density rules, because their TopMetal2 minimum can only be met
at the chip. The density rules run on the same filled GDS under
``signoff/macroom_ecf_filled.toml``, beside the block's sign-off in ``make
signoff``. In the release 1.1 run every density rule passed there except
TopMetal2's (TM2.c), and so it did in the release 2.0 run, where the fill
stage measures Activ 36.4%, Metal1 47.5%, Metal2 36.9%, Metal3 37.6%,
Metal4 36.6%, Metal5 36.5% and TopMetal1 33.3%. The release 1.1 figures of
the kit's density rules are:

==========  ============  ========
Layer       Rule          Density
==========  ============  ========
Activ       35 to 55%     36.65%
GatPoly     15% min       22.02%
Metal1      35 to 60%     47.42%
Metal2      35 to 60%     36.80%
Metal3      35 to 60%     37.51%
Metal4      35 to 60%     37.66%
Metal5      35 to 60%     36.24%
TopMetal1   25 to 70%     33.85%
TopMetal2   25 to 70%     0.00%, the chip's
==========  ============  ========

Treat the block's outline as a fill keep-out on Activ, GatPoly and Metal1 to
TopMetal1, and do not fill over it on those layers. TopMetal2 over the block
is empty and yours. Fill it with the rest of the chip, around your power
straps, since the block alone cannot meet the kit's minimum TopMetal2
density of 25%.

Resets
======

The two resets are active low. Each is asserted asynchronously and released
through a two-flop synchronizer in its own domain, so you can drive them from
any source without synchronizing them. Both clocks must run while either
reset is low, because each minimum below counts clock edges. The logic of a
domain leaves reset at the second rising edge of its clock after its pin
rises.

==============  ===========  ================================================
Reset           Minimum low  Alone, it
==============  ===========  ================================================
``rst_trig_n``  120 ns       returns the ``clk_trig`` control state and
                             counters to their reset values, empties the
                             pipeline and stops the BIST port. ``CONTROL.enable``,
                             the thresholds, S and T read 0 afterwards. The
                             SRAM tables are kept. A pending register request
                             waits and executes after the release.
``rst_cfg_n``   80 ns        holds ``cfg_ack`` low and ignores requests. The
                             registers, the tables and the data path keep
                             running.
==============  ===========  ================================================

The two resets can be applied alone or together, and the order of their
release is free. Applied together, each must meet its own minimum. A
``clk_trig`` reset shorter than its minimum can be missed by the register
port's front end, which then waits until ``rst_cfg_n`` is asserted. The
derivation of the minimums and the outcome of a reset in each phase of a
register access are given in section Resets of *macroom-ecf specification*
and section Where requests meet of *macroom-ecf interface*.

A typical bring-up after power-up runs as follows:

#. Start both clocks, with ``bist_en``, ``scan_mode`` and ``scan_en`` low.
#. Hold both resets low for at least their minimum, then release them.
#. Load the gain and attenuation tables, the thresholds, S and T through the
   register port. The block is disabled after reset, so it is idle.
#. Set ``CONTROL.enable``.

After a ``clk_trig`` reset alone, write the thresholds, S and T again and
set ``CONTROL.enable``. The tables are kept.

In test, ``scan_mode`` = 1 makes every reset synchronizer output follow its
pin, so hold both resets high while the chains shift.

Test
====

Every flop of the block is a scan flop on one of eight chains, except the
flops of the spare cells, which stay outside the chains. No chain
mixes clocks, so the chains need no lockup latches, and none ends on the
first stage of a synchronizer. The chains of the release 2.5 layout (its
release run at 3b5031c, ``make scan-shift``) are:

=======  ============  =====  =====================================
Chain    Clock         Flops  Ports
=======  ============  =====  =====================================
0 to 6   ``clk_trig``  799    ``scan_in[n]``, ``scan_out[n]``
         (chain 0:
         802)
7        ``clk_cfg``   96     ``scan_in[7]``, ``scan_out[7]``
=======  ============  =====  =====================================

To shift, set ``scan_mode`` and ``scan_en`` to 1, hold both resets high and
run both clocks at up to 25 MHz. ``scan_mode`` makes every reset synchronizer
output follow its pin, and ``scan_en`` selects the scan input of every flop
and opens every clock gate. To capture, lower ``scan_en`` for one cycle and
keep ``scan_mode`` at 1. The port budgets of the shift mode are in the table
of section Port budgets. In functional operation both must be 0. The flow
writes the chains of each layout, flop by flop, to its scan chain report,
and a simulation of the routed netlist shifts a pattern through every chain
(``make scan-shift``).

Hand-off views
==============

``make views`` builds every view of the final layout into ``build/views/``,
and with it the flow that the views depend on, from synthesis on. ``make
final`` stops at the final layout and its GDS in the flow's results
directory (``build/flow/``). The make variables ``FLOW_RESULTS`` and
``FLOW_VIEWS`` move the two directories.

==========================  ======================================================
File in ``build/views/``    Content
==========================  ======================================================
``macroom_ecf.gds``         Layout, with the standard cell and SRAM layouts merged
                            in and filled. Top cell ``macroom_ecf``. No shape on
                            TopMetal2.
``macroom_ecf.lef``         Abstract: ``CLASS BLOCK``, ``SIZE 2006 BY 1253``, the
                            signal pins with their antenna data, ``VDD`` and
                            ``VSS`` on TopMetal1, and obstructions over the whole
                            outline on Metal1 to TopMetal1
``macroom_ecf_slow.lib``    Timing model at the slow corner (1.08 V, 125 C),
                            library ``macroom_ecf_slow``
``macroom_ecf_fast.lib``    Timing model at the fast corner (1.32 V, -40 C),
                            library ``macroom_ecf_fast``
``macroom_ecf.v``           Netlist of the final layout, without filler and decap
                            cells and without supply connections
``macroom_ecf.spef``        Parasitics extracted from the final layout, nominal
``macroom_ecf_slow.spef``   The same with the capacitance of the slow corner
                            (1.12 times nominal) and the fast corner (0.88)
``macroom_ecf_fast.spef``
``macroom_ecf.sdc``         Functional constraints as applied to the final
                            layout, with propagated clocks
==========================  ======================================================

Each Liberty model comes from a timing run with its own corner alone, on the
SPEF of that corner. Every SPEF and model follows the flow's extraction. The
sign-off command's extraction of the same layout takes the double-width
clock trunks at the default width and gives the wires 3.5% less
capacitance in all, and its slack differs from the models' by up to 45 ps at
a port at the slow corner (run record *Extraction of the wide clock
trunks*). Time the block's netlist with these SPEFs, not with a new
extraction that drops the trunks' width. The models describe the functional mode, with
``scan_mode`` and ``scan_en`` at 0, and their arcs count from the clock pins.
The constraints that they are made from leave out the driving cell of the
inputs, which would otherwise be counted into every input arc. For the shift
mode, time the netlist with a corner's SPEF under ``constraints/shift.sdc``.

The SDC names the block's own registers. It is meant for timing the block
alone with its netlist and SPEF, for example in a flat timing run of the
chip. At the chip level, the Liberty models and the port budgets above
replace it.

Each view was checked as follows on the release layout:

=============  ===============================================================
View           Check
=============  ===============================================================
GDS            The sign-off DRC and LVS against the database, the kit's
               density rules under ``signoff/macroom_ecf_filled.toml``,
               and ``make check-topmetal2``
LEF            ``make check-views``: size, every pin's edge, layer and
               position against section Pins, the supply straps against
               section Power, and the obstructions
Liberty        ``make check-views``: every port with its direction and clock,
               and a top that uses the model alone, timed against the
               block on the same extraction and against the sign-off
               run's port slacks
Netlist        The sign-off equivalence proof against the synthesized
               netlist and the RTL, and the testbench on the final netlist
SPEF           Read by the sign-off timing of the same layout's netlist and
               by ``make check-views``
=============  ===============================================================

The Liberty models' setup and hold checks carry the block's on-chip
variation, but their delay arcs (clock to output) do not. Derate the block's
delay arcs by your on-chip variation, as you do every cell's. With 5%, the
models give the port slacks of the block's own timing on the same
extraction within 20 ps at every port and both corners (largest 12.6 ps at the slow corner and 7.0 ps at the fast one, release 1.3 run), and they are up to 1.30 ns earlier in clock-to-output and 0.96 ns later in input setup than release 1.2's at some ports (see the list above). The models also have no recovery or removal arcs on the
resets, whose release the port budgets bound. The run record *Hand-off
views read back* gives every port group's figures.
