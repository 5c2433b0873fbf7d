Closure of the clock, reset and scan enable trees
=================================================

This record covers two findings on the layout of commit c29989a: coupling on
the asynchronous reset and the clock nets, and SRAM clock offsets that only
an ECO step brought into their window. *Before* is the layout of c29989a
(``build/flow`` at that commit). *After* is the release layout, built by
``make signoff`` from a clean clone of commit 6415812 (record
*Release run*). The layouts r2 to r9, v10 and v11 were built on
the way, each by the flow of the working tree at four threads, and are in
the table of runs. The figures come from the flow's logs and reports, from
``scripts/coupling_report.py`` on the ECO stage's SPEF, from
``scripts/sram_clock_paths.tcl`` on each stage, and from ``make
check-clocks``.

Coupling on the reset and clock nets
------------------------------------

The reset of ``clk_trig`` reaches 6,412 reset pins through a buffer tree of
five levels that the tree stage builds (``_000828__tree_*``), and the scan
enable has a tree of the same shape. Both trees, and every clock net below
the top levels, were routed on the default rule. The router's repair
estimates, for nets ahead of set and reset pins, how far switching
neighbours could move them. Before, it named 19 nets at the ECO stage, the
worst a first-level net at 0.73 of the supply. A glitch of that size on an
asynchronous reset can clear flops in the middle of a window.

Reading the final DEF showed a second cause. Timing repair had shrunk 1,017
of the 1,024 reset leaf buffers and 111 of the 128 first-level buffers to
``sg13g2_buf_1``, because the reset paths have several nanoseconds of slack.
Those weak drivers left edges of 0.89 ns at the reset pins and hold their
nets loosely against a neighbour's edge.

These changes went in, before global routing:

* The clock trunks (every ``clknet_N_*`` net, ``clk_trig`` and ``clk_cfg``,
  219 nets) get the rule ``clock_trunk``, at double width and double
  spacing. The clock leaves stay on the default rule.
* The levels 2 and up and the roots of the reset and scan enable trees
  (39 nets) get the rule ``control_tree``, at double spacing.
* The tree buffers are held at the sizes that the tree stage builds
  (``sg13g2_buf_4`` at the leaves, ``buf_8`` at level 1, ``buf_16`` above).

The first level was on the rule too at first (layouts r3 to r9). Its nets
run through the channels between the gain memories, and with doubled
spacing they took the tracks there: a clock leaf in the channel of gain V
was routed 1.5 mm round the memory stack (501 um before), and sign-off
measured 226 ps edges at two of its flops at the typical corner, over the
150 ps limit (r9). With the first level on the default rule the leaf is
485 um long again (v11). Double spacing on the clock trunks alone (v10) left
the detour in place.

