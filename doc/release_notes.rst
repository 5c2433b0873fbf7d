==========================
macroom-ecf release notes
==========================

Release 2.5
===========

Release 2.5 is a new layout of release 2.4 at commit 3b5031c, with release
2.4's abstract and results, for two faults found after release 2.4. A whole
``make signoff`` from a clean clone rebuilds release 2.2 from its own commit,
checks its final DEF against the release 2.2 run's, builds the new layout and
signs it off: SIGNOFF PASS, with every project check of ``make signoff``
passed. The filled configuration meets every density rule but TM2.c, which
belongs to the chip and is on the pending list.

What changed
------------

Table write cut by a reset
   The BIST select's one-cycle hold at a table access's sample edge now
   comes from a flop that follows the table enables into the SRAM pin flops
   and clears with them, not from the execution state, which a
   ``clk_trig`` reset clears at once. A table write cut by a reset in its
   issue or sample cycle while ``bist_en`` rises is carried out, so the word
   holds its old or its new data. The ``bist_table`` run of the testbench
   makes such writes at three edges of the access and fails on release
   2.4's RTL.

Strip input routes
   After each hold repair the flow puts the hold buffers of a strip energy
   input in order on the line from its input buffer to its register, where
   they had zigzagged. Every strip input route is within 1.61 times its
   distance (release 2.4: two over twice).

Spare cell reach
   No cell is placed in the west strip beside the W memory's rows, which no
   spare cluster reaches within 170 um. A repair buffer had been placed there
   180 um from the nearest cluster.

Abstract
   Held: sign-off's frozen check compares pins, pin order and outline with
   release 2.2's final DEF, which releases 2.3 and 2.4 kept. The LEF keeps its size, pins and obstructions, and the antenna
   figures of 182 pins and the Liberty arcs of 542 pins change against
   release 2.2's (the largest the clock-to-output arc of ``cluster_word[45]``,
   1.37 ns later at the slow corner, within the port's budget).

Open
   The nets across the gain memory rows are 5, 40 and 53, within 55 but
   worse than release 2.2's at U and V, and no flow step holds them. The
   unit region report is worse than release 2.2's at 20 units. The
   extraction ``tool:`` row, the crosstalk and fill estimates, three
   surviving mutants and the cell count above the planned 33,000 stay open.

Release 2.4
===========

Release 2.4 is a new layout of release 2.3 at commit 4195b63, with release
2.3's abstract and results, for three faults found after release 2.3. A
whole ``make signoff`` from a clean clone rebuilds release 2.2 from its own
commit, checks its final DEF against the release 2.2 run's and builds the new
layout, and the sign-off command gives SIGNOFF PASS. Release 2.4 is not
signed off, because ``make signoff`` failed the project's own route check
(two strip input routes over twice their distance); release 2.5 replaces it.
The filled configuration meets every density rule but TM2.c, which belongs
to the chip and is on the pending list.

What changed
------------

BIST access at a reset
   The BIST select now falls at the fourth ``clk_trig`` edge of a reset, one
   edge after the strobes, so an access that the port took at the second
   edge reaches the macros with the select steady and is carried out. The
   ``reset_trig`` run of the testbench writes at the first three edges of a
   reset and reads the words back, and fails on release 2.3's RTL. ``make
   lockstep`` allows the later fall in a reset alone and keeps its random
   BIST traffic off a reset's second edge, and ``make
   check-lockstep-select-fault`` shows that a late fall elsewhere fails it.

Reset budget in scan shift
   Both resets have 4.0 ns outside in scan shift, as in functional mode,
   where release 2.3 was closed with none. The 8.0 ns bound from the reset
   pins counts the clock latency at the flops. The reset tree is fed from a
   ``buf_16`` beside its source, and each reset pin has a ``buf_8`` port
   buffer. Worst shift recovery: +0.613 ns at the slow corner.

Crossing reasons
   The sign-off configuration's reasons for the qualified register port
   crossings give the condition that they rest on: the 8 ns bound must stay
   under two periods of the receiving clock.

