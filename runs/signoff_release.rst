Release run
===========

The release run rebuilt everything from a clean clone of commit 6415812,
with build/ an empty folder and an empty ``HOME``, and ran the sign-off
command and every own check::

    git clone <repository> release && cd release
    make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8

It took 2,750 s (46 minutes): synthesis, the flow to the filled GDS and the
views about 9 minutes, the sign-off run about 37 minutes, most of it in the
DRC with the kit's main, extra and density rules, and the own checks about
4 minutes. The later commits of the
release change only documents and run records, so the design and flow
inputs are those of this run.

Verdict
-------

The sign-off command gave::

    OPEN  drc          3 of 4 items passed, 2186 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1085.00, 678.00) in macroom_ecf [open: ...]
    SIGNOFF OPEN macroom_ecf (not signed off): 27 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed. The one failing item is on the pending list: the
block leaves TopMetal2 empty for the chip, so its TopMetal2 density is 0%
against the kit's minimum of 25%, which only the chip can meet. The lock
check had nothing to compare in the clone, which has no shared folder
beside it; in the working tree ``signoff lock`` passes. The record check
wrote the figures to runs/signoff.csv and did not compare them.

The own checks, in the same run:

=============================  ======  =================================================
Check                          Result  Figures
=============================  ======  =================================================
``check-clocks``               pass    SRAM offset -0.248 to -0.170 ns slow,
                                       -0.104 to -0.066 ns fast
``check-topmetal2``            pass    no shape on TopMetal2 or TopVia2 in 346 cells
``check-feed-points``          pass    252 points a rail, every crossing fed
``scan-shift``                 pass    7 chains of 1,082 to 1,085 flops, 1 of 96
``reset-4state``               pass    RTL and netlist, no unknown control output
``check-macro-flops``          pass    785 flops at SRAM pins, none with a live reset
``check-views``                FAIL    34 failures, all in the Liberty timing (listed)
=============================  ======  =================================================

Figures
-------

=======================================  ==============  ==============
Figure                                   c29989a         Release
=======================================  ==============  ==============
Setup, func, slow / typ / fast           +0.311 / +2.210 +0.220 / +2.271
                                         / +2.872 ns     / +2.920 ns
Hold, func, fast / typ / slow            +0.061 / +0.143 +0.103 / +0.201
                                         / +0.277 ns     / +0.325 ns
Setup, shift, slow / typ / fast          +2.230 / +4.375 +2.249 / +4.012
                                         / +5.474 ns     / +5.063 ns
Hold, shift, fast / typ / slow           +0.050 / +0.062 +0.103 / +0.154
                                         / +0.064 ns     / +0.187 ns
TNS, every mode and corner               0               0
Power, typical corner, workload          65.6 mW         65.4 mW
Static IR drop, worst rail               0.044%          0.045% (0.54 mV)
DRC, LVS, router, antennas               0, clean, 0, 0  TM2.c open, clean,
                                                         0, 0
Cell area                                1,188,460 um2   1,191,665 um2
Utilization                              56.5%           56.6%
Wire length                              4.436 m         4.443 m
Clock skew at the registers (sign-off)   n/a             0.321 ns
=======================================  ==============  ==============

Worst paths
-----------

``scripts/worst_paths.py`` read the sign-off reports of each mode, the
setup report of the slow corner and the hold report of the fast one. Each
report holds the five worst paths of each path group.

Functional setup, slow corner:

* +0.220 ns, ``u_cfg_regs.u_threshold_v.q[1]`` to
  ``g_view[1].u_peak_finder.slot_valid[2]``. Launch clock 1.669 ns, capture
  1.502 ns. The largest stages are ``_107067_`` (``sg13g2_nor2b_1``,
  1.132 ns), a repair buffer (0.575 ns) and an XNOR (0.559 ns). A weak gate
  that drives the threshold compare of view V to many slots, with 0.17 ns of
  clock skew against it, limits the block.
* +0.402 ns, the same start to ``slot_valid[1]``, through the same gates.
* +0.455 ns, ``u_strip_input.beat_raw[28]`` to
  ``g_view[0].g_lane[2].u_gain_lane.whole[16]``: the flop's own clock to
  output (0.499 ns) and the gain multiplier's carry logic.

Functional hold, fast corner:

* +0.103 ns, ``strip_v_energy[39]`` to ``u_strip_input.read_raw[91]``: the
  input buffer (0.075 ns) and one hold buffer (0.064 ns) against a capture
  clock of 0.740 ns. The zero minimum input delay of the strip ports limits
  these paths.
* +0.123 ns, ``scan_in[7]`` to ``u_cfg_frontend.fwd_wdata[7]``, the same
  kind of path on ``clk_cfg``.
* +0.126 ns, ``cfg_wdata[0]`` to ``u_cfg_frontend.fwd_wdata[0]``, the same.

Shift setup, slow corner:

* +2.249, +2.251 and +2.251 ns, all from ``rst_trig_n`` under its maximum
  delay, through the reset tree to ``u_strip_input.macro_raw[74]``,
  ``g_view[1].g_lane[1].u_gain_lane.whole[0]`` and
  ``u_strip_input.beat_raw[103]``. The level-2 buffer ``_000828__tree_2_4``
  (1.195 ns) and a leaf buffer (0.823 ns) take most of it.

Shift hold, fast corner:

* +0.103 ns, the strip input path above, which the shift mode times too.
* +0.115 and +0.116 ns, ``scan_en`` to ``u_strip_input.beat_raw[69]`` and
  ``[66]``, through four levels of its tree (0.231, 0.188 and 0.108 ns the
  largest) against a capture clock of 0.788 ns. The scan enable's own tree
  delay sets these.

Register cloning
----------------