The repair's estimate, from the router's logs (the message text is in the
tools' log excerpts):

================  ===============================  ===============================
Stage             Before                           After
================  ===============================  ===============================
Clock tree        30 nets, worst 0.75, root net    12 nets, worst 0.74, root net
Global route      32 nets, worst 0.78, level 1     12 nets, worst 0.74, level 1
ECO               19 nets, worst 0.73, level 1     10 nets, worst 0.72, level 1
================  ===============================  ===============================

At the tree stage the rules are not yet routed, so that line shows the held
buffer sizes alone. After routing, half as many nets are named, but the
worst is still a first-level net (``_000828__tree_1_35_net``) at 0.72, so
this finding is only partly closed.

Record *Crosstalk noise on the reset and scan enable trees* replaces the
coupling share and the router's estimate below with a bound that holds the
net with its driver, and gives the changes of release 1.1 to both trees.

The coupling script gives, for each net, the share of its capacitance that
goes to other nets in the extracted SPEF. That share is an upper bound on the
bump in units of the supply, with every neighbour switching together and the
driver not holding the net.

=====================  =====  ===========  ===========  ===========  ===========
Group                  Nets   Mean before  Mean after   Max before   Max after
=====================  =====  ===========  ===========  ===========  ===========
Clock trunk            219    0.513        0.442        0.798        0.719
Clock leaf             983    0.442        0.445        0.851        0.819
Reset tree, level 2+   19     0.540        0.490        0.793        0.660
Reset tree, level 1    128    0.492        0.568        0.799        0.776
Reset tree, leaf       1024   0.498        0.510        0.847        0.864
Scan enable, level 2+  20     0.592        0.463        0.805        0.613
Scan enable, level 1   128    0.611        0.610        0.845        0.856
Scan enable, leaf      1024   0.534        0.541        0.865        0.873
=====================  =====  ===========  ===========  ===========  ===========

The rules lower the share of the nets that they cover, by 0.05 to 0.13 on
average and 0.08 to 0.19 at the worst net. Spacing changes only the
coupling within a layer, so the share does not fall further. The first
level, left on the default rule, got no better, and its mean rose by 0.08
in the new routing.

Cost of the rules and held buffers, and of the other changes of this record:

=========================================  ===============  ===============
Figure                                     Before           After
=========================================  ===============  ===============
Global route usage, Metal2 to Metal5       30.7%            32.3%
Global route congestion total (GRT table)  2,031            2,213
Detailed route violations                  0                0
Design area, ECO stage                     1,579,086 um2    1,582,292 um2
clk_trig insertion, slow, min/mean/max     1.388/1.498/     1.440/1.537/
                                           1.743 ns         1.724 ns
clk_trig skew at the registers, slow       0.354 ns         0.284 ns
Setup WNS, sign-off, slow                  +0.311 ns        +0.220 ns
Hold WNS, sign-off, fast                   +0.050 ns        +0.103 ns
=========================================  ===============  ===============

Tried and not kept: layout r4 drove the reset and scan enable leaves with
``sg13g2_buf_8``. The repair still named 5 leaf nets, the worst at 0.72,
while setup at the ECO stage fell from +0.483 to +0.296 ns and utilization
rose from 56.8% to 57.6%, so the leaves stayed at ``buf_4``.

SRAM clock offsets
------------------

Each SRAM hangs on a tap of the ``clk_trig`` tree through a buffer of its
own, chosen at the tree stage so that its clock pins arrive 0 to 300 ps
before the mean register arrival. Before, routing made three memories too
early, and the ECO stage inserted up to two delay buffers in front of them.
The clock path of each memory, stage by stage, showed why (slow corner,
arrival in ns, *early* is the mean register arrival less the pin's):

=================  ==================  ======  ======  ======  ======
Memory             Tap net (level)     Tap     Tap to  Early,  Early,
                                       wire    pin     tree    routed
                                       change  change  stage
=================  ==================  ======  ======  ======  ======
Attenuation U      leaf_3 (leaf)       -0.106  -0.119  0.267   0.247
Attenuation V      3_0_0 (3)           -0.134  -0.236  0.317   0.414
Attenuation W      5_29_0 (5)          -0.162  -0.217  0.199   0.277
Gain U             7_33_0 (7)          -0.117  -0.121  0.255   0.237
Gain V             leaf_0 (leaf)       -0.098  -0.150  0.186   0.197
Gain W             leaf_0 (leaf)       -0.098  -0.132  0.267   0.260
=================  ==================  ======  ======  ======  ======

The mean register arrival fell by 0.139 ns from the tree stage to the routed
layout. Memories on leaf or near-leaf taps moved with it, within 0.02 ns.
Attenuation V and W had been hung on nets high in the trunk, 200 to 1,000 um
away, and their branch wires and the slower edge at their buffers were
priced far above their routed delay: the branch of attenuation V took
0.097 ns estimated and 0.035 ns routed. The placement estimate prices clock
wires at the flow's generic clock resistance, while the router put the
trunks on Metal4 and Metal5 (831 um of Metal4 and 381 um of Metal5 on the
trunk net of attenuation V, and no lower metal beyond the pins).

The tree stage now

* ranks the candidate nets by their nearest pin to the memory's clock pin,
  times each there, and widens the reach from 100 um only when no candidate
  is predicted near the target,
* estimates the clock wires, after the tree is built, on Metal4 and Metal5,
  where the router put the trunks,
* tries ``sg13g2_buf_4`` and ``sg13g2_buf_2`` at each tap, and accepts a tap
  at 0.09 to 0.24 ns early at the slow corner and at least 0.07 ns early at
  the fast one.

The fast-corner bound comes from the layouts r5 and r6, whose taps into the
memory stack (gain V and W) came up to 0.07 ns later at the fast corner, and
0.11 ns at the slow one, than the tree stage had estimated. The trunks above
them run round the gain memories, and the placement estimate does not see
that detour. The attenuation memories, in open rows, came up to 0.045 ns
earlier.

Three other ways were tried and not kept:

* Clock layers set before the tree was built (r2): the tree builder doubled
  its leaf buffers (1,862 of ``buf_2`` against 1,041 of ``buf_4``) and the
  register skew grew from 0.35 to 0.52 ns.
* Clocks held to Metal4 and Metal5 in global routing too (r5): the offsets
  landed in the window, but leaf nets in the memory stack took over 1.4 mm
  of Metal5 round the memories, with 411 ps edges at five flops at the
  typical corner, and a scan enable hold miss of 0.10 ns in the shift mode
  behind the slow clock.
* Taps checked again on the global routes and moved there (r8): the
  global-route estimate put gain U 0.2 ns later than the routed layout of the
  same tree did, so it was no better a guide.

In the release layout the tree stage's estimate and the routed layout
compare as follows (ns early, slow and fast corner):

=================  ============  ============  ============  =============
Memory             Tap net       Tree stage    Routed        Final
=================  ============  ============  ============  =============
Attenuation U      leaf_3        0.234 0.106   0.238 0.105   0.238 0.104
Attenuation V      5_21_0        0.235 0.103   0.233 0.101   0.233 0.101
Attenuation W      5_28_0        0.241 0.094   0.289 0.117   0.170 0.066
Gain U             5_4_0         0.224 0.102   0.200 0.089   0.200 0.089
Gain V             5_18_0        0.233 0.107   0.172 0.074   0.174 0.074
Gain W             4_3_0         0.257 0.086   0.248 0.072   0.248 0.071
=================  ============  ============  ============  =============

``make check-clocks`` on the release layout gives offsets of -0.248 to
-0.170 ns at the slow corner and -0.104 to -0.066 ns at the fast corner, all
inside the window, with 66 ps to the window's edge at the fast corner where
the old layout had 48 ps.

The ECO step that delays a memory whose routed clock is more than 0.27 ns
early stays in the flow, as a guard. In the release layout it delayed
attenuation W by one ``sg13g2_buf_1`` (0.290 ns early after routing). The
tree stage cannot set the offsets alone, because its estimate misses the
routed arrival by up to 0.11 ns in either direction, while the window leaves
about 0.06 ns on each side of a tap that is needed at the fast corner. The
ECO step cannot move a memory that routing made late, and the fast-corner
bound of the tree stage is what keeps that case away.

Cut resistance in extraction
----------------------------

While the views were read back, the flow's SPEF turned out to hold under a
quarter of the sign-off extraction's total resistance. The platform's wire
estimates set every cut layer's resistance to 0.002 ohm in the database,
and the flow's extraction took that as it stood. Extraction in the flow now
sets the technology LEF's cut resistances first (22 ohm for Cont, 20 for
Via1 to Via4, 4.0 for TopVia1, 2.2 for TopVia2). In layout r5 the detailed
route stage then showed a hold miss of -0.028 ns at the fast corner that the
old extraction hid, and the ECO stage repaired it. Each corner's Liberty
view is now written from an extraction with these resistances and with the
capacitance scaled to 1.12 at the slow corner and 0.88 at the fast one.

Not checked
-----------

* No crosstalk analysis was run. The repair's estimate and the coupling
  share are estimates, and no limit of the sign-off covers coupling.
* The first level and the leaves of the reset and scan enable trees keep
  the default rule. Ten first-level reset nets still read up to 0.72 in the
  repair's estimate. Closing them would need room for their rule in the
  gain memory channels, for example wider channels or a reset tree that
  keeps its first level out of them.
* The tree stage's estimate of the SRAM clock offsets was compared with the
  routed layout on five layouts only (c29989a, r5, r6, r9 and the release).
