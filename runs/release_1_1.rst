Release 1.1 run
===============

This is the run that release 1.1 rests on. Commit d4472b1 was cloned into an
empty folder, ``build/`` was a link to an empty folder under
``/var/cache``, no shared folder lay beside the clone, and the run had an
empty HOME::

    git clone <repository> release11 && cd release11
    HOME=$(mktemp -d) make signoff SIGNOFF_FLAGS=--record

It took 4,983 s (83 minutes) on the 15 cores of this machine:
synthesis and the flow to the views in 7 minutes, then the sign-off command
on the block (8 cores, 41 minutes) and on the filled GDS (6 cores) side by
side, the project's own checks in 7 minutes and the design figures in 26.
make ended with an error, because ``make check-views`` failed (below). The layout is byte for byte
the layout n8 of the table of runs. ``runs/signoff.csv`` is the file that
the run wrote with ``--record``.

Verdict
-------

::

    SIGNOFF PASS macroom_ecf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    OPEN  drc          3 of 4 items passed, 2224 s
    SIGNOFF PARTIAL macroom_ecf_filled (not signed off): 0 passed; open: drc; not run: ...

The block's sign-off passed every check. lock had no shared folder to
compare with in the clone, and frozen, rebuilt, levels, faults and record
have nothing to judge in this configuration. The second configuration
judged only the DRC with the density rules on, and its one open item is
TM2.c, TopMetal2 at 0% against 25%, which is on the pending list.

============================  =========  =========  =========
Slack (ns), worst path        Slow       Typical    Fast
============================  =========  =========  =========
Setup, functional             +0.433     +2.158     +2.887
Hold, functional              +0.349     +0.184     +0.083
Setup, scan shift             +3.325     see note   see note
Hold, scan shift              +0.296     +0.184     +0.083
============================  =========  =========  =========

The worst functional setup path runs from
``g_view[1].g_lane[0].u_gain_lane.energy[1]`` to
``g_view[1].u_peak_finder.slot_valid[2]``, the same endpoint as in
release 1.0 (+0.220 ns). The worst hold is on the BIST data into gain U at
the fast corner. The shift mode's other corners have 6.3 ns or more of
setup.

===================================  ================================
Figure                               Release 1.1
===================================  ================================
Static IR drop, 150 um chip grid     0.053% (0.64 mV)
Power, typical corner, workload      65.6 mW
Utilization                          57.3%
Placed cells                         81,681
Wire length                          4,416,875 um, 633,818 vias
Clock skew, clk_trig, slow           0.271 ns
DRC, LVS, router, antennas           0, clean, 0, 0
Mutants                              93.3% killed, the two known
                                     survivors
===================================  ================================

Density of the filled layers
----------------------------

The run of ``signoff/macroom_ecf_filled.toml`` took 2,224 s. The kit's
density deck measured:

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
TopMetal2   25 to 70%     0.00%
==========  ============  ========

Own checks
----------

``check-clocks``, ``check-topmetal2``, ``check-feed-points``,
``scan-shift`` (8 chains of 1,081 to 1,085 flops and one of 96, each
shifting and capturing), ``reset-4state`` and ``check-macro-flops`` passed.
The SRAM clock offsets are 144 to 249 ps early at the slow corner and 61 to
109 ps at the fast one. The ECO guard delayed two attenuation memories,
whose routed clock came out 0.273 and 0.297 ns early.

``check-views`` failed with 28 failures, all on five input ports:

=======================  =========  ===============  ==============  ================
Port                     Routed     Model - block,   Model - block,  Block slack,
                         length     slow (ps)        fast (ps)       slow setup/hold
=======================  =========  ===============  ==============  ================
``strip_v_energy[15]``   2,706 um   -134 / +164      up to +63       2.449 / 1.432
``strip_u_energy[5]``    2,513 um   -105 / +131      under +63       2.938 / 0.990
``strip_v_energy[21]``   2,479 um   -123 / +155      under +63       2.853 / 1.058
``strip_v_energy[19]``   2,390 um   -88 / +118       under +63       2.974 / 0.955
``strip_u_valid``        2,180 um   -80 / +106       under +63       0.809 / 1.400
=======================  =========  ===============  ==============  ================