Abstract
   Held: sign-off's frozen check compares pins, pin order and outline with
   release 2.2's final DEF, which release 2.3 kept. The LEF keeps its size,
   pins and obstructions, and the antenna figures of 180 pins and the
   Liberty arcs of 542 pins change against release 2.2's (the largest the V
   strip inputs' setup constraints, up to 0.97 ns smaller at the slow
   corner).

Open
   Two strip input routes of view V are longer than twice their distance,
   the nets across view W's gain memory rows are 59 against the 55 that the
   strip was sized for, and the unit region report is worse than release
   2.2's at 18 units. The earlier form of the shift reset bound, with the
   latency ignored at the flops, misses by about 0.76 ns. The extraction
   ``tool:`` row, the crosstalk and fill estimates, three surviving mutants
   and the cell count above the planned 33,000 stay open.

Release 2.3
===========

Release 2.3 is a tape-out base on release 2.2 at commit 48500a8, with
release 2.2's results and abstract. A whole ``make signoff`` from a clean
clone rebuilds release 2.2 from its own commit, checks its final DEF against
the release 2.2 run's, builds the new layout and signs it off with a power
goal of at most 58.47 mW with windows back to back: SIGNOFF PASS. The
filled configuration meets every density rule but TM2.c, which belongs to
the chip and is on the pending list.

What changed
------------

Power with windows back to back
   Sign-off's power now runs over the workload's 150 back-to-back windows,
   between two figures that the testbench prints. Release 2.2 drew 56.78 mW
   there and 30.45 mW over the whole workload, so its goal of 43.6 mW is
   retired and the new goal is 3% above release 2.2's window figure. Release
   2.3 draws 56.57 mW there and 30.40 mW over the whole workload (``make
   power-workload``).

Spare cells
   86 clusters of 17 cells (gates, a buffer, a scan flop, an antenna diode
   and four ties) stand on a grid over the rows, with a row along each gain
   channel, placed and fixed before global placement and kept from every
   repair. Every standard cell has a cluster within 170 um, never across a
   memory (``make spare-cells``). The spare flops' clocks are tied low.

Metal revision
   ``STATUS`` bits 31:28 carry a metal revision, 0 in this release, from four
   tie-low and tie-high pairs beside the read data pins (``make
   check-revision``).

Decap cells
   The filler stage places decap cells in every gap of four sites or more,
   and keeps them off routed Metal1. The M1.b case that had kept them out
   did not occur on this flow's routing.

Clock tree
   The SRAM tap search tries delay buffers in front of an SRAM's clock buffer
   where no tap lands through a buffer alone, and the attenuation memories
   keep the gain memories' 0.07 ns margin at the fast corner.

Verification
   ``make lockstep`` compares with release 2.2's RTL and requires reads of
   ``STATUS`` in its traffic. The testbench reads the revision field from one
   constant. New checks with their bad inputs in CI: the bench's power window
   and revision field, the spare cell distance without channel U's clusters,
   the revision ties, and the flow's constraint check on a tied clock.

Abstract
   Held: sign-off's frozen check compares pins, pin order and outline with
   release 2.2's final DEF, rebuilt by ``make release-2-2``. The LEF keeps release 2.2's size, pins and obstructions,
   and the antenna figures of 176 pins and the Liberty arcs change (the
   largest ``cluster_valid``'s clock-to-output, 1.16 ns later at the slow
   corner, within its budget).

Open
   The unit region report is worse than release 2.2's at 19 units (6,092
   cells outside against 6,033). The tap search stops with its reason after
   the tree is built, not before, where it finds no tap. The decap rule is
   shown only on planted Via1 landings, since the M1.b case did not occur.
   The extraction ``tool:`` row, the crosstalk and fill estimates, three
   surviving mutants and the cell count above the planned 33,000 stay open.

Release 2.2
===========

Release 2.2 is a power recovery derivative of release 2.1 at commit 9539ff7,
with release 2.1's results and abstract. On the testbench's workload at the
typical corner its power is 30.4 mW against release 2.1's 51.4 mW. A whole
``make signoff`` from a clean clone rebuilds release 2.1 from its own commit,
checks its final DEF against the release 2.1 run's, builds the new layout and
signs it off with the power goal of at most 43.6 mW: SIGNOFF PASS. The filled
configuration meets every density rule but TM2.c, which belongs to the chip
and is on the pending list.

