Metal fill in the timing
========================

The GDS rule fills Activ, Metal1 to Metal5 and TopMetal1 after the merge
(``scripts/metal_fill.py``), but every extraction reads the routed database
or the routed DEF, which hold no fill. The flow's SPEF, the views' SPEFs and
the sign-off command's slack therefore leave out the capacitance that the
fill adds. This record puts that capacitance into a timing figure for the
release layout (commit 6415812, the build of the release run). It is a
design figure, not a sign-off check.

The result is that the fill of release 1.0 fails setup at the slow corner
by 0.038 ns in the flow's extraction. ``metal_fill.py`` now keeps its fill
farther from the signal wires of Metal2, Metal4 and Metal5, and the slow
corner then meets setup by 0.012 ns. Hold at the fast corner is met in
every case.

Method
------

``scripts/fill_boxes.py`` reads the fill boxes (datatype 22) of Metal1 to
Metal5 and TopMetal1 from the top cell of the filled GDS and writes them as
a plain list in um. Activ fill is left out, because the extraction rules
have no Activ layer.

``scripts/fill_extract.tcl`` loads ``11_final.odb``, adds every box as a
special wire (shape FILLWIRE) of a new net ``FILL`` of signal type GROUND,
sets the cut resistances of ``flow/settings.tcl`` as ``extract_layout``
does, and extracts with the flow's ``IHP_rcx_patterns.rules``. The database
is changed in memory only. With ``none`` as the box list it extracts the
layout as it stands, and its net totals then match the flow's
``11_final.spef`` to 0.01 fF.

The fill is left floating on the chip. Grounding it here replaces the
series path from a wire through a fill box to its surroundings by a direct
capacitance to ground, so each net's capacitance is an upper bound of what
the floating fill adds. Coupling
between two nets through a fill box becomes ground capacitance of each, as
the timer treats every coupling anyway.

Each SPEF is scaled to the corners as the views are (1.12 slow, 0.88 fast,
``scripts/scale_spef.py``) and timed in OpenSTA by ``scripts/fill_timing.tcl``.
It runs ``scripts/block_timing.tcl`` on ``11_final.v`` with the Liberty
files that the sign-off run read and that run's ``effective.sdc`` of each
mode and corner, then adds TNS and the worst paths.

As a check of the method, the same two scripts were run with the sign-off
command's extractor (``openroad`` reading ``11_final.def`` and the LEFs).
Without fill it reproduces the sign-off command's own figures to the
fourth digit (setup +0.2198 ns slow, hold +0.1030 ns fast), so the timing
script and constraints match sign-off.

Extraction
----------

The release GDS holds 571,745 fill boxes on the routing layers:

==========  ========  ========================
Layer       Release   After the change below
==========  ========  ========================
Metal1      80,859    80,859
Metal2      135,370   129,706
Metal3      117,257   117,257
Metal4      121,743   83,710
Metal5      104,543   79,848
TopMetal1   11,973    11,973
==========  ========  ========================

Reading them takes 7 s, and the extraction with them 13.5 s at a peak of
514 MB, against 8.2 s and 464 MB without. The router sees the boxes. It
keeps 1,197,579 couplings instead of 1,293,610, because the fill shields
wires from each other, and the nets gain capacitance.

Capacitance
-----------

Totals are sums of the nets' totals, so a coupling is counted in both nets.

=======================  ==========  ================  ===================
Nominal extraction       No fill     Release fill      Timing-aware fill
=======================  ==========  ================  ===================
All nets (pF)            680.98      778.03 (+14.3%)   754.98 (+10.9%)
Ground part (pF)         336.86      471.05            441.05
Coupling, once (pF)      172.06      153.49            156.97
Clock nets (pF)          22.26       27.19 (+22.1%)    26.04 (+17.0%)
=======================  ==========  ================  ===================

With the release fill, 63,011 of the 81,582 nets gain under 1 fF and 569
gain more than 20 fF. The largest gains are ``net9402`` (437.5 to 598.9 fF),
``net3529`` (+113.6 fF), ``scan_en_tree_3_1_net`` (+105.7 fF) and the reset
tree net ``_000828__tree_3_1_net`` (+104.1 fF). Among the 1,209 clock nets
the largest gain is on ``clknet_2_2_0_clk_trig`` (116.2 to 162.7 fF). From
``fill_coupling.py``::

    added (fF)    nets
    < 0               0
    0 to 1        63011
    1 to 2         8004
    2 to 5         6864
    5 to 10        2120
    10 to 20       1014
    20 to 50        482
    50 to 100        81
    >= 100            6

    clock nets: 1209, 22261.8 fF -> 27189.9 fF (+22.1%), largest increase 46.48 fF

