Release 2.3 run
===============

Release 2.3 is a tape-out base on release 2.2 (9539ff7). Every result, the
latency of 34 cycles, the window rate of one window every nine cycles, the
port list, every BIST and table outcome and the abstract (outline, pins with
their shapes and order, supply straps) are release 2.2's. It adds spare cell
clusters for metal-only changes, a metal revision field in ``STATUS``, decap
cells in the rows, and a power figure with windows back to back. This record
covers the measurement of release 2.2 that set the power goal, the spare
cells, the revision ties, the decaps, the clock tree stage's SRAM tap search,
what was tried and not kept, and the release run.

The release run, a whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of 48500a8 with ``build/`` linked to an empty folder, no shared folder
beside the clone and an empty HOME, took 5,827 s (97 minutes) and gave
SIGNOFF PASS for the block with the new goal on ``power_mw`` among its goals (56.57 mW against at
most 58.47 mW). 29 checks passed, frozen among them (ports, pins, pin order
and outline against release 2.2's final DEF, 0 changes each), and lock,
rebuilt, levels, faults and record had nothing to judge in the clone. ``make
release-2-2`` rebuilt 9539ff7 in that run, and its final DEF matched the
committed checksum. The filled configuration's DRC failed only TM2.c, which
belongs to the chip and stays pending. Every own check and design figure
passed, and ``make signoff`` ended with exit 0. Its final DEF and netlist
are byte for byte those of the first run below.

A first release run of 52a54a1, the same design, flow and constraints, had
given the same sign-off verdict and figures in 3,963 s, but ``make signoff``
ended with exit 2: the views check's block timing found 1,122 unannotated
drivers and the crosstalk bound's slew script stopped on a NULL net. Both
were the open outputs of the spare cells (13 a cluster) and of the four
revision tie-highs, which drive nothing. The two scripts now pass outputs
that drive nothing, and the views check still fails on any other
unannotated driver (seen with one net taken out of the slow SPEF: "nets
without parasitics (1, such as ['bist_addr[0]']; 0 partly)").

Release 2.2's power at work
---------------------------

The testbench's workload run now prints ``FIGURE windows_start_ns`` at the
``clk_trig`` edge that takes the first beat of its 150 back-to-back windows
and ``FIGURE windows_end_ns`` one cycle after the last beat of the last one,
and fails unless they are 1,350 periods apart (35,760 and 46,560 ns). The
sign-off command's ``[power]`` window runs between them. Release 2.2's final
netlist and DEF (its release run) were measured on that window with the same
stimulus by ``signoff run ... --only power``, and ``make power-breakdown``
split the run:

=============  ===================  =================
Kind (mW)      Whole workload       Back-to-back
               (release 2.2 run)    windows
=============  ===================  =================
Clock tree     6.82                 8.947
Sequential     13.68                21.752
Combinational  5.54                 15.567
Memories       4.41                 10.509
Total          30.45                56.775
=============  ===================  =================

With windows back to back the gated flops load in most cycles and the
memories are read in most beats and slots, so the power is close to twice
the workload's. The largest units on the window are the three peak finders (12.94 mW together), the gain memory
wrappers with their macros (12.06 mW), the energy split (8.33 mW), the strip
input (4.95 mW) and the gain lanes (4.91 mW). The whole-workload figure was
measured again with the changed testbench under
``signoff/macroom_ecf_workload.toml``, a configuration without the window,
and gave release 2.2's 30.446 mW, so the bench's change moves no activity.

The retired goal of at most 43.6 mW would fail on this window by 13 mW, as
review finding D3 expected. The new goal is release 2.2's window figure plus
3%, 58.47 mW, in ``signoff/macroom_ecf.toml``.

Spare cells
-----------

``flow/spare_cells.tcl``, sourced by the global placement stage before the
fences are drawn, builds and places the clusters. Each cluster holds two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_2``, one each of
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``,
``sg13g2_buf_4``, ``sg13g2_sdfrbp_1`` and ``sg13g2_antennanp``, and four ties
that hold its 27 inputs:

======  =========  =====  =================================================
Tie     Cell       Loads  Inputs
======  =========  =====  =================================================
tie_0   tie-low    8      flop D, SCD, SCE, CLK and RESET_B, buf A, xor2 A, B
tie_1   tie-low    8      both nor2, both inv_2, o21ai A1, A2
tie_2   tie-high   7      both nand2, a21oi A1, A2, B1
tie_3   tie-low    4      o21ai B1, mux2 A0, A1, S
======  =========  =====  =================================================

The cells stand in two rows (56.16 um of cells, 212.3 um2), fixed, named
``spare_<cluster>_<role>``, with the cells and their tie nets dont_touch. The
grid's points are spread evenly over the core, 12 by 8, 163.8 by 151.2 um
apart. Points inside the gain stack are replaced by a row along each
channel's centre line, at the grid's columns. A point whose cluster would
overlap a macro with its halo, a placed cell, the strip's register band or
a channel's mouth buffers goes to the nearest free rows, found from the
rows and the cells placed so far. A cluster inside a fence joins the
smallest such fence's group.

The scan stitch, clone and reset tree stages and the floorplan and scan
check leave ``spare_*`` out. Repair leaves them by dont_touch.

A spare flop's clock is tied low, as planned. On the first trial the timer
listed the 79 spare flops' clock pins as unclocked and the flow's constraint
check stopped the clone stage. A trial with the check relaxed ran on to the
final stage, and sign-off's constrained check passed it (19 of 19 items), as
did slack (setup +0.615 ns slow, hold +0.071 ns fast), equiv, electrical,
gatesim and power (56.437 mW on the window), so the command handles a flop
with a tied clock. The flow's check now runs ``check_setup`` without
``-no_clock``, then lists the unclocked register pins on their own and stops
on any that is not a spare flop's clock pin; ``make
check-constraints-fault`` (in CI) renames one spare flop and sees it stop
("constraints leave gaps, see .../unclocked_flop.unclocked.rpt:
unclocked_flop/CLK"). A trial with the spare flops clocked from clk_trig
leaves (chains untouched) also passed sign-off, at 57.054 mW on the window.

``make spare-cells`` checks each cluster's roles and masters, each tie's
loads (at most 8) and every spare input on a tie, reports the clusters by
unit region, and measures the Manhattan distance from every standard cell
to the nearest cell of a cluster by a breadth-first search on a 5 um grid
with the macros and their halos blocked, so that no path crosses a memory
(within 10 um of the exact figure, and up to 5 um more at a halo or a macro
corner). ``make check-spare-drop`` runs it without the five clusters of
channel U and must fail on the distance alone: on the release layout it
finds 3,717 cells over 170 um, the farthest 590 um from a cluster.

In the release run the stage placed 86 clusters; nine of the grid's points
moved, eight of them from the south row, which falls on the attenuation
memories, by 106 to 132 um to the rows north of them:

================================  ==================================
Figure                            Release run
================================  ==================================
Clusters                          86: 71 at the grid's points
                                  (9 moved) and 15 in the
                                  channels' rows
Cells, area                       1,462, 18,256.5 um2
Share of the other placed cells   1.91% of 953,692 um2
Tie loads                         8, 8, 7 and 4 in every cluster
Largest distance                  160 um (``_056088_`` at (49.7,
                                  954.5), in the strip beside the V
                                  memory, to ``chu_00``)
Cells over 170 um                 0 of 66,414
================================  ==================================

By unit region the clusters stand 18 in the centre, 13 in the register port's
region, 5 in each channel, 8, 4 and 12 in the three mouths, 5, 4 and 6 over
the attenuation units and one in the core's remainder. The register port's
region holds 13, most of them in its empty rows north of the fence, where
decaps fill the rest.

The scan chains hold 801, 798, 798, 797, 798, 798, 798 and 96 flops, the
5,601 registers and the 83 copies, against release 2.2's 801, 797, 798, 798,
798, 797, 798 and 96 with its 82 copies; the stitch orders by location, and
no spare flop is on a chain. ``make scan-shift`` shifts and captures on every
chain, and sign-off's equivalence check passes with the spare flops in the
final netlist.

Metal revision
--------------

``STATUS`` bits 31:28 come from four ``metal_revision`` wrappers in the
register block, each a tie-low that drives the bit and an unused tie-high
with a keep attribute, in a kept hierarchy. Synthesis keeps both ties, and
each bit's net reaches the read multiplexer (an ``a22oi`` gate), not a
constant. The global placement stage places the four pairs, one pair a row,
tie-low and tie-high abutting, fixed and dont_touch, at the free rows
nearest a point 40 um north of the ``cfg_rdata[31:28]`` pins.

``make check-revision`` fails unless the final DEF holds the four abutting,
fixed pairs with each bit's net on its tie-low, the tie-high driving
nothing, and each bit's net in the input cone of its ``response_rdata``
flop, with the port's ``cfg_rdata`` flop reaching that flop. ``make
check-revision-faults`` plants a bit tied to a constant and a missing
tie-high into copies of the final DEF and netlist, and passes only when the
check fails on each for the expected reason. On the release run's final DEF and netlist the pairs stand at x = 350.88
um, y = 34.02 to 45.36 um, each bit's net with one load, and each
``response_rdata`` flop of bits 28 to 31 holds its bit's net in a cone of 153
to 160 nets; both planted faults fail as they must ("the cone of
u_cfg_regs.response_rdata[28] holds ties that are not bit 0's" and "the
tie-high of bit 0 is missing"). CI runs the
check on the legalized placement, on the DEF's own nets. The testbench reads
the field in its reset check and in every ``STATUS`` comparison, from one
constant, and ``make check-revision-field`` (in CI) shows a bench that
expects revision 1 failing on the RTL.

Decap cells
-----------

The filler stage now fills the rows with ``sg13g2_decap_8`` and
``sg13g2_decap_4``, with ``sg13g2_fill_2`` and ``sg13g2_fill_1`` in gaps
under four sites, then takes out every decap whose Metal1 comes within the
Metal1 spacing of routed signal Metal1 and fills its sites with filler
cells. The M1.b case that the settings gave as the reason for filler cells
alone did not occur on release 2.2's routed layout with decaps in every gap
(the kit's Metal1 rules, no marker; nearest Via1 landing 0.26 um from a
decap's Metal1), since signals route on Metal2 and above on tracks on the
cell grid. Planted Metal1 0.10 um from three decaps gave five M1.b markers,
and ``make check-decap-landings`` shows the rule clearing planted Via1
landings beside five decaps (10 spacing markers before, 0 after). The run
record *Decap cells in the filler stage* has the details.

On the release layout ``make decap-cells`` counts 72,350 decaps (61,743
``sg13g2_decap_8`` and 10,607 ``sg13g2_decap_4``), 861,167 um2, with 53.05 uW
of leakage at the typical corner. The rule took out none. Every one of the
320 rows holds decaps, and the 40,843 free sites left to filler cells are all
in gaps or remainders under four sites:

============  =======  ==========  ============
Region        Decaps   Area (um2)  Leakage (uW)
============  =======  ==========  ============
registers     21,151   266,598.9   16.59
centre        9,374    102,803.9   6.24
channel_w     7,080    86,655.7    5.36
channel_v     6,767    82,310.3    5.09
channel_u     6,740    82,152.4    5.08
mouth_w       5,454    60,626.4    3.69
mouth_v       3,499    38,343.7    2.33
mouth_u       2,999    33,435.8    2.03
atten_u       2,247    26,018.5    1.59
atten_v       2,220    25,555.8    1.56
atten_w       2,091    24,325.7    1.49
bist          1,888    22,846.9    1.41
core          840      9,492.9     0.58
All           72,350   861,166.9   53.05
============  =======  ==========  ============

The sign-off DRC of the release run, main and extra rules, found no marker,
and LVS took the decaps as kit cells. The filled configuration's density
rules fail only TM2.c.

SRAM clock tap search
---------------------

The clock tree stage stopped in four trials of releases 2.1 and 2.2 for want
of a tap that brings an SRAM's clock into its window. The run record *SRAM
clock tap search* gives the cause on two of them: near the U gain memory's
pin every net is a leaf or the level above it, which a buffer leaves about 0
ns early, while the earlier nets land too early at the slow corner or under
the fast corner's floor of 0.07 ns, and a single buffer offers only two
delays about 0.02 ns apart. The stage now searches a second time with one to
three ``sg13g2_buf_1`` in front of the buffer, aimed at the middle of the
slow window above the scaled fast floor, and otherwise stops with the try
that came closest and the limits it missed. Both failing placements then got
a tap, and release 2.2's placement gave the same tree.

On the first release 2.3 layout the U attenuation memory's tap gave 0.038 ns
early at the fast corner at the stage and 0.018 ns late after routing, so
``make check-clocks`` failed. The attenuation memories' fast margin was 0.03
ns against the gain memories' 0.07; it is now 0.07 for both, and the routed
offsets came out 34 to 87 ps early at the fast corner on that placement.

The release run's tree stage found every tap with a buffer alone:

=====================  ==================  =======  ==========  =======  =======
SRAM                   Tap                 Reach    Buffer      Early,   Early,
                                           (um)                 slow     fast
=====================  ==================  =======  ==========  =======  =======
attenuation U          clknet_leaf_20      709      buf_2       0.210    0.082
attenuation V          clknet_5_10_0       511      buf_4       0.234    0.079
attenuation W          clknet_leaf_19      602      buf_2       0.220    0.078
gain U                 clknet_6_19__f      256      buf_4       0.187    0.074
gain V                 clknet_6_19__f      161      buf_2       0.223    0.089
gain W                 clknet_5_10_0       557      buf_4       0.219    0.079
=====================  ==================  =======  ==========  =======  =======

The early figures (ns) are the stage's estimates. ``make check-clocks`` on the
routed layout puts the SRAM clocks 160 to 239 ps early at the slow corner and
34 to 87 ps early at the fast corner, inside the window of 0 to 300 ps.

Trials
------

======  =========================================================  ==============================================
Trial   Change                                                     Result
======  =========================================================  ==============================================
s1      Grid from the core's corner at 170 um, the strip and       79 clusters; 6 cells over 170 um (180 um east
        mouth bands taken as one column each                       of the U memory): not kept
s2      Grid spread evenly, bands taken channel by channel         86 clusters, 2.00% of the placed cells, 160 um
                                                                   at detailed placement: kept
c1      Spare flops' clocks tied low, flow's check unchanged       clone stage stopped: 79 unclocked pins
c2      Spare flops on clk_trig leaves                             sign-off (21 checks) passed; 57.054 mW on the
                                                                   window, setup +0.628 ns, hold +0.122 ns
c3      Clocks tied low, flow's check relaxed in the trial copy    sign-off constrained, slack, equiv,
                                                                   electrical, gatesim and power passed; 56.437
                                                                   mW: kept, with the check made exact
f1      Peak finders' mouth regions and the centre fenced too      global route 10,919 tracks over the adjusted
                                                                   capacity (824 without), 7.8% of the die over
                                                                   100%, wire length 7.34 m against 5.84 m:
                                                                   stopped in the ECO stage, not kept
t1      Attenuation fast margin 0.03 ns                            make check-clocks failed: U attenuation memory
                                                                   0.018 ns late at the fast corner
t2      Attenuation fast margin 0.07 ns                            check-clocks passed, 34 to 87 ps: kept
======  =========================================================  ==============================================

The fence trial f1 was made to bring the peak finders and the centre units
back into their regions, where the unit region report is worse than release
2.2's. The fences kept the logic out of each other's rows and the wires
grew by a quarter, so it was dropped.

Results
-------

Power at the typical corner, on the same stimulus (mW). Release 2.2's window
figure is the measurement above on its release layout, and its workload
figure its release run's. Release 2.3's are its release run's sign-off power
and ``make power-workload`` in the same run:

=============  ===========  ===========  ==============  ==============
Kind           2.2 window   2.3 window   2.2 workload    2.3 workload
=============  ===========  ===========  ==============  ==============
Clock tree     8.947        8.861        6.82            6.713
Sequential     21.752       21.663       13.68           13.588
Combinational  15.567       15.547       5.54            5.690
Memories       10.509       10.499       4.41            4.405
Total          56.775       56.570       30.45           30.396
=============  ===========  ===========  ==============  ==============

By module on the window, release 2.2 against release 2.3: peak finders
12.936 and 12.412, gain memory wrappers with their macros 12.061 and 11.952,
energy split 8.333 and 8.345, strip input 4.954 and 5.055, gain lanes 4.913
and 4.964, attenuation units 3.191 and 3.361, attenuation memory wrappers
2.986 and 2.977, configuration registers 2.265 and 2.057. The spare cells
draw nothing but leakage (under 0.001 mW) since their clocks are tied, and
the decaps add 0.053 mW of leakage. Release 2.3's power on the window is
0.205 mW under release 2.2's, so the goal holds with 1.90 mW to spare; the
other differences are those of another placement and tree. At 1.2 V the
window figure is 47 mA a rail.

Timing, from the sign-off command's reports of the release run:

======================  =============  =============  =============
Check                   Slow           Typical        Fast
======================  =============  =============  =============
Setup, func (ns)        +0.616         +2.299         +2.843
Setup, shift (ns)       +2.979         +4.704         +5.685
Hold, both modes (ns)   +0.383         +0.212         +0.122
TNS                     0              0              0
======================  =============  =============  =============

::

    0.6163 clk_trig  Startpoint: u_strip_input.beat_raw[118]$_DFF_P_
                     Endpoint: g_view[2].g_lane[1].u_gain_lane.whole[16]$_DFF_P_
    0.1225 clk_cfg   Startpoint: cfg_addr[0] (input port clocked by clk_cfg)
                     Endpoint: u_cfg_frontend.fwd_addr[0]$_DFFE_PP_ (hold, fast)

Release 2.2 had +0.575 ns setup slow and +0.108 ns hold fast. The flow's own
extraction gives +0.530 ns and +0.127 ns at the final stage.

======================================  ======================  ======================
Figure                                  Release 2.2             Release 2.3
======================================  ======================  ======================
Synthesized cells (sign-off size)       56,421                  56,998
Placed cells (fill and decaps out)      65,729                  67,878
Design area, final stage                1,345,495 um2           1,362,587 um2
Utilization (sign-off)                  56.6%                   57.3%
Static IR drop                          0.075% (0.90 mV)        0.169% (2.03 mV)
Registers cloned, copies kept           45, 82                  42, 83 (one undone)
Clock gates, registers                  90, 3,748               90, 3,749
Gate skew to neighbours, slow / fast    0.167 / 0.053 ns        0.164 / 0.112 ns
SRAM clocks early, slow / fast          95-262 / 56-99 ps       160-239 / 34-87 ps
Strip input routes, worst ratio         1.69                    1.85
Crosstalk, worst net                    0.374 V of 0.554 V      0.453 V of 0.594 V
Setup with the fill, slow               +0.330 ns               +0.398 ns
Cells outside their regions             6,033 of 62,745         6,092 of 63,408
======================================  ======================  ======================

The synthesized netlist changed with the revision wrappers (56,998 cells
against 56,427 for release 2.2's RTL in the same synthesis), and the placed
count holds the 1,462 spare cells and eight revision ties. The clone stage
found 43 candidates, all selector energy registers, and kept 42 with 83
copies: worst Q slack 0.813 ns before cloning and 1.171 ns after, largest
fanout 13 before and 8 after; ``out_energy_q[3]`` gained 7 ps, under the
10 ps minimum, and was undone. ``make check-clone-clocks`` traces every copy
to the selector's winner gate, like its source.

The crosstalk bound's worst net is now the reset tree's feed net at the
fast corner on the flow's extraction, under the reset margin; no net of
either tree is over its margin at any corner on either extraction. The views
check passes with 1,122 unannotated drivers at each corner, all open
outputs. ``make views-change`` finds the LEF's size, pins and obstructions
release 2.2's and the antenna figures of 176 pins changed; the Liberty arcs
of 542 pins change, the largest ``cluster_valid``'s clock-to-output, 1.16 ns
later at the slow corner, and ``scan_out[5]``'s, 1.11 ns earlier, within
the port budgets that sign-off checks.

``make band-crossings``, run in the first release run's clone (whose
layout is byte for byte the release run's) against release 2.2's rebuilt
final database, counts 5, 39 and 53 nets across the U, V and W memories'
rows west of the stack's east end, against release 2.2's 3, 38 and 55: within
the 55 that the strip was sized for, but 2 and 1 more at U and V, which the
pending list holds. Most of them join a view's units to logic east of the
stack. The congestion map is ``runs/congestion_release_2_3.png``.

The unit region report is worse than release 2.2's at 19 units, though the
fences are the same: view U's peak finder has 1,885 cells outside its mouth
region against 1,617, the gain memory wrappers 225, 212 and 185 against 216,
175 and 179, the BIST interface 466 against 429, and the cluster output,
cluster select and energy split 44, 29 and 17 against 18, 0 and 0; eleven
gain lanes, the V attenuation unit and the strip input have 1 to 10 more,
most of them repair buffers. The target, no worse at any unit, is missed and
listed on the pending list. Fencing the mouths and the centre (trial f1)
made the routing far worse.

Open
----

* The unit region report is worse than release 2.2's at 19 units, and the
  nets across the U and V memories' rows are 2 and 1 more than release
  2.2's (above).
* The tree stage's tap search stops with its reason after the tree is built,
  not before, where neither search finds a tap; a placement whose only early
  taps are far away can still stop it (record *SRAM clock tap search*).
* The M1.b case was not seen on this flow's routing, so the decap rule takes
  out no decap here and is shown only on planted landings.
* The three surviving mutants stay (record *Surviving mutants of release
  2.2*): a stuck-on enable of view W's peak list gate and a lost reset of
  the front end's first reset synchronizer stage change nothing that the
  specification fixes at a port, and the third is equivalent.
* The spare flops are outside the scan chains, so a change that uses one
  leaves it untested by scan; ``make spare-cells`` does not check the grid's
  pitch or the cluster count.
* ``make lockstep`` against release 2.2 will mismatch on ``STATUS`` reads
  once the revision is not 0, and the testbench fixes the workload at 150
  windows.
* The extraction ``tool:`` row, the fill and crosstalk estimates, the cell
  count above the planned 33,000, the one-cycle ``bist_en`` limitation and
  the missing recovery and removal arcs stay as in release 2.2.