What changed
------------

Clock gates
   83 clock gates, each a ``clock_gate`` wrapper with its test enable from
   ``scan_en``, take 3,516 flops of the data register groups that hold in
   at least three cycles of a window, with each group's load condition as
   its enable and no hold multiplexer. Strobes, valids, memory enables,
   handshake and counter state stay on the ungated clock with their reset.
   The BIST pin registers' gate opens on ``bist_en`` or the registered
   select, and the attenuation read data gate on any read of the cycle
   before.

Skipped reads
   A view's gain memory is not read for a beat whose four strips are zero,
   and an attenuation memory is not read for an empty slot. The lanes of a
   skipped beat give zero from a flag, and the BIST discard rule keeps its
   cycles.

Placement and clocks
   The gain lanes and the strip input are fenced into their regions during
   global placement, which keeps view V's lane 3 in its own channel, and the
   nets across the gain memories' rows fall to 3, 37 and 54 (release 2.1:
   9, 136 and 141). Each clock gate stands at the centre of its registers
   and has a subtree of its own. ``make check-clocks`` reports the skew
   between each gate's registers and their neighbours.

Verification
   ``make lockstep`` compares with release 2.1's RTL and also compares each
   memory's accesses in every cycle, and counts the skipped reads. The
   four-state reset check probes every flop clock and memory enable. Both
   have planted faults that CI runs. ``make power-breakdown`` splits a
   sign-off power run by unit and kind, and ``make register-groups`` lists
   each register group's load cycles and each gate's enable activity.

