Release 2.1 run
===============

Release 2.1 is a layout revision of release 2.0 (ffa7b59). The RTL, the
synthesized netlist, the latency of 34 cycles and every result are release
2.0's, and so is the abstract: the outline, the pins with their shapes and
order, and the supply straps. Two things of the specification that release
2.0 no longer did are restored: the peak and selector registers are cloned
from placed timing, and the units stand in their planned regions, with the
south-west rows left to the register port and the configuration registers.
This record covers both fixes, what was tried and not kept, and the release
run.

The release run, a whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of 07872fe with ``build/`` linked to an empty folder, no shared folder
beside the clone and an empty HOME, took 4,996 s (83 minutes) and gave
SIGNOFF PASS for the block. 29 checks passed, frozen among them (ports, pins,
pin order and outline against release 2.0's final DEF, 0 changes each), and
lock, rebuilt, levels, faults and record had nothing to judge in the clone.
``make release-2-0`` rebuilt ffa7b59 in that run, and its final DEF matched
the committed checksum. The filled configuration's DRC failed on rule M5.j
(global Metal5 density 34.7% against 35%) as well as on TM2.c, so ``make
signoff`` ended with exit 2 after running every own check and design figure,
all of which passed but for the crosstalk bound's one net (Results).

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

The release run's clone report (``reports/clone.rpt``), with the fanout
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
against this release's, with the same regions:

======================================  =========  ================  ================
Unit                                    Region     Release 2.0       Release 2.1
                                                   outside (cells)   outside (cells)
======================================  =========  ================  ================
``g_atten[0].u_atten_ram``              atten_u    130 of 389        239 of 403
``g_atten[0].u_atten_view``             atten_u    1,695 of 2,185    46 of 2,219
``g_atten[1].u_atten_ram``              atten_v    52 of 299         156 of 339
``g_atten[1].u_atten_view``             atten_v    1,550 of 2,175    34 of 2,218
``g_atten[2].u_atten_ram``              atten_w    57 of 238         110 of 275
``g_atten[2].u_atten_view``             atten_w    1,453 of 2,172    33 of 2,202
``g_view[0].g_lane[0].u_gain_lane``     channel_u  0 of 873          0 of 866
``g_view[0].g_lane[1].u_gain_lane``     channel_u  0 of 862          0 of 865
``g_view[0].g_lane[2].u_gain_lane``     channel_u  0 of 882          0 of 876
``g_view[0].g_lane[3].u_gain_lane``     channel_u  0 of 884          0 of 866
``g_view[0].u_gain_ram``                channel_u  57 of 354         53 of 403
``g_view[0].u_peak_finder``             mouth_u    2,202 of 6,147    1,751 of 6,141
``g_view[1].g_lane[0].u_gain_lane``     channel_v  873 of 873        1 of 854
``g_view[1].g_lane[1].u_gain_lane``     channel_v  0 of 863          27 of 971
``g_view[1].g_lane[2].u_gain_lane``     channel_v  0 of 870          0 of 856
``g_view[1].g_lane[3].u_gain_lane``     channel_v  0 of 868          884 of 886
``g_view[1].u_gain_ram``                channel_v  40 of 388         52 of 347
``g_view[1].u_peak_finder``             mouth_v    4,991 of 6,350    3,200 of 6,163
``g_view[2].g_lane[0].u_gain_lane``     channel_w  865 of 865        0 of 849
``g_view[2].g_lane[1].u_gain_lane``     channel_w  698 of 874        2 of 850
``g_view[2].g_lane[2].u_gain_lane``     channel_w  369 of 891        0 of 877
``g_view[2].g_lane[3].u_gain_lane``     channel_w  285 of 876        0 of 866
``g_view[2].u_gain_ram``                channel_w  18 of 338         58 of 331
``g_view[2].u_peak_finder``             mouth_w    6,131 of 6,131    2,370 of 6,108
``top``                                 core       0 of 207          0 of 248
``u_bist_if``                           bist       901 of 1,322      598 of 1,373
``u_cfg_frontend``                      registers  0 of 421          0 of 421
``u_cfg_regs``                          registers  655 of 1,121      326 of 1,398
``u_cluster_output``                    centre     2 of 1,080        17 of 1,074
``u_cluster_select``                    centre     2 of 2,810        1 of 2,783
``u_energy_split``                      centre     0 of 15,892       19 of 15,941
``u_reset_sync_trig``                   registers  0 of 3            0 of 5
``u_strip_input``                       strip      52 of 1,034       55 of 1,083
``u_sync_reset_trig``                   registers  0 of 3            0 of 3
``u_triplet_array``                     centre     342 of 3,346      7 of 3,378
All units                                          23,420 of 64,886  10,039 of 65,338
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
U           6                             16                            142 / 145           64 / 67
V           89                            134                           167 / 176           116 / 150
W           199                           146                           202 / 185           194 / 159
==========  ============================  ============================  ==================  ==================

The crossings at W fell from 199 to 146, but they stay above the 55 that
the strip was sized for, and V's rose from 89 to 134. Release 2.0 is
measured on its final route guides and release 2.1 on its global routing, as
``make band-crossings`` does; release 2.0's own global routing gave 198 at
W. Of the 146 at W, 76 carry the U and V gain memories' read data, which
feed both the gain lanes in the channels and the table read-back of the
configuration registers along the south edge; 9 are memory controls and 19
come from the configuration registers. At V, lane 3 of the V view stands in
the U channel (881 of its 884 cells), so its read data cross the V memory's
rows too. Metal2 and Metal4 are no longer at their raw capacity at W (185
and 159 of 194 tracks), and detailed routing left no violation. The strip is not widened in this release, because a wider strip moves
the stack and with it the north pins, which the abstract holds. Its
derivation is listed as open.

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

The release run's figures, against release 2.0's run, at the slow corner
for setup and the fast corner for hold unless stated:

==========================================  ======================  ======================
Figure                                      Release 2.1             Release 2.0
==========================================  ======================  ======================
Standard cells placed (area script)         68,110, 955,853.7 um2   67,639, 951,033.1 um2
Register copies kept                        18                      0
Synthesized cells (sign-off size)           59,418                  59,418
Utilization after placement and repair      56.5%                   56.3%
Setup WNS, functional, slow / typical       +0.645 / +2.120 ns      +0.568 / +2.328 ns
Setup WNS, functional, fast                 +2.760 ns               +2.858 ns
Hold WNS, fast / slow                       +0.107 / +0.363 ns      +0.102 / +0.377 ns
Setup WNS, scan shift                       +2.603 ns               +4.013 ns
TNS, every mode and corner                  0                       0
Setup with the fill extracted               +0.311 ns             +0.418 ns
Power, typical corner, workload             51.0 mW                 50.1 mW
Static IR drop, 150 um chip grid            0.102% (1.23 mV)        0.063% (0.75 mV)
Crosstalk bound, worst net                  0.671 V (margin 0.594)            0.448 V (margin 0.594)
SRAM clock offset, slow / fast              148-234 / 60-103 ps     153-251 / 42-109 ps
Clock tree, reset tree, scan enable tree    892, 102, 1,187 cells   883, 91, 1,187 cells
Wire length                                 4,393,238 um            3,955,329 um
==========================================  ======================  ======================

From the sign-off report::

    PASS  slack        setup/func/slow_1p08V_125C 0.64482 ns (at least 0),
          u_cluster_select.out_energy_q[20]$_DFFE_PP_/Q to u_energy_split.g_view[2].u_divider.product_q[25]$_DFF_P_/D
    PASS  slack        hold/func/fast_1p32V_m40C 0.10692 ns (at least 0),
          bist_din[24] to u_bist_if.ram_bist_din[24]$_DFF_P_/D
    PASS  frozen       ports, pins, pin_order, outline: 0 changes each
    PASS  ir           drop/VSS 0.10233 % (at most 3), 1.23 mV at mouth_v_304 (885.484, 959.743)
    PASS  power        total 50.96 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  goals        die_area_um2 2.5135e+06 (at most 2.5135e+06)
    SIGNOFF PASS macroom_ecf: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    FAIL  drc          (filled configuration) rule/M5.j, rule/TM2.c

The reset tree has 102 buffers (release 2.0: 91) for the same 507 sinks, since
no reset was added; the tree builder split them differently on the new
placement. The own checks of the run: ``make check-views`` passed at every port (largest
model difference 8.6 ps slow, 3.0 ps fast), ``make check-routes`` found 162
of 162 strip inputs within 1.34 times their distance and 0 of 901 clock nets
across a memory, ``make scan-shift`` shifted and captured all eight chains
(786, 6 x 783 and 96 flops, the 18 copies among them), ``make reset-4state``
found no unknown control output on the RTL or the netlist, ``make
check-clocks`` put the SRAM clocks 148 to 234 ps early at the slow corner and
60 to 103 ps at the fast one, ``make fill-timing`` gave +0.311 ns setup slow
and +0.117 ns hold fast with the fill grounded, and ``make views-change``
found the LEF's size, pins and obstructions release 2.0's, with the antenna figures of 189 pins changed, and the Liberty arcs of 542 pins changed, the largest at the BIST port (``bist_en`` setup 1.21 ns smaller and ``bist_dout`` clock-to-output up to 1.16 ns earlier at the slow corner at the tables' first point), since the BIST interface now stands under its pins. The crosstalk bound put one reset tree net over its margin at the fast
corner on the flow's extraction (0.671 V against 0.594 V, README). The
sign-off extraction's ``tool:`` row was tried again and stands (pending
list).

Unchecked or open: the crosstalk bound and the fill timing are the project's
design estimates; Metal5 misses its density minimum in the filled
configuration; the strip's crossings and the units still outside their
regions are listed in the README; ``make lockstep`` was run against release
2.0 only, in CI.