Every other port of both models lies within 20 ps of the block timed on the
same extraction, and the block timed on sign-off's parasitics repeats
sign-off within 0.1 ps. The five nets run from the west edge beside the gain
memories to input cells up to 170 um south, which release 1.0 routed
straight down the channel between the edge and the memory stack on Metal4.
In release 1.1 global routing found that channel full and took them east on
Metal5 over the memories, down their east end and back, so that
``strip_v_energy[15]`` carries 429 fF and reaches its cell with a 0.83 ns
edge. The models' input arcs do not follow the external driver into such a
load, and they give these ports later data than the block's own timing.
Fewer nets crossed the channel at y = 790 um in release 1.1 (71 against 84
in the global route guides), so its capacity, not its demand, had fallen.
What took the capacity was not found, and the five ports are on the pending
list.

A trial after the run gave that channel (x 0 to 40 um, y 600 to 1000 um)
its full Metal2 capacity in global routing, with
``set_global_routing_region_adjustment {0 600 40 1000} -layer Metal2
-adjustment 0.0`` after the layer adjustments of ``flow/global_route.tcl``,
and ran the whole ``make signoff`` again from a clean clone of that change
(not in the repository). Global routing of the same tree stage kept all five
nets within 36 um of the edge, its congestion report named 514 tiles
against 824, and ``make check-views`` passed (9.2 ps at the slow corner, 4.6
ps at the fast one). Sign-off failed on the clock slew instead: the clock
leaf ``clknet_leaf_55_clk_trig``, which serves ``strip_input`` registers
and the pin register ``g_view[1].u_gain_ram.pin_bm[5]`` on both sides of
gain V, was routed 2,407 um round the memory (272 um in this run), with a
400 ps edge at the typical corner against the 150 ps limit. The channel is
short of tracks for both, so the change was not kept, and a clock leaf
that spans a memory is part of the open item.

Design figures
--------------

``make design-figures`` ran after the checks.

The crosstalk bound (record *Crosstalk noise on the reset and scan enable
trees*) named no net over the margin at any corner, on either extraction.
The worst net on the flow's extraction is ``scan_en_tree_feed_net``, 0.507 V
against 0.554 V at the fast corner, and on the sign-off command's
extraction ``scan_en_tree_1_138_net``, 0.129 V.

The extraction comparison (record *Extraction of the wide clock trunks*):

================  ======  ===========  ===========  ======
Rule              Nets    C sign-off   C router     Ratio
================  ======  ===========  ===========  ======
``clock_trunk``   246     8.33 pF      9.71 pF      1.166
``control_tree``  89      6.53 pF      7.50 pF      1.148
Default           81,987  639.49 pF    662.09 pF    1.035
================  ======  ===========  ===========  ======

``clknet_0_clk_trig`` has 118.90 fF and 710 ohm in the sign-off command's
extraction and 134.17 fF and 474 ohm in the router's. The ``control_tree``
rule is now at double width too, and the sign-off command's extraction
takes it at the default width as it does the trunks.

The timing with the fill extracted as grounded metal (record *Metal fill in
the timing*):

===============================  ========  ==========
Slack (ns), flow's extraction    No fill   With fill
===============================  ========  ==========
Setup WNS, functional, slow      +0.354    +0.169
Hold WNS, functional, fast       +0.092    +0.102
Setup WNS, shift, slow           +3.261    +2.994
Hold WNS, shift, fast            +0.092    +0.102
===============================  ========  ==========

The fill adds 10.9% to the nets' capacitance, and the block keeps 0.169 ns
of setup and 0.102 ns of hold with it.

Clone stage
-----------

