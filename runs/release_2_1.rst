Release 2.1 run
===============

Release 2.1 is a layout revision of release 2.0 (ffa7b59). The RTL, the
synthesized netlist, the latency of 34 cycles and every result are release
2.0's, and so is the abstract: the outline, the pins with their shapes and
order, and the supply straps. Two things of the specification that release
2.0 no longer did are restored: the peak and selector registers are cloned
from placed timing, and the units stand in their planned regions, with the
south-west rows left to the register port and the configuration registers.
This record covers both fixes, the reset tree, clock tree and Metal5 fill
changes that a third release run called for, what was tried and not kept,
and the release run.

The release run, a whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of e78ba5e with ``build/`` linked to an empty folder, no shared folder
beside the clone and an empty HOME, took 5,450 s (91 minutes) and gave
SIGNOFF PASS for the block. 29 checks passed, frozen among them (ports, pins,
pin order and outline against release 2.0's final DEF, 0 changes each), and
lock, rebuilt, levels, faults and record had nothing to judge in the clone.
``make release-2-0`` rebuilt ffa7b59 in that run, and its final DEF matched
the committed checksum. Every own check and design figure passed, the
crosstalk bound with no net over its margin. The filled configuration's DRC
passed rule M5.j (Metal5 37.5%), and reported that nothing failed any more
under the pending row that the third run had left for it; with that row and
TM2.c, which belongs to the chip and stays pending, ``make signoff`` ended
with exit 2. The row was removed after the run (2c9c26b), and the filled
configuration's DRC was run again on the release run's GDS (Results).

Register cloning
----------------

Release 2.0's clone stage skipped every register without a reset, because
CI's proof of the placed netlist from a reset could not pair a copy of an
unreset register with its source (undecided at 472 s). After the area
recovery none of the candidates had a reset, so release 2.0 kept no copy.

The fix needs no RTL change. A copy takes its source's D net, clock and
enable, so the two differ only until the first load after power-up. The proof
of the placed netlist now runs in two steps. ``tools/fold_copies.py`` deletes
each copy and moves its loads onto its source's output, and the synthesized
netlist is proved against this folded netlist from a reset, as before. The
placed netlist is then proved against the folded one with the placed netlist
as golden under the equivalence tool's replace mode, with hints that pair
each copy and its source by name. This shows that every run of the folded
netlist is a run of the placed one whose copies power up like their sources.
On release 2.0's placement with its 27 candidates cloned, both proofs passed
in about a second each. A single proof from a reset with the same hints, with
the unset registers chosen after the reset or coupled, stopped undecided at
254 to 258 s. A placed netlist whose copy of ``out_energy_q[11]`` took
another D net failed the second proof (undecided at 254 s, exit 2, which
fails CI). The reset-based option of the plan, a reset on the cloned bits
alone, was not needed, so the reset tree keeps its sinks.

The clone stage keeps its rules (a name among the peak lists of the triplet
array or the selector's registers, 8 sinks or more, placed slack under
2.0 ns, a gain of 10 ps or more) and no longer tests for a reset. It fails
when it keeps no copy unless ``clone_miss`` names the miss, and ``make
check-clone-miss`` (in CI) runs it with patterns that match no register and
passes only because it stops::

    Error: clone.tcl, 378 clone: no copy kept of 0 candidates; the settings name no miss (clone_miss)
    check-clone-miss: the clone stage stopped on a placement without candidates, as it must

The clone report of the third release run (``reports/clone.rpt``), which
the release run repeated byte for byte, since it comes before the clock tree
stage, with the fanout
through buffers and the placed Q slack of each register before cloning, and
after it the larger fanout and the worse slack of the register and its copy:

=======================================  ======  ==========  ======  ======  ==========  =======  ========  ==========
Register                                 Before              Copies  After               Gain     Decision  Final
                                         fanout  slack (ns)  made    fanout  slack (ns)  (ns)               slack (ns)
=======================================  ======  ==========  ======  ======  ==========  =======  ========  ==========
``u_cluster_select.out_energy_q[11]``    9       1.029       1       6       1.497       0.468    kept      1.497
``u_cluster_select.out_energy_q[14]``    8       1.744       1       5       2.010       0.266    kept      2.010
``u_cluster_select.out_energy_q[15]``    9       1.552       1       5       1.891       0.339    kept      1.891
``u_cluster_select.out_energy_q[22]``    8       1.092       1       4       1.028       -0.064   undone    1.092
``u_cluster_select.out_energy_q[28]``    10      0.954       1       7       1.405       0.451    kept      1.405
``u_cluster_select.out_energy_q[4]``     8       0.914       1       4       1.205       0.291    kept      1.205
``u_cluster_select.out_energy_q[5]``     9       0.968       1       6       1.317       0.349    kept      1.317
``u_triplet_array.peak_centroid_q[36]``  8       1.590       1       5       1.984       0.394    kept      1.984
``u_triplet_array.peak_centroid_q[37]``  8       1.574       1       5       1.948       0.375    kept      1.948
``u_triplet_array.peak_centroid_q[73]``  8       1.953       1       5       2.069       0.116    kept      2.069
``u_triplet_array.peak_energy_q[100]``   8       1.838       1       5       2.038       0.200    kept      2.038
``u_triplet_array.peak_energy_q[114]``   8       1.423       1       5       1.526       0.103    kept      1.526
``u_triplet_array.peak_energy_q[117]``   8       1.761       1       5       1.930       0.169    kept      1.930
``u_triplet_array.peak_energy_q[50]``    8       1.551       1       5       1.659       0.108    kept      1.659
``u_triplet_array.peak_energy_q[66]``    8       1.403       1       7       1.499       0.096    kept      1.499
``u_triplet_array.peak_energy_q[68]``    8       1.875       1       4       1.895       0.020    kept      1.895
``u_triplet_array.peak_energy_q[82]``    8       1.426       1       5       1.505       0.079    kept      1.505
``u_triplet_array.peak_energy_q[84]``    8       1.801       1       5       1.944       0.143    kept      1.944
``u_triplet_array.peak_energy_q[98]``    8       1.450       1       4       1.530       0.080    kept      1.530
=======================================  ======  ==========  ======  ======  ==========  =======  ========  ==========

Of the 19 candidates 18 kept their copy, and the copy of
``out_energy_q[22]`` was undone, because its worst Q slack fell by 64 ps.
Over the kept registers the worst slack went from 0.914 ns before cloning to
1.205 ns after it, and the largest fanout from 10 to 7. The last column is
each register's slack once the stage has ended. The copies are scan flops, stitched
into the chains with the rest, and the scan shift check, the four-state reset
runs and both proofs of CI's placed netlist passed with them.

Placement along the data flow
-----------------------------

In release 2.0 the placer filled the free rows south of the gain stack and
west of the attenuation row with W's peak finder and configuration logic, so
198 nets crossed the W memory's rows in the west strip. Global placement now
derives each unit's planned region from the stack's east end, the channel
bands and the attenuation row (``flow/regions.tcl``, written to
``regions.txt`` beside the stage databases), gives every cell a unit by the
area breakdown's placement rule, and fences three kinds of region:

* the south-west rows (x 20.16 to 665.36 um, y 22.68 to 496.62 um), for
  ``u_cfg_frontend``, ``u_cfg_regs`` and the reset synchronizers alone, with
  the fence sized for their cells at a density of 0.45 from the south edge
  (102 um deep) and a placement blockage over the rest of the rows,
* a band 45 um deep under the north pins, east of the stack's halo, for
  ``u_bist_if``,
* a strip 150 um deep north of each attenuation memory, for its unit.

The fences are lifted after global placement, since the clock trees and the
repairs add cells to these units later. ``make unit-regions`` counts each
unit's cells outside its planned region on the final DEF; it also gives each
peak finder a region 600 um wide at its channel's mouth, the channels to the
gain lanes and the gain memory wrappers, and the core east of the stack to the
triplet array, the selector, the split and the output register. Shared
trees, mouth buffers and ties are not counted. Release 2.0's final DEF
against the release run's, with the same regions:

======================================  =========  ================  ================
Unit                                    Region     Release 2.0       Release 2.1
                                                   outside (cells)   outside (cells)
======================================  =========  ================  ================
``g_atten[0].u_atten_ram``              atten_u    130 of 389        239 of 403
``g_atten[0].u_atten_view``             atten_u    1,695 of 2,185    42 of 2,210
``g_atten[1].u_atten_ram``              atten_v    52 of 299         155 of 340
``g_atten[1].u_atten_view``             atten_v    1,550 of 2,175    29 of 2,210
``g_atten[2].u_atten_ram``              atten_w    57 of 238         109 of 274
``g_atten[2].u_atten_view``             atten_w    1,453 of 2,172    37 of 2,201
``g_view[0].g_lane[0].u_gain_lane``     channel_u  0 of 873          0 of 868
``g_view[0].g_lane[1].u_gain_lane``     channel_u  0 of 862          0 of 872
``g_view[0].g_lane[2].u_gain_lane``     channel_u  0 of 882          0 of 876
``g_view[0].g_lane[3].u_gain_lane``     channel_u  0 of 884          0 of 870
``g_view[0].u_gain_ram``                channel_u  57 of 354         64 of 456
``g_view[0].u_peak_finder``             mouth_u    2,202 of 6,147    1,753 of 6,149
``g_view[1].g_lane[0].u_gain_lane``     channel_v  873 of 873        1 of 858
``g_view[1].g_lane[1].u_gain_lane``     channel_v  0 of 863          43 of 1,036
``g_view[1].g_lane[2].u_gain_lane``     channel_v  0 of 870          3 of 859
``g_view[1].g_lane[3].u_gain_lane``     channel_v  0 of 868          904 of 906
``g_view[1].u_gain_ram``                channel_v  40 of 388         65 of 384
``g_view[1].u_peak_finder``             mouth_v    4,991 of 6,350    3,194 of 6,163
``g_view[2].g_lane[0].u_gain_lane``     channel_w  865 of 865        1 of 850
``g_view[2].g_lane[1].u_gain_lane``     channel_w  698 of 874        5 of 859
``g_view[2].g_lane[2].u_gain_lane``     channel_w  369 of 891        0 of 875
``g_view[2].g_lane[3].u_gain_lane``     channel_w  285 of 876        0 of 871
``g_view[2].u_gain_ram``                channel_w  18 of 338         58 of 345
``g_view[2].u_peak_finder``             mouth_w    6,131 of 6,131    2,368 of 6,092
``top``                                 core       0 of 207          0 of 184
``u_bist_if``                           bist       901 of 1,322      621 of 1,407
``u_cfg_frontend``                      registers  0 of 421          0 of 423
``u_cfg_regs``                          registers  655 of 1,121      319 of 1,389
``u_cluster_output``                    centre     2 of 1,080        23 of 1,081
``u_cluster_select``                    centre     2 of 2,810        1 of 2,773
``u_energy_split``                      centre     0 of 15,892       16 of 16,025
``u_reset_sync_trig``                   registers  0 of 3            0 of 7
``u_strip_input``                       strip      52 of 1,034       53 of 1,062
``u_sync_reset_trig``                   registers  0 of 3            0 of 3
``u_triplet_array``                     centre     342 of 3,346      11 of 3,379
All units                                          23,420 of 64,886  10,114 of 65,560
======================================  =========  ================  ================

Most of the cells of the attenuation memory wrappers and the BIST interface
that stand outside are timing repair buffers on the nets to the memories.

The peak finders are not fenced. A fence keeps every other cell out of its
region, and with each peak finder fenced into its mouth the triplet array and
the output register went into the V and W channels (trial t2). V's peak
finder still reaches into the east half of its channel.

Band crossings, from ``make band-crossings`` on release 2.0's final route
guides and this layout's global routing:

==========  ============================  ============================  ==================  ==================
Memory      Nets crossing, release 2.0    Nets crossing, release 2.1    Metal2 use of 194   Metal4 use of 194
==========  ============================  ============================  ==================  ==================
U           6                             9                             142 / 143           64 / 64
V           89                            136                           167 / 177           116 / 148
W           199                           141                           202 / 181           194 / 155
==========  ============================  ============================  ==================  ==================

The figures are the release run's, from ``make band-crossings`` run in its
clone after it (the third run's were 16, 134 and 146). The crossings at W
fell from 199 to 141, but they stay above the 55 that the strip was sized
for, and V's rose from 89 to 136. Release 2.0 is measured on its final route
guides and release 2.1 on its global routing, as ``make band-crossings``
does; release 2.0's own global routing gave 198 at W. Of the 141 at W, 78
carry the U and V gain memories' read data, which feed both the gain lanes
in the channels and the table read-back of the configuration registers along
the south edge; 10 are memory controls and 21 come from the configuration
registers. At V, lane 3 of the V view stands in the U channel (904 of its
906 cells outside its channel), so its read data cross the V memory's rows
too. Metal2 and Metal4 are no longer at their raw capacity at W (181 and 155
of 194 tracks), and detailed routing left no violation. The strip is not widened in this release, because a wider strip moves
the stack and with it the north pins, which the abstract holds. Its
derivation is listed as open.

Reset tree, clock tree cells and Metal5 fill
--------------------------------------------

The third release run (07872fe, Earlier release runs) signed the block off
but missed two figures, and both were mended before the release run.

The crosstalk bound put the reset tree's net ``_003263__tree_2_0_net`` at
0.671 V against the 0.594 V margin at the fast corner on the flow's
extraction. One ``sg13g2_buf_16`` drove the inputs of eight level-one
buffers spread over 1,604 by 480 um, from x 362 to 1,966 um along the
attenuation row, with 2,449 um of wire (1,472 ohm, 1,631 um on Metal5) and
102.86 fF of coupling. The tree builder grouped the buffers by count alone,
eight to a group below the third level, and the cut at a macro had left
those eight in one group. It now halves any group of more than two loads
whose box measures over 1,000 um across and up together
(``fanout_tree_max_span``), a round figure above the 952 um of the widest
upper-level net of the third run, which stayed at 0.302 V. Pairs are never
halved, so the loop ends. The stage report counts these splits (3 in the reset tree,
none in the scan enable tree), and the reset tree grew from 102 to 114
buffers and from a depth of 9 to 11 for the same 507 sinks. In the release run
the reset tree's worst net is its root net at 0.315 V, against 0.594 V.

With the new reset tree the clock tree builder, left to choose its cells,
took inverters; with the buffers of sizes 1 to 16 named it drove ``clk_cfg``
from two cells at the port, and either way the stage stopped for want of a
root buffer beside the pin. In the third run the builder had kept to the
buffers by itself, as its log said, so the stage had never named them.
It now names ``sg13g2_buf_4``, ``_8`` and ``_16`` and a ``sg13g2_buf_16``
root: with sizes 1 and 2 among them ``clk_trig`` got 1,350 leaf buffers, most
of size 2, against 714 of size 4 in the third run; without them, 717.

Timing repair then stopped at its 0.35 ns setup margin in every trial (0.386
to 0.428 ns at the slow corner), against +0.645 ns in the third run, whose
repair had ended above its margin. The fill costs about 0.3 ns at the slow
corner (third run: +0.311 ns with it, +0.579 ns without), so the margin is
now 0.5 ns: the trial reached +0.608 ns, +0.315 ns with the fill, for 0.5%
more cell area.

The Metal5 fill reached 34.7% against the 35% of rule M5.j, and a space of
0.48 um from the signal wires gave only 35.1%. The first fill pass now sets
its 5 um squares 0.5 um apart instead of 1.0 um on Metal5 alone, which fills
the open areas more densely and comes no nearer the signal wires: 36.1% on
the third run's layout (27.4 to 43.1% in the 800 um windows), 37.5% in the
release run. The other layers keep their passes.

Trials c0 to c9 ran the flow of the working tree from the third run's
detailed placement through the final stage at four threads (slack and hold
the flow's own at the final stage):

=====  ================================================================  ===============================================
Trial  Change                                                            Result
=====  ================================================================  ===============================================
c0     The third run's flow, clock tree stage alone                      the third run's tree: same latency and skew
c1     Span limit, cells left to the tree builder                        stopped: no root buffer at ``clk_cfg``
c2     Span limit, buffers of sizes 1 to 16, size 16 root                +0.428 / +0.131 ns; 1,350 leaf buffers
c3     Span limit, no inverters                                          stopped: ``clk_cfg`` driven by two cells
c4     Span limit, inverters allowed, any repeater as root               stopped: no rising clock at a tree cell
c5     c2 with size 4 driving the sink clusters                          +0.352 / +0.132 ns
c6     Span limit, buffers of sizes 4, 8 and 16                          +0.400 / +0.092 ns; 717 leaf buffers
c7     c6 without the span limit                                         +0.386 / +0.132 ns
c8     c6 with a setup margin of 0.5 ns                                  +0.608 / +0.135 ns: kept, the release layout
c9     c2 with a setup margin of 0.5 ns                                  +0.504 / +0.120 ns
=====  ================================================================  ===============================================

c7 shows that the span limit costs no setup slack: the third run's slack
was above the repair's margin by chance. On c8 the crosstalk bound put no
net of either tree over its margin at any corner (worst 0.315 V at the fast
corner), the fill met every density minimum (Metal5 37.54%, 28.6 to 46.0% in
the windows) and the filled timing was +0.315 ns setup slow and +0.117 ns
hold fast; the release run gave the same figures.

Earlier release runs
--------------------

A first release run of 2524486, with the south-west fence over the whole
rows, took 4,935 s and gave SIGNOFF PASS for the block (29 checks passed,
frozen among them), but ``make check-views`` failed and ``make signoff``
ended with exit 2::

    check-views: FAIL slow port cfg_req hold: model 0.825 ns, block on the views' parasitics 0.866 ns

The placer had spread the register port's logic over the whole fenced
region, and cfg_req's input buffer, fixed beside its pin, drove a 60 fF net
of 550 um to its first gate at a 0.30 ns edge (``sg13g2_and3_2`` at (466.1,
192.8) um; in release 2.0 at (372.0, 34.0) um). That layout had 12, 107 and
106 nets across the U, V and W bands and ended at +0.682 ns setup slow and
+0.134 ns hold fast at sign-off, and its other own checks passed. Two changes
followed. The fence is sized for its cells from the south edge, with the rest
of the south-west blocked during global placement, which put that gate 20 um
from its pin (trial t8). With the register port's logic along the south edge
the tree builder put the ``clk_cfg`` root buffer 345 um from its pin, and the
model then put the ``clk_cfg`` registers 23 ps later than sign-off's reference
arrival (0.541 against 0.518 ns, tolerance 20 ps). Each clock's root buffer
now stands beside its pin after the tree is built (trial t9). The price is in
the band crossings, which the register port's read-back along the south edge
draws (134 and 146 at V and W in the release layout, against 107 and 106).

A second release run of a83f15b (trial t9's layout) gave SIGNOFF PASS for the
block, and ``make check-views`` passed with every port model within 6.7 ps of
the block, but two figures missed. The filled configuration's DRC failed rule
M4.j as well as TM2.c, since the Metal4 fill at 0.95 um from the signal wires
reached only 33.8% against 35%; at 0.72 um it reaches 36.75% globally and
30.1% or more in every 800 um window (``scripts/metal_fill.py``). The
crosstalk bound put the reset tree's feed net at 0.834 V against its 0.594 V
margin at the fast corner on the flow's extraction, because the reset
synchronizer now stands in the register port's band and its feed buffer
beside it drove a net across half the die. The feed buffer of every tree now
stands halfway to its root, as release 2.0 gave the scan enable's alone
(trial t10: that net 0.145 V). A third run, of 3878798 with the Metal4 fill
alone, was stopped for this change before its synthesis ended.

A third release run of 07872fe (trial t10's layout) took 4,996 s and gave
SIGNOFF PASS for the block (29 checks passed, frozen among them), with every
own check passing: setup +0.645 ns slow, hold +0.107 ns fast, ``make
check-views`` within 8.6 ps slow and 3.0 ps fast, 162 strip inputs within
1.34 times their distance, and 0 of 901 clock nets across a memory. Two
figures missed. The filled configuration's DRC failed rule M5.j, Metal5
34.7% against 35%, and the crosstalk bound put the reset tree net
``_003263__tree_2_0_net`` at 0.671 V against 0.594 V at the fast corner on
the flow's extraction (0.462 V against 0.540 V typical, 0.297 V against 0.486
V slow, every net under on the sign-off extraction). Both were mended
(section Reset tree, clock tree cells and Metal5 fill), and the run's record
figures are in the Results table's middle column.

Tried and not kept
------------------

Each trial ran the flow of the working tree from release 2.0's power grid
database (t9 from t8's detailed placement, t10 from t9's).

=====  ============================================================  =============================================
Trial  Change                                                        Result
=====  ============================================================  =============================================
t1     South-west rows only                                          attenuation logic 38 to 80% outside, north-east of its memories
t2     Also peak finder mouths                                       triplet array and output register pushed into the V and W channels
t3     South-west rows, attenuation strips                           W crossings 144, V 136: the BIST logic south of the stack
t4     As t3, BIST band 250 um deep                                  the band emptied of other cells; U's peak finder pushed into the V channel, -3.23 ns after placement
t5     As t3, BIST band 45 um deep                                   the first release run's layout
t6     South-west fence sized at density 0.6                         SRAM tap search found no tap for gain U, clock tree stage stopped
t7     Sized at density 0.3                                          clock tree stage stopped: no rising clock at a span copy's input
t8     Sized at density 0.45                                         cfg_req within 10 ps; clk_cfg reference arrival 23 ps outside the model
t9     t8 with clock roots beside their pins                         the second release run's layout
t10    t9 with every tree's feed buffer halfway to its root          kept: the release layout
=====  ============================================================  =============================================

Results
-------

The release run's figures, against the third release run and release 2.0's
run, at the slow corner for setup and the fast corner for hold unless
stated:

==========================================  ======================  ======================  ======================
Figure                                      Release 2.1 (e78ba5e)   Third run (07872fe)     Release 2.0
==========================================  ======================  ======================  ======================
Standard cells placed (area script)         68,363, 964,948.2 um2   68,110, 955,853.7 um2   67,639, 951,033.1 um2
Register copies kept                        18                      18                      0
Synthesized cells (sign-off size)           59,418                  59,418                  59,418
Utilization after placement and repair      56.8%                   56.5%                   56.3%
Setup WNS, functional, slow / typical       +0.665 / +2.223 ns      +0.645 / +2.120 ns      +0.568 / +2.328 ns
Setup WNS, functional, fast                 +2.819 ns               +2.760 ns               +2.858 ns
Hold WNS, fast / slow                       +0.127 / +0.412 ns      +0.107 / +0.363 ns      +0.102 / +0.377 ns
Setup WNS, scan shift                       +2.537 ns               +2.603 ns               +4.013 ns
TNS, every mode and corner                  0                       0                       0
Setup with the fill extracted               +0.315 ns               +0.311 ns               +0.418 ns
Power, typical corner, workload             51.4 mW                 51.0 mW                 50.1 mW
Static IR drop, 150 um chip grid            0.064% (0.77 mV)        0.102% (1.23 mV)        0.063% (0.75 mV)
Crosstalk bound, worst net (margin 0.594)   0.315 V                 0.671 V                 0.448 V
Filled Metal5 density (rule M5.j, 35%)      37.5%                   34.7%                   rule met
SRAM clock offset, slow / fast              159-247 / 52-100 ps     148-234 / 60-103 ps     153-251 / 42-109 ps
Clock tree, reset tree, scan enable tree    912, 114, 1,187 cells   892, 102, 1,187 cells   883, 91, 1,187 cells
Wire length                                 4,417,517 um            4,393,238 um            3,955,329 um
==========================================  ======================  ======================  ======================

From the sign-off report::

    PASS  slack        setup/func/slow_1p08V_125C 0.66479 ns (at least 0),
          g_view[1].u_gain_ram.rdata[43]$_DFF_P_/Q to g_view[1].g_lane[2].u_gain_lane.whole[16]$_DFF_P_/D
    PASS  slack        hold/func/fast_1p32V_m40C 0.12653 ns (at least 0),
          u_bist_if.ram_bist_bm[61]$_DFF_P_/Q to g_view[2].u_gain_ram.u_macro/A_BIST_BM[61]
    PASS  frozen       ports, pins, pin_order, outline: 0 changes each
    PASS  ir           drop/VSS 0.064083 % (at most 3), 0.769 mV at clkbuf_clknet_4_2_0_clk_trig_span (70.8, 960.509)
    PASS  power        total 51.37 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  goals        die_area_um2 2.5135e+06 (at most 2.5135e+06)
    SIGNOFF PASS macroom_ecf: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    FAIL  drc          (filled configuration) 3 of 5 items passed: pending/rule/M5.j (nothing fails under the row: remove the row), rule/TM2.c (pending)

With the M5.j row removed (2c9c26b), the filled configuration's DRC was run
again alone in the release run's clone on its GDS (``signoff run
signoff/macroom_ecf_filled.toml --only drc`` with its own output folder,
2,115 s, exit 0)::

    OPEN  drc          3 of 4 items passed, 2115 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1003.00, 626.50) in macroom_ecf [open: ...]
    SIGNOFF PARTIAL macroom_ecf_filled (not signed off): 0 passed; open: drc; not run: ...

TM2.c belongs to the chip, which places the TopMetal2 straps and fill, and
stays on the pending list.

The reset tree has 114 buffers (third run 102, release 2.0 91) for the same
507 sinks, since no reset was added; the span limit halved three of its
groups. The own checks of the run: ``make check-views`` passed at every port
(largest model difference 8.2 ps slow, 2.5 ps fast; six scan output checks
at the slow corner over 20 ps from sign-off are listed as extraction
differences, as the check does, with the largest remainder 3.7 ps), ``make
check-routes`` found 162 of 162 strip inputs within 1.54 times their distance
and 0 of 921 clock nets across a memory, ``make scan-shift`` shifted and
captured all eight chains (786, 6 x 783 and 96 flops, the 18 copies among
them), ``make reset-4state`` found no unknown control output on the RTL or
the netlist, ``make check-clocks`` put the SRAM clocks 159 to 247 ps early at
the slow corner and 52 to 100 ps at the fast one, ``make fill-timing`` gave
+0.315 ns setup slow and +0.117 ns hold fast with the fill grounded (+0.611
and +0.134 without it), the crosstalk bound put no net of either tree over
its margin at any corner on either extraction (worst on the flow's
extraction the reset tree's root net at 0.315 V, margin 0.594 V, and the
reset and scan enable feed nets at 0.181 V and 0.150 V), and ``make
views-change`` found the LEF's size, pins and obstructions release 2.0's,
with the antenna figures of 187 pins changed, and the Liberty arcs of 542
pins changed, the largest at the BIST port (``bist_dout`` clock-to-output up
to 1.38 ns earlier at the slow corner at the tables' first point), since the
BIST interface stands under its pins. The fill stage reported Activ 36.5%,
Metal1 47.4%, Metal2 36.5%, Metal3 37.1%, Metal4 37.5%, Metal5 37.5% and
TopMetal1 33.3%. The sign-off extraction's ``tool:`` row was tried again and
stands (pending list).

Unchecked or open: the crosstalk bound and the fill timing are the project's
design estimates; the strip's crossings and the units still outside their
regions are listed in the README; ``make lockstep`` was run against release
2.0 only, in CI.