Abstract
   Held: the pins come from release 2.1's final DEF, the floorplan check
   holds the die and core, and sign-off's frozen check compares pins, pin
   order and outline with release 2.1's final DEF, rebuilt by ``make
   release-2-1``. The LEF keeps release 2.1's size, pins and obstructions,
   and the antenna figures of 181 pins and the Liberty arcs change (the
   largest the strip energy inputs' setup constraints, up to 2.18 ns larger
   at the slow corner, since each input also feeds its view's zero test).

Open
   The unit region report is worse than release 2.1's at 18 units, among
   them the three gain memory wrappers, though better over all (6,033
   cells outside against 10,114). A stuck-on enable of a gate whose extra
   loads nothing reads changes no result, so no test sees it, and one such
   mutant survives (view W's peak list gate). The extraction ``tool:`` row,
   the crosstalk and fill estimates and the cell count above the planned
   33,000 stay open as in release 2.1.

Release 2.1
===========

Release 2.1 is a layout revision of release 2.0 at commit e78ba5e, with
release 2.0's RTL, results and abstract. A whole ``make signoff`` from a
clean clone rebuilds release 2.0 from its own commit, checks its final DEF
against the release 2.0 run's, builds the new layout and signs it off:
SIGNOFF PASS. The filled configuration meets every density rule but TM2.c,
which belongs to the chip and is on the pending list.

What changed
------------

Register cloning
   Release 2.0 kept no register copy, because its clone stage left out every
   register without a reset. The clone stage now clones such registers
   again, 18 of them in this layout, and stops when it keeps no copy. The
   proof of the placed netlist folds each copy into its source, proves the
   folded netlist from a reset and proves the placed netlist against it with
   the copies paired. No reset was added.

Placement
   Global placement fences the south-west rows for the register port and
   the configuration registers, a band under the north pins for the BIST
   interface and a strip north of each attenuation memory for its unit.
   ``make unit-regions`` counts each unit's cells outside its planned region
   (23,420 of the counted cells in release 2.0, 10,114 in release 2.1).
   The nets that cross the W memory's rows in the west strip fell from 199
   to 141.

Trees and fill
   The reset and scan enable trees halve any group of more than two loads
   that spans over 1,000 um, which keeps every net of both trees under its
   crosstalk margin (a third release run had a second-level reset net at
   0.671 V against 0.594 V). The clock trees are built of the buffers of
   sizes 4, 8 and 16 with a size 16 root, named in the settings. Timing
   repair after the clock tree aims at 0.5 ns of setup slack instead of
   0.35 ns. The first Metal5 fill pass sets its squares 0.5 um apart, which
   takes the filled Metal5 from 34.7% to 37.5%.

Abstract
   Held: the floorplan places every pin from a table of release 2.0's final
   DEF, the floorplan check holds release 2.0's die and core, and sign-off's
   frozen check compares pins, pin order and outline with release 2.0's
   final DEF, rebuilt by ``make release-2-0``. The LEF keeps release 2.0's
   size, pins and obstructions, and the antenna figures of 187 pins and
   the Liberty arcs change (the largest at the BIST port, ``bist_dout``
   clock-to-output up to 1.38 ns earlier at the slow corner).

Verification
   ``make lockstep`` compares with release 2.0's RTL. CI runs the clone
   stage on a placement without candidates, and the region report's test.

Open
   The west strip still carries more crossing nets than its derivation
   assumes, and V's peak finder reaches into the east half of its channel
   (README, record *Release 2.1 run*).

Release 2.0
===========

Release 2.0 is the design at commit ffa7b59: an area recovery derivative of
release 1.3 with the same results bit for bit and a new, smaller outline. A
whole ``make signoff`` from a clean clone rebuilds release 1.3 from its own
commit, checks its final DEF against the release 1.3 run's, builds the new
layout and signs it off: SIGNOFF PASS, 28 checks passed, in 71 minutes.
The filled configuration leaves only TM2.c open, which is on the pending
list.

What changed
------------

RTL
   Every register group was held against the cycles that the pipeline needs
   its value, and 2,053 flops went (7,615 to 5,562): the table memories take
   their write data and mask from the configuration stage registers, the
   output unit and the split hold slot fields by slot number instead of in
   delay lines, each split divider keeps a state register for each divided
   slot, the peak finders carry narrower sums, store the moment and take
   their published lists from the dividers' registers, the gain lanes
   saturate in the multiply cycle, and each attenuation unit keeps one
   product. Only control state keeps an asynchronous reset (507 flops). The
   latency (34 cycles), the window rate, the memory read cycles and the BIST
   discard rule are unchanged, and ``make lockstep`` compares every port with
   release 1.3's RTL in every cycle.

Area
   The standard cells take 849,102.4 um2 after scan replacement
   (1,068,686.5 in release 1.3, 20.5% less) and 951,033.1 um2 placed
   (1,219,114.8, 22.0% less). Synthesis runs at high effort from four
   seeds.

Outline and pins
   The die is 2006 x 1253 um (2170 x 1356 um in release 1.3), derived from
   the synthesized area at 52% and 1.6:1. Every pin keeps its name, edge,
   layer and order, and the pins are spaced again along their edges. The
   BIST span starts 20 um east of the gain memories' halo. The supply
   straps keep their x positions and pitch, 26 a net.

Layout
   The clone stage copies only registers with a reset, so none in this
   design. Timing repair aims at 0.35 ns of setup slack, the scan enable's
   feed buffer stands halfway to its root buffer, and the Metal5 fill keeps
   0.55 um from the signal wires.

Hand-off views
   A new abstract: the outline, every pin's position along its edge, the
   count of supply straps and the Liberty arcs change, and every pin keeps
   its name, edge, layer and order (``make views-change`` against release
   1.3's views). The largest change is in the ``bist_dout`` clock-to-output
   arcs, up to 1.23 ns later at the slow corner at no input slew and no load
   beyond the port's own net, within the port's budget.

Verification
   The testbench is release 1.3's, locked, and passes unchanged on the RTL
   and both netlists. ``make lockstep`` runs release 1.3's RTL beside this
   one under random windows, register and table traffic, BIST sessions and
   resets of both domains, and compares every port in every cycle; three
   planted faults make it fail. ``make area-breakdown`` and its test are new.

Figures
-------

From the release 2.0 run, at the slow corner for setup and the fast corner
for hold unless stated:

==========================================  ======================  ======================
Figure                                      Release 2.0             Release 1.3
==========================================  ======================  ======================
Verdict                                     SIGNOFF PASS            SIGNOFF PASS
Standard cells after scan replacement       849,102.4 um2           1,068,686.5 um2
Standard cells placed                       951,033.1 um2           1,219,114.8 um2
Flops                                       5,562                   7,615
Setup, functional                           +0.568 ns               +0.651 ns
Setup, scan shift at 25 MHz                 +4.013 ns               +3.497 ns
Hold, both modes                            +0.102 ns               +0.127 ns
Setup with the fill extracted (bound)       +0.418 ns               +0.400 ns
Power, typical corner, workload             50.1 mW                 66.1 mW
Static IR drop, 150 um chip grid            0.063% (0.75 mV)        0.106% (1.27 mV)
Crosstalk bound, worst against margin       0.448 / 0.594 V         0.568 / 0.594 V
Views against the block (check-views)       pass                    pass
Die, utilization                            2006 x 1253 um, 56.3%   2170 x 1356 um, 57.6%
Placed cells                                67,639                  82,105
Latency, window rate                        34 cycles, 9 cycles     34 cycles, 9 cycles
==========================================  ======================  ======================

Release 1.3
===========

Release 1.3 is the design at commit bb5f352: a new layout of release 1.2's
RTL that routes every strip input straight and keeps release 1.2's
abstract. A whole ``make signoff`` from a clean clone rebuilds release 1.2
from its own commit, checks its final DEF against the release 1.2 run's,
builds the new layout and signs it off: SIGNOFF PASS, 29 checks
passed, in 83 minutes. The filled configuration leaves only TM2.c
open, which is on the pending list.

What changed
------------

Floorplan
   The gain memory stack stands at x = 88.80 um, 68.64 um east of the west
   core edge, with a strip of rows west of it. The strip is sized from the
   nets that crossed the memory rows at the west end in release 1.2 and
   from the first VDD strap, which its rows must run past (specification,
   section West strip). The attenuation row, the channels and every pin are
   where they were.

Placement
   The energy input registers sit in the strip beside their pins, the
   gates that join the views' valid and start inputs in the strip at the V
   memory, every input port's buffer beside its pin, and a buffer at each
   gain channel's east mouth drives that memory's share of every bus that
   all gain memories share (BIST data and mask, table write data).

Clock trees
   No clock net has pins on both sides of a memory. The SRAM tap step
   leaves out taps across a memory, and the tree stage moves the far loads
   of every net that spans one.

Hand-off views
   The LEF's size, pins and obstructions are release 1.2's. The antenna
   figures of 532 pins changed with the routing inside. The Liberty arcs
   changed at every port. At no input slew and no load beyond the port's own
   net, the ``bist_dout`` clock-to-output arcs are up to 1.30 ns earlier at
   the slow corner (0.57 ns at the fast one), since their port nets now carry
   about 60 fF where release 1.2's carried about 300 fF. The setup constraints
   of the strip valid and start inputs and of ``bist_en`` grew by up to 0.96
   ns (0.28 ns fast), so those inputs must arrive that much earlier, since
   they now reach their joining gates and the select logic through longer
   paths. Every port keeps its budget, which sign-off checks (``make
   views-change`` on the release 1.3 run's views).

RTL and bench
   Unchanged since release 1.2. The fix that release 1.2 applied as an ECO
   is now synthesized with the rest.

Figures
-------

From the release 1.3 run, at the slow corner for setup and the fast corner
for hold unless stated:

==========================================  ======================  ======================
Figure                                      Release 1.3             Release 1.2
==========================================  ======================  ======================
Verdict                                     SIGNOFF PASS            SIGNOFF PASS
Setup, functional                           +0.651 ns               +0.412 ns
Setup, scan shift at 25 MHz                 +3.497 ns               +3.326 ns
Hold, both modes                            +0.127 ns               +0.093 ns
Setup with the fill extracted (bound)       +0.400 ns               +0.166 ns
Power, typical corner, workload             66.1 mW                 65.6 mW
Static IR drop, 150 um chip grid            0.106% (1.27 mV)        0.053% (0.64 mV)
Strip inputs over twice their distance      0                       6
Clock nets across a memory                  0                       18
Views against the block (check-views)       pass                    28 failures
Die, utilization                            2170 x 1356 um, 57.6%   2170 x 1356 um, 57.3%
Placed cells                                82,105                  81,687
Latency, window rate                        34 cycles, 9 cycles     34 cycles, 9 cycles
==========================================  ======================  ======================

Release 1.2
===========

Release 1.2 is the design at commit de395dd, made from release 1.1's
routed layout by a functional ECO. A whole ``make signoff`` from a clean
clone rebuilds release 1.1 from the released RTL, checks its final DEF
against the release 1.1 run's, applies the ECO and signs the result off:
SIGNOFF PASS, 29 checks passed, in 70 minutes. The filled configuration
leaves only TM2.c open, which is on the pending list.

What changed
------------

Table accesses next to the BIST select
   The select of the six SRAMs (``bist_en`` registered once) no longer
   rises at the edge where a macro samples a register port table access.
   It is held low for one cycle there, so that access completes with a
   guaranteed result. In release 1.1 it completed without ``cfg_error``
   but with a result that the SRAM datasheet does not guarantee. Every
   other table access next to a change of the select is refused with
   ``cfg_error`` and no effect, as before. The specification's section
   Table accesses next to the BIST select gives the outcome at each edge
   for a rising and a falling ``bist_en``.

BIST port
   The memory test controller keeps its strobes low in the first two cycles
   after it raises ``bist_en`` (one in release 1.1), and holds ``bist_en``
   high for at least two cycles. Read latency and write timing are
   unchanged.

Software
   Table loading no longer has to keep ``bist_en`` low until the written
   words are read back. Every access that completes with ``cfg_error`` is
   still written again.

Layout
   The ECO replaced the next-state logic of one register
   (``u_bist_if.bist_active``): ten cells added, four removed, none moved,
   39 nets rerouted. Ports, pins, outline, placement, clock tree and
   TopMetal1 are release 1.1's, as sign-off's frozen check shows. The LEF is
   unchanged byte for byte. The Liberty arcs of ``bist_en`` moved by up to
   78 ps at the slow corner and every other arc by 21 ps or
   less.

Verification
   A macro model that keeps the datasheet's rule on the BIST select
   replaces the kit's behavioural model in the testbench and in sign-off's
   gate simulation, and the new run ``bist_table`` drives a read and a
   write at each edge from E - 2 to E + 3 of a rising and a falling
   ``bist_en``. It fails on release 1.1's RTL at edge E of a rise and
   passes on release 1.2's RTL and netlists.

Figures
-------

From the release 1.2 run, at the slow corner for setup and the fast corner
for hold unless stated:

==========================================  ======================  ======================
Figure                                      Release 1.2             Release 1.1
==========================================  ======================  ======================
Verdict                                     SIGNOFF PASS            SIGNOFF PASS
Setup, functional                           +0.412 ns               +0.433 ns
Setup, scan shift at 25 MHz                 +3.326 ns               +3.325 ns
Hold, both modes                            +0.093 ns               +0.083 ns
Setup with the fill extracted (bound)       +0.166 ns               +0.169 ns
Power, typical corner, workload             65.6 mW                 65.6 mW
Static IR drop, 150 um chip grid            0.053% (0.64 mV)        0.053% (0.64 mV)
SRAM clock offset, slow and fast            144 to 249, 61 to       144 to 249, 61 to
                                            109 ps early            109 ps early
Die, utilization                            2170 x 1356 um, 57.3%   2170 x 1356 um, 57.3%
Placed cells                                81,687                  81,681
Crosstalk, nets over margin (fast)          0                       0
Latency, window rate                        34 cycles, 9 cycles     34 cycles, 9 cycles
==========================================  ======================  ======================

The open points of release 1.1 stand. The check of the views still fails on
the same five strip inputs (164 ps at the slow corner and 63 ps at the fast one, as in release 1.1), which are outside this release.

Release 1.1
===========

Release 1.1 is the design at commit d4472b1. It is signed off: a whole
``make signoff`` from a clean clone gives SIGNOFF PASS. The RTL is
unchanged from release 1.0, and every change lies in the flow, the sign-off
configuration, the checks and the documents.

What changed
------------

Density rules
   The block's sign-off no longer runs the kit's density rules, since their
   TopMetal2 minimum belongs to the chip. A second configuration,
   ``signoff/macroom_ecf_filled.toml``, runs them on the same filled GDS
   beside the block's sign-off. Every density rule passes there except
   TopMetal2's (TM2.c), which stays on the pending list under that
   configuration's name.

Register cloning
   The clone stage keeps a register's copies only where the placed timing
   shows a gain of at least 10 ps. Of 57 candidates, 53 kept their copies and
   4 were restored.

Reset and scan enable trees
   A first-order crosstalk bound with the driver holding the net (Devgan's)
   replaced the coupling share. The trees are now cut at the gain memories,
   their upper levels are shorter and routed at double width and spacing,
   and the clock gates' scan enables are moved to a near leaf after the
   tree builder. No net of either tree is over its input's noise margin at
   any corner.

Metal fill and timing
   The fill keeps 0.55 to 0.95 um from the signal wires of Metal2, Metal4
   and Metal5, and ``make fill-timing`` times the block with the fill
   extracted as grounded metal. The routed stages time the slow corner at
   max RC and the fast one at min RC, and the repairs aim 0.25 ns above zero
   setup slack to leave room for the fill.

Extraction and models
   The sign-off command's extraction takes the double-width clock trunks at
   the default width. The hand-off models and SPEFs follow the flow's
   extraction, which takes them right, and ``make check-views`` holds the
   models to the block timed on that extraction.

Figures
-------

From the release 1.1 run, at the slow corner for setup and the fast corner
for hold unless stated:

==========================================  ======================  ======================
Figure                                      Release 1.1             Release 1.0
==========================================  ======================  ======================
Verdict                                     SIGNOFF PASS            SIGNOFF OPEN (TM2.c)
Setup, functional                           +0.433 ns               +0.220 ns
Setup, scan shift at 25 MHz                 +3.325 ns               +2.249 ns
Hold, both modes                            +0.083 ns               +0.103 ns
Setup with the fill extracted (bound)       +0.169 ns               -0.038 ns
Power, typical corner, workload             65.6 mW                 65.4 mW
Static IR drop, 150 um chip grid            0.053% (0.64 mV)        0.045% (0.54 mV)
SRAM clock offset, slow and fast            144 to 249, 61 to       170 to 248, 66 to
                                            109 ps early            104 ps early
Die, utilization                            2170 x 1356 um, 57.3%   2170 x 1356 um, 56.6%
Scan chains                                 7 of 1,081 to 1,085     7 of 1,082 to 1,085
                                            flops, 1 of 96          flops, 1 of 96
Crosstalk, nets over margin (fast)          0                       22
==========================================  ======================  ======================

Open points
-----------

Sign-off extraction
   The sign-off command's extraction gives the double-width clock trunks
   the default width and every net 3.5% less wire capacitance than the
   flow's extraction, so its slack figures rest on the lighter extraction.
   On the flow's extraction the block meets +0.354 ns setup and +0.092 ns hold.

Five strip inputs
   ``strip_u_energy[5]``, ``strip_u_valid`` and ``strip_v_energy[15]``,
   ``[19]`` and ``[21]`` were routed 2.2 to 2.7 mm round the gain memories.
   The Liberty models' input arcs for them differ from the block's own
   timing by up to 164 ps at the slow corner and 63 ps at the fast one, so
   ``make check-views`` fails on them. The block's own slack on these ports
   is at least 0.99 ns in hold and 0.81 ns in setup. The channel between the
   west edge and the gain memories is short of tracks: giving it its full
   Metal2 capacity in global routing fixed these five nets in a trial, but
   led a clock leaf round gain V and failed the clock slew.

The open points of release 1.0 below stand, except the TopMetal2 density,
which is the chip's and no longer fails the block's sign-off, the coupling
on the reset tree, and the fill's timing, which now has a figure.

Release 1.0
===========

Release 1.0 hands the strip cluster finder ``macroom_ecf`` to chip
integration as a hard block on IHP SG13G2 at 125 MHz. It is the design at
commit 6415812. The commits after it change only documents and run records.

The release is not signed off. A whole ``make signoff`` from a clean clone
gives SIGNOFF OPEN, with one DRC rule open, and one own check fails. Both
are on the pending list of the sign-off configuration and are described
below.

Contents
--------

* RTL of the block at P = 3 peaks a view, frozen, with its specification,
  interface and integration notes, the review table and a reference model
  with its test cases.
* A self-checking testbench with ten runs, 100% line and branch coverage,
  run on the RTL and on the synthesized and final netlists.
* Constraints for the functional and the scan shift mode.
* The flow from synthesis to the filled GDS, with scan chains, register
  cloning, clock trees, routing and a scripted ECO stage, and the hand-off
  views: GDS, LEF, slow and fast Liberty, netlist, nominal and per-corner
  SPEF, and SDC.
* The project's own checks: SRAM clock offsets, TopMetal2, feed points,
  scan shift, four-state reset, SRAM pin flops and the read-back of the
  views.

Figures
-------

From the release run, at the slow corner for setup and the fast corner for
hold unless stated:

==========================================  ==================================
Figure                                      Release 1.0
==========================================  ==================================
Setup, functional                           +0.220 ns
Setup, scan shift at 25 MHz                 +2.249 ns
Hold, both modes                            +0.103 ns
Latency, window rate                        34 cycles, one window in 9 cycles
Power, typical corner, workload             65.4 mW
Static IR drop, 150 um chip grid            0.045% (0.54 mV)
SRAM clock offset, slow and fast            170 to 248 ps, 66 to 104 ps early
Die, utilization                            2170 x 1356 um, 56.6%
Cells synthesized                           71,083
Scan chains                                 7 of 1,082 to 1,085 flops, 1 of 96
==========================================  ==================================

Known limitations and open points
---------------------------------

TopMetal2 density
   The kit requires at least 25% TopMetal2 density, and the block has none,
   because TopMetal2 over the block is left to the chip's power straps and
   fill. The sign-off DRC fails this one rule (TM2.c). You must fill
   TopMetal2 over the block at the chip level.

Liberty models
   The timing models' setup and hold checks carry the block's on-chip
   variation and their delay arcs do not, so derate the block's delay arcs
   by your OCV. With 5%, a top that uses the models alone reads the block's
   port slacks within 22 ps at the fast corner, and 68 ps pessimistic to
   54 ps optimistic at the slow corner, because the flow's extraction gives
   the wires more capacitance than the sign-off's. The models have no
   recovery or removal arcs on the resets.

Coupling on the reset tree
   Ten first-level nets of the clk_trig reset tree still read up to 0.72 of
   the supply in the router's estimate of what switching neighbours could do.
   Their double-spacing rule was taken off, because it pushed a clock leaf
   in the gain memory channels 1.5 mm round the memories. No crosstalk
   analysis was run.

SRAM clock offsets
   The tree stage sets the offsets, but its estimate misses the routed
   arrival by up to 0.11 ns, and an ECO guard still delays one memory whose
   routed clock came out too early.

Fill and timing
   The timing of the block is extracted from its routed layout, which has
   no fill, so the coupling of the fill to the signal wires (at the kit's
   minimum spacing of 0.42 um) is not in any slack figure. Metal2, Metal3
   and Activ are 1.5 to 3.0 points above their minimum global density.

Cell count
   The block has 71,083 cells against the customer's planned 33,000, at the
   same function. The specification corrects the planned size.

BIST select
   A table access that the SRAMs sample one cycle before ``bist_en`` rises
   is not refused, although the SRAM datasheet forbids it. Windows next to
   the change are discarded, and the integration notes ask you to keep the
   BIST strobes low around each change of ``bist_en``.

Chip power grid
   The IR figure assumes a chip TopMetal2 grid at 150 um for each net. The
   drop was also run at sparser grids, and stayed under 0.91% down to one
   strap a net at the south edge with TopVia2 arrays on every fourth
   TopMetal1 strap. The chip's own drop adds to it.

Surviving mutants
   Two of 30 mutants survive, and the mutant check passes. One leaves the
   first stage of a reset synchronizer without reset, which only lets
   ``cfg_ack`` rise a cycle sooner after a clk_cfg reset. The other is
   equivalent to the design, so no test can catch it.