The stage selects a register whose name matches ``clone_patterns`` (the
triplet array's peak energy and centroid registers and the selector's
output energy registers), whose Q reaches at least 8 sinks through buffers,
and whose placed slack is under 2.0 ns. It gives each copy a group of sinks
by location (about 5 a copy), buffers the copies and times them again on the
placement estimate. A register keeps its copies only if the worst Q slack
over it and its copies gains at least 10 ps. The others are restored with
the buffers that placement had given them, and the kept ones are judged a
second time. The placed WNS before the stage was +0.103 ns, on a path that
no candidate touches.

Of 57 candidates, 53 kept their copies (54 copies) and 4 were restored.
From ``reports/clone.rpt`` of the run (slack in ns, fanout in sinks; *final*
is the slack after the second round):

=======================================  =======  =======  =======  =======  =======  =======  =========  =======
Register                                 Fanout   Slack    Copies   Fanout   Slack    Gain     Decision   Final
                                         before   before            after    after
=======================================  =======  =======  =======  =======  =======  =======  =========  =======
``u_cluster_select.out_energy_q[0]``     9        0.892    2        5        0.846    -0.046   undone     0.894
``u_cluster_select.out_energy_q[10]``    10       1.123    2        6        1.301    0.178    kept       1.301
``u_cluster_select.out_energy_q[14]``    8        1.889    2        6        1.988    0.099    kept       1.988
``u_cluster_select.out_energy_q[16]``    9        0.904    2        7        1.053    0.149    kept       1.053
``u_cluster_select.out_energy_q[17]``    10       0.898    2        9        0.762    -0.136   undone     0.899
``u_cluster_select.out_energy_q[1]``     11       0.942    3        5        1.037    0.095    kept       1.037
``u_cluster_select.out_energy_q[22]``    9        1.042    2        8        1.116    0.074    kept       1.116
``u_cluster_select.out_energy_q[24]``    9        0.982    2        5        1.107    0.126    kept       1.107
``u_cluster_select.out_energy_q[25]``    9        1.319    2        5        1.468    0.149    kept       1.468
``u_cluster_select.out_energy_q[29]``    9        1.363    2        5        1.813    0.450    kept       1.813
``u_cluster_select.out_energy_q[2]``     9        1.055    2        5        1.096    0.041    kept       1.096
``u_cluster_select.out_energy_q[30]``    8        1.441    2        5        2.016    0.575    kept       2.016
``u_cluster_select.out_energy_q[33]``    10       0.972    2        9        0.764    -0.208   undone     0.972
``u_cluster_select.out_energy_q[35]``    8        0.903    2        7        1.107    0.204    kept       1.107
``u_cluster_select.out_energy_q[37]``    10       0.990    2        9        1.031    0.041    kept       1.031
``u_cluster_select.out_energy_q[39]``    9        1.121    2        5        1.132    0.011    kept       1.132
``u_cluster_select.out_energy_q[3]``     9        0.920    2        8        1.061    0.142    kept       1.061
``u_cluster_select.out_energy_q[40]``    8        0.995    2        6        1.187    0.192    kept       1.187
``u_cluster_select.out_energy_q[4]``     9        1.125    2        5        1.163    0.038    kept       1.163
``u_cluster_select.out_energy_q[8]``     9        1.079    2        5        1.102    0.023    kept       1.102
``u_cluster_select.out_energy_q[9]``     9        1.349    2        5        1.460    0.110    kept       1.460
``u_triplet_array.peak_centroid_q[46]``  8        1.990    2        6        2.235    0.245    kept       2.235
``u_triplet_array.peak_energy_q[100]``   8        1.449    2        7        1.762    0.313    kept       1.762
``u_triplet_array.peak_energy_q[101]``   8        1.394    2        7        1.711    0.317    kept       1.711
``u_triplet_array.peak_energy_q[102]``   8        1.361    2        7        1.790    0.429    kept       1.790
``u_triplet_array.peak_energy_q[104]``   8        1.718    2        7        2.241    0.523    kept       2.241
``u_triplet_array.peak_energy_q[112]``   8        1.074    2        7        1.374    0.300    kept       1.374
``u_triplet_array.peak_energy_q[115]``   8        1.460    2        7        1.736    0.276    kept       1.736
``u_triplet_array.peak_energy_q[116]``   8        1.425    2        7        1.802    0.377    kept       1.802
``u_triplet_array.peak_energy_q[117]``   8        1.521    2        7        1.964    0.443    kept       1.964
``u_triplet_array.peak_energy_q[118]``   8        1.788    2        7        2.238    0.450    kept       2.238
``u_triplet_array.peak_energy_q[119]``   8        1.717    2        7        2.108    0.391    kept       2.108
``u_triplet_array.peak_energy_q[128]``   8        1.018    2        7        1.188    0.169    kept       1.188
``u_triplet_array.peak_energy_q[131]``   8        1.255    2        7        1.346    0.092    kept       1.346
``u_triplet_array.peak_energy_q[132]``   8        1.266    2        7        1.650    0.384    kept       1.650
``u_triplet_array.peak_energy_q[133]``   8        1.139    2        7        1.450    0.311    kept       1.450
``u_triplet_array.peak_energy_q[134]``   8        1.335    2        7        1.807    0.472    kept       1.807
``u_triplet_array.peak_energy_q[136]``   8        1.562    2        7        1.988    0.426    kept       1.988
``u_triplet_array.peak_energy_q[48]``    8        1.409    2        7        1.383    -0.027   undone     1.402
``u_triplet_array.peak_energy_q[49]``    8        1.227    2        7        1.369    0.142    kept       1.369
``u_triplet_array.peak_energy_q[50]``    8        1.420    2        7        1.586    0.167    kept       1.586
``u_triplet_array.peak_energy_q[51]``    8        1.455    2        7        1.603    0.148    kept       1.603
``u_triplet_array.peak_energy_q[52]``    8        1.584    2        7        1.761    0.177    kept       1.761
``u_triplet_array.peak_energy_q[53]``    8        1.897    2        7        2.120    0.222    kept       2.120
``u_triplet_array.peak_energy_q[64]``    8        1.278    2        7        1.339    0.062    kept       1.339
``u_triplet_array.peak_energy_q[66]``    8        1.212    2        5        1.477    0.265    kept       1.477
``u_triplet_array.peak_energy_q[67]``    8        1.313    2        5        1.592    0.279    kept       1.592
``u_triplet_array.peak_energy_q[68]``    8        1.781    2        4        1.870    0.089    kept       1.870
``u_triplet_array.peak_energy_q[69]``    8        1.644    2        4        1.908    0.264    kept       1.908
``u_triplet_array.peak_energy_q[70]``    8        1.780    2        4        2.035    0.255    kept       2.035
``u_triplet_array.peak_energy_q[80]``    8        1.049    2        7        1.262    0.213    kept       1.262
``u_triplet_array.peak_energy_q[82]``    8        1.255    2        7        1.437    0.181    kept       1.437
``u_triplet_array.peak_energy_q[83]``    8        1.438    2        7        1.480    0.042    kept       1.480
``u_triplet_array.peak_energy_q[84]``    8        1.707    2        5        1.917    0.210    kept       1.917
``u_triplet_array.peak_energy_q[85]``    8        1.787    2        5        2.070    0.283    kept       2.070
``u_triplet_array.peak_energy_q[96]``    8        1.140    2        7        1.270    0.130    kept       1.270
``u_triplet_array.peak_energy_q[99]``    8        1.187    2        7        1.545    0.358    kept       1.545
=======================================  =======  =======  =======  =======  =======  =======  =========  =======

Not checked
-----------

* The typical corner of the shift mode's setup is given by sign-off only
  as the worst over its checks, and was not read further.
* The cause of the lost channel capacity at the west edge was not found.
* The fill figure is a bound with grounded fill, and the views' SPEFs carry
  no fill.