The sign-off command's extractor gives a similar increase, 657.39 to 747.83
pF (+13.8%), and +10.6% with the timing-aware fill.

Timing
------

Slack in ns, functional mode, from the flow's extraction unless the row
says otherwise:

===============================  ========  ============  ==================
Check                            No fill   Release fill  Timing-aware fill
===============================  ========  ============  ==================
Setup WNS, slow                  +0.161    -0.038        +0.012
Setup TNS, slow                  0.000     -0.038        0.000
Hold WNS, fast                   +0.107    +0.104        +0.104
Hold WNS, slow                   +0.339    +0.358        +0.353
Setup WNS, fast                  +2.919    +2.789        +2.831
Setup WNS, slow, sign-off RC     +0.220    +0.034        +0.088
Hold WNS, fast, sign-off RC      +0.103    +0.099        +0.101
Shift setup WNS, slow            +2.204    +1.617        +1.800
Shift hold WNS, slow             +0.146    +0.179        +0.172
===============================  ========  ============  ==================

One endpoint fails with the release fill. The worst path is the same in all
three cases, from ``g_view[1].g_lane[0].u_gain_lane.energy[1]`` to
``g_view[1].u_peak_finder.slot_valid[2]`` (the endpoint of the sign-off
run's worst path too). The fill slows its 27 stages by 2.2% and both clock
paths, the launch one more:

========================  ========  ============  ==================
Worst path (ns)           No fill   Release fill  Timing-aware fill
========================  ========  ============  ==================
Launch clock latency      1.739     1.882         1.842
Data path                 7.127     7.284         7.243
Capture clock latency     1.542     1.636         1.607
Slack                     +0.161    -0.038        +0.012
========================  ========  ============  ==================

The next endpoints lose about the same. ``slot_valid[1]`` goes from +0.346
to +0.147 ns (+0.198 with the timing-aware fill), and the divider register
``u_energy_split.g_view[2].u_divider.state_q[4][34]`` from +0.430 to +0.156
ns (+0.212). The loss is spread over many small nets, so a keep-out around
a few critical nets would not recover it.

The flow's extraction gives 0.06 ns less setup slack than the sign-off
command's even without fill. The change below is sized on the flow's
figure, the more pessimistic of the two.

Timing-aware fill
-----------------

``metal_fill.py`` now keeps a wider space from the routed wires of signal
nets (``signal_space``) than from the layer's other shapes. It finds those
wires by the net names that the DEF reader puts on the top cell's shapes,
leaving out VDD and VSS, and it stops if a layer with a wider space has no
named wire. Power straps, cell shapes and vias keep the kit's 0.42 um.

The density of each layer falls in steps as the space grows, because the
fill boxes are 1 to 5 um and the free channels between wires lie on the
track pitch. Trial fills, each timed at the slow corner with the flow's
extraction, gave:

================================  ======  ======  ======  ======  ==========
Signal space, Metal2 to 5 (um)    Metal2  Metal3  Metal4  Metal5  Setup slow
================================  ======  ======  ======  ======  ==========
0.42 on all (release)             37.9%   37.3%   45.3%   40.3%   -0.038
0.8 on all                        32.6%   31.7%   39.0%   35.4%   +0.022
1.2 on all                        27.5%   28.3%   34.5%   32.2%   +0.047
0.55, 0.5, 1.05, 0.75             36.8%   35.4%   36.2%   35.9%   +0.021
0.42, 0.42, 1.05, 0.75            37.9%   37.3%   36.2%   35.9%   +0.013
0.55, 0.42, 0.95, 0.72 (chosen)   36.8%   37.3%   37.3%   36.1%   +0.012
================================  ======  ======  ======  ======  ==========

Even 1.2 um on every layer, far below the density minima, recovers less
than half of the 0.2 ns. The rest comes from fill above and below the wires,
which a space on the wire's own layer cannot reach. Metal4 and Metal5 give
most of what can be had. The chosen spaces are the widest that leave each
layer a point or more above the kit's minima (``M1.j`` and ``Mn.j`` 35%
global, ``MnFil.h`` 25% in any 800 um window, ``TM1.c`` 25%). Metal3 stays
at 0.42 um, since 0.45 um already takes it to 35.8%.