The clone stage's own report of this run lists every cloned register, with
its fanout and slack at placement before cloning and after (the fanout
after is the largest of the copies)::

    register                                          fanout  slack_ns  copies  fanout  slack_ns
                                                      before    before           after     after
    u_cluster_select.out_energy_q[0]$_DFFE_PP0P_         9     0.885       2       5     0.846
    u_cluster_select.out_energy_q[10]$_DFFE_PP0P_       10     1.123       2       6     1.301
    u_cluster_select.out_energy_q[14]$_DFFE_PP0P_        8     1.889       2       6     1.988
    u_cluster_select.out_energy_q[16]$_DFFE_PP0P_        9     0.904       2       7     1.053
    u_cluster_select.out_energy_q[17]$_DFFE_PP0P_       10     0.898       2       9     0.762
    u_cluster_select.out_energy_q[1]$_DFFE_PP0P_        11     0.936       3       5     1.036
    u_cluster_select.out_energy_q[22]$_DFFE_PP0P_        9     1.042       2       8     1.116
    u_cluster_select.out_energy_q[24]$_DFFE_PP0P_        9     0.982       2       5     1.107
    u_cluster_select.out_energy_q[25]$_DFFE_PP0P_        9     1.319       2       5     1.468
    u_cluster_select.out_energy_q[29]$_DFFE_PP0P_        9     1.363       2       5     1.813
    u_cluster_select.out_energy_q[2]$_DFFE_PP0P_         9     1.055       2       5     1.096
    u_cluster_select.out_energy_q[30]$_DFFE_PP0P_        8     1.441       2       5     2.016
    u_cluster_select.out_energy_q[33]$_DFFE_PP0P_       10     0.965       2       9     0.764
    u_cluster_select.out_energy_q[35]$_DFFE_PP0P_        8     0.902       2       7     1.107
    u_cluster_select.out_energy_q[37]$_DFFE_PP0P_       10     0.989       2       9     1.031
    u_cluster_select.out_energy_q[39]$_DFFE_PP0P_        9     1.120       2       5     1.132
    u_cluster_select.out_energy_q[3]$_DFFE_PP0P_         9     0.920       2       8     1.061
    u_cluster_select.out_energy_q[40]$_DFFE_PP0P_        8     0.995       2       6     1.187
    u_cluster_select.out_energy_q[4]$_DFFE_PP0P_         9     1.125       2       5     1.163
    u_cluster_select.out_energy_q[8]$_DFFE_PP0P_         9     1.079       2       5     1.102
    u_cluster_select.out_energy_q[9]$_DFFE_PP0P_         9     1.349       2       5     1.460
    u_triplet_array.peak_centroid_q[46]$_DFFE_PP0P_       8     1.990       2       6     2.235
    u_triplet_array.peak_energy_q[100]$_DFFE_PP0P_       8     1.449       2       7     1.762
    u_triplet_array.peak_energy_q[101]$_DFFE_PP0P_       8     1.393       2       7     1.711
    u_triplet_array.peak_energy_q[102]$_DFFE_PP0P_       8     1.361       2       7     1.790
    u_triplet_array.peak_energy_q[104]$_DFFE_PP0P_       8     1.717       2       7     2.241
    u_triplet_array.peak_energy_q[112]$_DFFE_PP0P_       8     1.041       2       7     1.374
    u_triplet_array.peak_energy_q[115]$_DFFE_PP0P_       8     1.448       2       7     1.736
    u_triplet_array.peak_energy_q[116]$_DFFE_PP0P_       8     1.413       2       7     1.802
    u_triplet_array.peak_energy_q[117]$_DFFE_PP0P_       8     1.500       2       7     1.964
    u_triplet_array.peak_energy_q[118]$_DFFE_PP0P_       8     1.755       2       7     2.238
    u_triplet_array.peak_energy_q[119]$_DFFE_PP0P_       8     1.706       2       7     2.108
    u_triplet_array.peak_energy_q[128]$_DFFE_PP0P_       8     0.997       2       7     1.188
    u_triplet_array.peak_energy_q[131]$_DFFE_PP0P_       8     1.234       2       7     1.346
    u_triplet_array.peak_energy_q[132]$_DFFE_PP0P_       8     1.245       2       7     1.650
    u_triplet_array.peak_energy_q[133]$_DFFE_PP0P_       8     1.119       2       7     1.450
    u_triplet_array.peak_energy_q[134]$_DFFE_PP0P_       8     1.315       2       7     1.807
    u_triplet_array.peak_energy_q[136]$_DFFE_PP0P_       8     1.542       2       7     1.988
    u_triplet_array.peak_energy_q[48]$_DFFE_PP0P_        8     1.408       2       7     1.383
    u_triplet_array.peak_energy_q[49]$_DFFE_PP0P_        8     1.227       2       7     1.369
    u_triplet_array.peak_energy_q[50]$_DFFE_PP0P_        8     1.417       2       7     1.586
    u_triplet_array.peak_energy_q[51]$_DFFE_PP0P_        8     1.453       2       7     1.603
    u_triplet_array.peak_energy_q[52]$_DFFE_PP0P_        8     1.582       2       7     1.761
    u_triplet_array.peak_energy_q[53]$_DFFE_PP0P_        8     1.896       2       7     2.120
    u_triplet_array.peak_energy_q[64]$_DFFE_PP0P_        8     1.256       2       7     1.339
    u_triplet_array.peak_energy_q[66]$_DFFE_PP0P_        8     1.298       2       5     1.477
    u_triplet_array.peak_energy_q[67]$_DFFE_PP0P_        8     1.292       2       5     1.592
    u_triplet_array.peak_energy_q[68]$_DFFE_PP0P_        8     1.781       2       4     1.870
    u_triplet_array.peak_energy_q[69]$_DFFE_PP0P_        8     1.624       2       4     1.908
    u_triplet_array.peak_energy_q[70]$_DFFE_PP0P_        8     1.760       2       4     2.035
    u_triplet_array.peak_energy_q[80]$_DFFE_PP0P_        8     1.151       2       7     1.262
    u_triplet_array.peak_energy_q[82]$_DFFE_PP0P_        8     1.253       2       7     1.437
    u_triplet_array.peak_energy_q[83]$_DFFE_PP0P_        8     1.424       2       7     1.480
    u_triplet_array.peak_energy_q[84]$_DFFE_PP0P_        8     1.693       2       5     1.917
    u_triplet_array.peak_energy_q[85]$_DFFE_PP0P_        8     1.861       2       5     2.070
    u_triplet_array.peak_energy_q[96]$_DFFE_PP0P_        8     1.107       2       7     1.270
    u_triplet_array.peak_energy_q[99]$_DFFE_PP0P_        8     1.187       2       7     1.545

Not checked
-----------

* The Liberty models fail the timing part of ``check-views`` (record
  *Hand-off views read back*), and the item is on the pending list. After
  this run the check was changed to derate the block's delay arcs, as the
  chip's timing would, and on the same views it then failed 19 times, all at
  the slow corner.
* No crosstalk analysis was run (record *Closure of the clock, reset and scan enable trees*).
