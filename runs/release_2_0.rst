Release 2.0 run
===============

Release 2.0 is an area recovery derivative of release 1.3. Its results are
release 1.3's bit for bit, with the same latency (34 cycles), window rate,
memory read cycles and BIST discard rule, and its outline is computed again
from the smaller netlist at 52% and 1.6:1, so chip integration gets a new
abstract. This record covers where release 1.3's area was, each change that
recovered some of it, what was tried and not kept, the outline, and the
release run.

The release run, a whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of ffa7b59 with ``build/`` linked to an empty folder, no shared folder
beside the clone and an empty HOME, took 4,247 s (71 minutes) and gave
SIGNOFF PASS for the block: 28 checks passed, and lock, frozen, rebuilt,
levels, faults and record had nothing to judge in the clone. The filled
configuration's DRC left only TM2.c open. ``make signoff`` ended with exit 0,
the own checks and the design figures passing too.

Where the area was
------------------

``scripts/area_breakdown.py`` reads a synthesized netlist or a DEF with the
kit's Liberty areas and reports cells, area and flops by RTL unit, by kind and
by register group (``make area-breakdown``). Cells without a hierarchical name
take the unit of their nearest fanout. The synthesized figure counts every
flop as the scan flop that replaces it and leaves out the synthesis buffers,
which the floorplan stage removes, so it equals the scan swap stage's DEF. On
release 1.3 (rebuilt by ``make release-1-3``, final DEF checked against the
release run's checksum):

=========================================  ======  ===========
Release 1.3                                Cells   Area (um2)
=========================================  ======  ===========
Synthesized, after scan replacement        69,656  1,068,686.5
Placed (final DEF)                         82,105  1,219,114.8
=========================================  ======  ===========

The plan's 1,066,902 um2 is the trial synthesis's figure, measured on LEF
outlines; release 1.3's own netlist gives 1,067,725.4 um2 that way. The
targets below are taken from the Liberty figures above: 854,949 um2
synthesized and 975,292 um2 placed, each 20% below.

The largest units of release 1.3 after scan replacement were the three peak
finders (367,920 um2, 2,318 flops), the split (251,389 um2, 1,722 flops)
and the twelve gain lanes (124,452 um2, 396 flops). By kind, flops took
485,134 um2 (45%) and logic 583,322 um2. The final layout added 163,000 um2
after synthesis: timing repair 35,054, scan enable tree 29,228, reset tree
21,869, clock tree 20,947, delay cells 19,879 and hold repair 8,952 among
them. The cells outside the listed units of the plan (about 9,700) are the
split's group sums and entry multiplexers, the register port and BIST
registers and the memories' wrappers, which the breakdown now places by
fanout.

Each register group was held against the cycles that the pipeline needs its
value. The largest groups, in flops of release 1.3 and 2.0:

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 50

   * - Register group
     - 1.3
     - 2.0
     - Must hold its value
   * - Split divider state and divisor, three views
     - 810
     - 486
     - Six cycles a slot. Each stage carried the whole state; now each divided slot has a register.
   * - Peak closes' and list's sums, moments and numerators
     - 891
     - 786
     - One cycle (closes) and one window (list). The second and third closes fit one beat's widths, and the list keeps the moment.
   * - Output centroids, shared flags, presence, tag
     - 288
     - 129
     - Eight cycles a slot, slots at least nine cycles apart. A buffer indexed by slot holds them.
   * - Gain memory write data and mask
     - 384
     - 0
     - A table write, while the stage registers hold them.
   * - Attenuation memory write data and mask
     - 192
     - 0
     - As above.
   * - Raw strips, three stages
     - 468
     - 468
     - Three cycles, until the gain word is captured (finding A1).
   * - Gain lane product and saturated energy
     - 396
     - 204
     - One cycle. The saturation moved into the peak finder's first stage.
   * - Published peak energies and centroids
     - 225
     - 0
     - One cycle, the triplet capture. Taken from the dividers' registers.
   * - Split stored other-view sums
     - 204
     - 0
     - Until the slot enters. Formed from the stored energies.
   * - Attenuation products
     - 126
     - 54
     - One cycle. One product, bits 33:17 and a flag.

Changes kept
------------

Each change was synthesized and measured by the area script before it was
kept, passed the locked testbench (``make bench``, 11 runs) on the RTL, and
is a commit of its own whose message gives its figures and why the results
stay exact. ``make lockstep`` (below) compares the RTL with release 1.3's
cycle by cycle. Whole-design figures move by up to about 5,000 um2 between
syntheses of equal logic, so two one-register changes that measured larger
were not kept.

===================================================================  =========  ======  ===========  ======
Change (commit)                                                      Registers   Cells   Area (um2)  Saving
===================================================================  =========  ======  ===========  ======
Release 1.3                                                              7,615  69,656  1,068,686.5
Table write data and mask from the stage registers (f37a5f5)             7,039  68,098  1,021,085.4  47,601
Output slot fields by slot number (78b812a)                              6,880  68,404  1,014,731.3   6,354
Split masks by slot (c4baa00)                                            6,843  68,466  1,013,611.4   1,120
Split other-view sums formed, not stored (0219710)                       6,687  69,012  1,013,317.8     294
Split tag from the selector's register (ed87e14)                         6,676  68,844  1,010,194.9   3,123
Slot 3's energies for slot 0 dropped (647d2bf)                           6,628  68,828  1,007,875.7   2,319
Split divider state by slot (954396c)                                    6,295  69,085    990,988.1  16,888
Split product whole (b8f87df)                                            6,247  68,657    985,405.0   5,583
Split first quotient steps folded into the slot units (9ae3402)          6,247  67,176    972,138.2  13,267
One attenuation product (cc850b4)                                        6,175  66,507    961,081.4  11,057
Peak finder closes narrowed, constant bits dropped (0ccd7d2)             6,040  65,179    939,487.9  21,593
Gain saturation in the multiply cycle, divider load cycle (e4ae7ed)      5,866  63,812    918,328.2  21,160
Peak lists from the dividers' registers (9a18bc4)                        5,694  62,890    902,161.4  16,167
Centroid quotient in a shift register (f0321f2)                          5,640  62,303    894,233.0   7,928
Peak finder beats counted (2e8dc7d)                                      5,622  62,720    897,189.2  -2,956
Centroid dividend's last bits from the divisor (2e4bca1)                 5,568  62,241    890,188.1   7,001
Open peak's sums from the slot of the same number (55deadd)              5,562  60,787    874,958.6  15,230
No prefix selection before each peak (f4385cc)                           5,562  60,077    870,171.5   4,787
8M divided, rounded up from the remainder (a3dcdfa)                      5,562  58,811    856,758.5  13,413
Reset on control state only, all but the peak finders (b205799)          5,562  59,461    861,359.2  -4,601
Synthesis at high effort from four seeds (79c829f)                       5,562  57,606    847,150.7  14,209
Reset on control state only, peak finders and gain lanes (29773bc)       5,562  57,965    849,102.4  -1,952
===================================================================  =========  ======  ===========  ======

The beat counter (2e8dc7d) measured 2,956 um2 larger where it was made, but
taking it back out at the end gave 860,922.1 um2 against 856,758.5 um2, so
it stays. The two reset changes save no synthesized area, because every scan
flop of the kit has a reset pin; they take the reset off 4,419 data flops, so
that the reset tree of the layout shrinks from 1,274 buffers to 91, and their measured growth is the synthesis's sizing, not logic. The RTL is
frozen at 29773bc, where 507 flops keep an asynchronous reset.

Tried and not kept
------------------

- The table memories' read enable formed from the enable and write pins
  (6 flops): 971,613.6 um2 against 963,848.3 um2 without it.
- The split's last-slot flag taken from the entry chain (1 flop): 974,331.2
  against 972,138.2 um2.
- The table enables from one flop and the address decode: 136 um2 smaller in
  the unit, 1,338 and 4,197 um2 larger on the whole design in two runs.
- More quotient steps a cycle in the split divider, to cut its stages: three
  steps a cycle were already 1.0 to 1.2 ns short before repair at 8 ns.
- The selector's pair sums formed from indices in its second cycle: the
  multiplexers cost as much as the 51 flops they save, on a path 0.5 to 0.7 ns
  short before repair.
- In the peak finders: the numerator formed at the divider load (+1,986 um2,
  later replaced by the division of 8M), one adder shared by the first close
  and the open peak (+4,856), the centroid's reference counted down in each
  step (+9,038), and masked run sums in place of prefix sums (+3,698).
- Not tried, with the reason: one beat control for the three peak finders
  (about 38 flops, but about 20 nets between channel mouths up to 500 um
  apart); the request hold and response registers of the register port and
  the BIST pin registers (the interface needs them); a stage of the raw strips
  (finding A1); one split divider for all views (finding A2, 40 cycles); two
  split dividers at a latency of 36 (not needed for the target, and a latency
  change moves window outcomes around resets, finding A3).

Equal results
-------------

Beside the locked testbench on the RTL, the netlist and the layout, ``make
lockstep`` runs this RTL and release 1.3's (taken from bb5f352 and renamed)
under the same random traffic: windows with premature starts, disagreeing
views, saturating and peak-splitting patterns, register and table accesses
while idle and busy, BIST sessions, and asynchronous resets of either domain
at random lengths of at least their minimum. It compares every output port
before each edge of both clocks, and the six tables at the end, with unreset
registers starting at random values. Four seeds of 3,000,000 ``clk_trig``
cycles (about 240,000 windows, 10,000 table accesses, 70,000 BIST accesses
and 1,000 resets a seed) pass with no mismatch. Three planted faults
(``tests/faults/lockstep_*.patch``: truncated attenuation rounding, an inverted
selector tie-break, the cluster word without its reset) each make it fail.
It does not cover resets shorter than their minimum, scan mode, or unknown
values, which the four-state runs cover.

Outline
-------

At the RTL freeze the synthesized standard cells take 849,102.4 um2 after
scan replacement. With the 390,627 um2 of macros at 52% they need a core of
2,384,095 um2. ``scripts/outline.py`` takes the smallest whole-micron die
width W whose core, with the die height W / 1.6 rounded down and a 20 um
inset, holds that: W = 2006 um, so the die is 2006 x 1253 um (2,513,518 um2,
against 2,942,520) and its core 1966 x 1213 um starts at 51.99%. The same
rule gives release 1.3's 2170 x 1356 um from the trial synthesis's area. The
floorplan check derives the outline again from the netlist's own area and
fails on any other.

Layout
------

The flow's derivations placed the new outline without a change of their
settings: the gain stack at x = 88.80 um behind the same 58.58 um strip (the
first VDD strap still decides it), channels of 180 um, 486 mouth buffers,
the attenuation row flush with the south and east core edges, and the north
BIST span from 20 um east of the stack's halo. Four layouts of the frozen RTL
led to the release:

- 43e79a5, timing repair aimed at 0.25 ns: +0.266 ns setup at the slow
  corner by the flow, on the split's product path from the entry
  multiplexer, where release 1.3 ended at +0.583 ns. The fill's grounded
  bound took 0.19 ns from the next layout, so this one would have kept under
  0.1 ns. A sign-off run of it without the record passed every check of the
  block, but the filled configuration failed M5.j: the smaller block routes
  less on Metal5 (13.6%), and the fill at 0.72 um from the signal wires
  reached 33.9% against the minimum of 35%.
- c95b3c6 and 7903c07: repair aimed at 0.35 ns gave +0.505 ns for 1,049 um2
  more placed area, and the Metal5 fill at 0.55 um reaches 36.5% (35.7% at
  0.60 um, 36.8% at 0.50 um).
- 7a0381c: CI's proof of the placed netlist from a reset stopped INCONCLUSIVE
  at 472 s, since the clone stage's 27 copies were of registers without a
  reset, which power up apart from their sources. The stage now clones only
  registers with a reset, none here, and the proof passes in about two
  minutes. Timing and area moved little (+0.513 ns, 951,621.0 um2).
- 0128b43, the first release run (the clone rule came after it): SIGNOFF PASS
  with 28 checks, only TM2.c open in the filled configuration, and make
  check-views passed. The crosstalk bound found the scan enable's feed net
  over its margin: 0.730 V against 0.554 V at the fast corner and 0.513
  against 0.504 V at the typical one, on 1,229 um from the feed buffer beside
  the port to the root buffer, 659 um of it on Metal2 and Metal3 (2,468 ohm).
  In release 1.3 the same net ran 1,346 um, mostly on Metal4 and Metal5
  (1,815 ohm, 0.499 V). The feed buffer now stands halfway to the root
  buffer (42cad95): 0.110 V on the feed net, 0.130 V on the port's net and
  0.248 V on the root net at the fast corner. The reset tree's worst net
  comes to 0.448 V against 0.594 V.

``make band-crossings`` counts the nets whose global routes cross a gain
memory's rows west of the stack's east end:

======  ===========  ===========  ====================================
Memory  Release 1.3  Release 2.0  Release 2.0, Metal2 and Metal4 usage
======  ===========  ===========  ====================================
U       7            6            142 and 64 of 194 tracks
V       57           89           167 and 116 of 194
W       110          198          202 and 194 of 194
======  ===========  ===========  ====================================

::

    [INFO GRT-9010] 311 gcell edges exceed the adjusted capacity by 375 tracks; all have free tracks.

Of the 198 nets at the W memory, 88 join the U and V channels to logic that
the placer put south of the stack and west of the attenuation row, where the
shorter die leaves free rows (the layout picture shows part of a peak finder
there), and 16 join the configuration registers. The strip was sized for 55,
so Metal2 and Metal4 run at their raw capacity there. Detailed routing ends
with no violation, and every strip input is routed within 1.79
times its distance. The congestion map is ``runs/congestion_release_2_0.png``.

The placed area by kind, release 1.3's final DEF against release 2.0's:

Totals, final layout

==============  =======  =========  =====  =======  =======  =====  ======
                  cells        um2  flops    cells      um2  flops    area
==============  =======  =========  =====  =======  =======  =====  ======
standard cells   82,105  1,219,115  7,666   67,639  951,033  5,562  -22.0%
fill            116,846  1,106,084         102,118  958,633         -13.3%
==============  =======  =========  =====  =======  =======  =====  ======

By unit, final layout

===============================  ======  =======  =====  ======  =======  =====  ======
                                  cells      um2  flops   cells      um2  flops    area
===============================  ======  =======  =====  ======  =======  =====  ======
g_view[*].u_peak_finder          27,772  395,323  2,318  19,381  289,993  1,897  -26.6%
u_energy_split                   18,315  268,871  1,722  16,289  213,153  1,094  -20.7%
g_view[*].g_lane[*].u_gain_lane  11,210  129,026    396  10,565  112,218    204  -13.0%
g_atten[*].u_atten_view           6,925   88,147    372   6,625   79,104    300  -10.3%
g_view[*].u_gain_ram              3,792   77,268    603   1,671   30,610    219  -60.4%
u_triplet_array                   3,178   45,277    304   3,426   46,298    268   +2.3%
u_strip_input                     1,289   42,137    506   1,223   40,726    506   -3.3%
u_cluster_select                  3,010   39,850    210   2,891   37,779    190   -5.2%
g_atten[*].u_atten_ram            2,182   39,410    324   1,081   16,477    132  -58.2%
u_cluster_output                    980   30,834    374   1,164   22,399    215  -27.4%
u_bist_if                         1,480   26,086    222   1,418   25,876    222   -0.8%
u_cfg_regs                        1,322   25,628    215   1,242   24,809    215   -3.2%
u_cfg_frontend                      456    9,537     96     450    9,702     96   +1.7%
top                                 188    1,453      0     207    1,622      0  +11.6%
u_reset_sync_trig                     3      134      2       3      134      2   +0.0%
u_sync_reset_trig                     3      132      2       3      132      2   +0.0%
===============================  ======  =======  =====  ======  =======  =====  ======

By kind, final layout

=================  ======  =======  =====  ======  =======  =====  ========
                    cells      um2  flops   cells      um2  flops      area
=================  ======  =======  =====  ======  =======  =====  ========
flop                7,615  486,395          5,562  356,539           -26.7%
clone                  79    3,529              0        0          -100.0%
clock gate              7      216              7      216            +0.0%
logic              60,871  575,124         51,075  487,151           -15.3%
delay cell          1,245   19,879            375    5,933           -70.2%
clock tree          1,194   20,947            883   14,902           -28.9%
reset tree          1,274   21,869             91    1,628           -92.6%
scan enable tree    1,781   29,228          1,187   19,470           -33.4%
timing repair       4,911   35,054          5,954   42,272           +20.6%
hold repair         1,222    8,952            379    2,760           -69.2%
electrical repair     878    6,857          1,047    8,787           +28.2%
port buffer           533    3,955            487    3,558           -10.0%
mouth buffer          485    7,040            486    7,054            +0.2%
tie                     8       58            103      748         +1187.5%
physical                2       11              3       16           +50.0%
=================  ======  =======  =====  ======  =======  =====  ========


The reset tree fell from 1,274 buffers to 91 and the scan enable tree from
1,781 to 1,187 with the flops, the hold delay cells from 1,245 to 375 with
the table write pin flops, and the copies from 79 to none. Timing repair grew
by 7,218 um2, since the netlist reaches the clock with less spare time and
repair aims higher.

The synthesized area, by unit and kind:

Totals, synthesized, after scan replacement

======================  ======  =========  =====  ======  =======  =====  ======
                         cells        um2  flops   cells      um2  flops    area
======================  ======  =========  =====  ======  =======  =====  ======
standard cells          71,118  1,082,042  7,615  59,418  862,284  5,562  -20.3%
less synthesis buffers  69,656  1,068,686         57,965  849,102         -20.5%
fill                         0          0              0        0            new
======================  ======  =========  =====  ======  =======  =====  ======

By unit, synthesized, after scan replacement

===============================  ======  =======  =====  ======  =======  =====  ======
                                  cells      um2  flops   cells      um2  flops    area
===============================  ======  =======  =====  ======  =======  =====  ======
g_view[*].u_peak_finder          25,553  367,920  2,318  17,426  267,495  1,897  -27.3%
u_energy_split                   17,035  251,389  1,722  15,261  202,608  1,094  -19.4%
g_view[*].g_lane[*].u_gain_lane  10,842  124,452    396  10,352  110,112    204  -11.5%
g_atten[*].u_atten_view           6,566   83,279    372   6,403   77,075    300   -7.4%
g_view[*].u_gain_ram              1,277   45,525    603     284   14,431    219  -68.3%
u_triplet_array                   2,898   40,200    268   3,159   43,934    268   +9.3%
u_cluster_select                  2,705   35,532    195   2,569   34,698    190   -2.3%
u_strip_input                       565   32,764    506     566   32,688    506   -0.2%
u_cluster_output                    746   27,275    374   1,027   20,922    215  -23.3%
g_atten[*].u_atten_ram              783   24,621    324     250    9,418    132  -61.7%
u_cfg_regs                        1,024   21,417    215   1,010   21,275    215   -0.7%
u_bist_if                           771   19,161    222     762   18,987    222   -0.9%
u_cfg_frontend                      340    8,189     96     335    8,317     96   +1.6%
u_sync_reset_trig                     3      132      2       3      132      2   +0.0%
u_reset_sync_trig                     2      127      2       2      127      2   +0.0%
top                                   8       58      0       9       65      0  +12.5%
===============================  ======  =======  =====  ======  =======  =====  ======

By kind, synthesized, after scan replacement

================  ======  =======  =====  ======  =======  =====  ======
                   cells      um2  flops   cells      um2  flops    area
================  ======  =======  =====  ======  =======  =====  ======
flop               7,615  485,134          5,562  353,536         -27.1%
clock gate             7      216              7      216          +0.0%
logic             62,032  583,322         52,394  495,336         -15.1%
synthesis buffer   1,462   13,356          1,453   13,182          -1.3%
tie                    2       15              2       15          +0.0%
================  ======  =======  =====  ======  =======  =====  ======



Results
-------

The release run's figures, against release 1.3's run, at the slow corner
for setup and the fast corner for hold unless stated:

==========================================  ======================  ======================
Figure                                      Release 2.0             Release 1.3
==========================================  ======================  ======================
Standard cells after scan replacement       57,965, 849,102.4 um2   69,656, 1,068,686.5 um2
Standard cells placed (area script)         67,639, 951,033.1 um2   82,105, 1,219,114.8 um2
Synthesized cells (sign-off size)           59,418                  71,118
Flops                                       5,562                   7,615
Die                                         2006 x 1253 um          2170 x 1356 um
Die area                                    2,513,518 um2           2,942,520 um2
Utilization after placement and repair      56.3%                   57.6%
Setup WNS, functional, slow / typical       +0.568 / +2.328 ns      +0.651 / +2.262 ns
Setup WNS, functional, fast                 +2.858 ns               +2.893 ns
Hold WNS, fast / slow                       +0.102 / +0.377 ns      +0.127 / +0.348 ns
Setup WNS, scan shift                       +4.013 ns               +3.497 ns
TNS, every mode and corner                  0                       0
Setup with the fill extracted               +0.418 ns               +0.400 ns
Power, typical corner, workload             50.1 mW                 66.1 mW
Static IR drop, 150 um chip grid            0.063% (0.75 mV)        0.106% (1.27 mV)
Crosstalk bound, worst net                  0.448 V (margin 0.594)  0.568 V (margin 0.594)
SRAM clock offset, slow / fast              153-251 / 42-109 ps     117-231 / 55-111 ps
Wire length                                 3,955,329 um            see its record
==========================================  ======================  ======================

From the sign-off report::

    PASS  slack        setup/func/slow_1p08V_125C 0.56762 ns (at least 0),
          g_view[1].u_peak_finder.g_divider[1].u_divider.held_divisor[17]$_DFFE_PP_/Q to ...remainder
    PASS  slack        hold/func/fast_1p32V_m40C 0.10236 ns (at least 0),
          u_bist_if.ram_bist_din[46]$_DFF_P_/Q to g_view[1].u_gain_ram.u_macro/A_BIST_DIN[46]
    PASS  ir           drop/VSS 0.06275 % (at most 3), 0.753 mV at mouth_u_12 (885.484, 1171.42)
    PASS  power        total 50.14 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  size         cells 57963 cells (at most 99000), buffers and ties aside; 66000 planned
    PASS  goals        die_area_um2 2.5135e+06 (at most 2.9425e+06)
    SIGNOFF PASS macroom_ecf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The own checks of the run: ``make check-views`` passed at every port (largest
model difference 13.1 ps slow, 9.3 ps fast), ``make check-routes`` found
162 of 162 strip inputs within 1.79 times their distance and 0 of 892 clock
nets across a memory, ``make scan-shift`` shifted and captured all eight
chains (7 of 780 to 784 flops and one of 96), ``make reset-4state`` found no
unknown control output on the RTL or the netlist, and ``make views-change``
found all 544 pins on their edges, layers and order, with the Liberty arcs of
542 pins changed (largest, ``bist_dout`` clock-to-output up to 1.23 ns later
at the slow corner at the tables' first point). The sign-off extraction's
``tool:`` row was tried again and stands (pending list).

Unchecked or open: the crosstalk bound and the fill timing are the project's
design estimates; the strip's crossings and the part of a peak finder placed
south-west are listed in the README; the SRAM tap search was not tried on
other placements.