Densities of the refilled GDS, by ``scripts/fill_density.py``, with 800 um
windows at a 400 um step and a last row and column flush with the top and
right edges (15 windows):

==========  ========  ========  ===================  ==============
Layer       Global    Margin    Windows              Window margin
==========  ========  ========  ===================  ==============
Metal1      47.51%    +12.51    45.8 to 49.2%        +20.8
Metal2      36.82%    +1.82     31.3 to 38.4%        +6.3
Metal3      37.33%    +2.33     31.6 to 40.0%        +6.6
Metal4      37.30%    +2.30     26.4 to 41.3%        +1.4
Metal5      36.09%    +1.09     27.0 to 46.2%        +2.0
TopMetal1   33.85%    +8.85     not a window rule
==========  ========  ========  ===================  ==============

The release fill had 2.3 to 12.5 points of global margin and 6.2 or more
in the windows. Metal5's global density and Metal4's worst window are now
the tightest. Any change of routing must be filled and measured again.

How the figures were made
-------------------------

The refilled GDS was made from the release GDS with its fill removed,
which is the merged GDS that the GDS rule fills. The unchanged script
reproduced the release fill box for box from it. The trial rows above refill
only Metal2 to Metal5 and take Metal1 and TopMetal1 from the release fill.
The figures come from ``scripts/fill_timing.mk`` (targets ``fill-timing``
and ``fill-density``) with ``FLOW_RESULTS`` on the release build's flow
folder, ``FILL_SIGNOFF_RUN`` on its sign-off run and ``FILL_GDS`` on the
release or the refilled GDS. The sign-off extractor's rows set
``FILL_EXTRACTOR`` to ``openroad -no_init -no_splash -threads 1 -exit`` and
``FILL_LAYOUT`` to ``11_final.def``. The extraction then takes 110 s.

A bad input stops each step. ``fill_boxes.py`` on a GDS without fill stops
with ``no fill on Metal1 (8/22)``, ``fill_extract.tcl`` stops on a missing
box list or an unknown layer, ``fill_coupling.py`` stops where the fill adds
no capacitance, and ``metal_fill.py`` stops on a layout without net names.

Release 1.1
-----------

The release 1.1 run (record *Release 1.1 run*) filled its layout with the
timing-aware fill in the flow's GDS rule, and ``make design-figures`` timed
it with this method on that layout. Its routed stages aim at 0.25 ns of
setup slack at max RC, to leave room for the fill. The fill there has
506,162 boxes on Metal1 to TopMetal1 (Metal2 130,416, Metal4 84,407, Metal5
80,799) and adds 10.9% to the nets' capacitance (679.3 to 753.5 pF), 17.2%
on the 1,238 clock nets. The largest gain is on the input ``strip_u_energy[5]``
(+108 fF), one of the five nets routed round the gain memories.

===============================  ========  ==========
Slack (ns), flow's extraction    No fill   With fill
===============================  ========  ==========
Setup WNS, functional, slow      +0.354    +0.169
Hold WNS, functional, fast       +0.092    +0.102
Setup WNS, shift, slow           +3.261    +2.994
Hold WNS, shift, fast            +0.092    +0.102
===============================  ========  ==========

TNS is 0 in every case. With the fill taken as grounded metal, the block
keeps 0.169 ns of setup and 0.102 ns of hold, so the fill's keep-outs were
left as they are. The sign-off command's density run of the same GDS
passed every density rule but TopMetal2's (record *Metal fill and density
rules*), which settles the two points below on the refilled GDS of release
1.0.

Not checked
-----------

- The floating fill was not extracted as floating. The figures are upper
  bounds, and the real loss is smaller by an amount not measured here.
- The refilled GDS has not been through the kit's DRC deck or the sign-off
  command's DRC. Its boxes keep at least the old spaces, so the filler
  rules should hold, but only the densities were measured.
- The new fill has not been made by the GDS rule of a full flow run. The
  next full run will make it, and the sign-off DRC of the filled GDS will
  check its density.
- The typical corner was not timed, and the hand-off views still carry no
  fill.
- The sign-off command's slack does not include the fill. The +0.012 ns at
  the slow corner is thin and rests on the flow's extraction.
