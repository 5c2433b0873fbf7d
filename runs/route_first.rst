First routed layout
===================

The flow was taken past detailed placement for the first time: clock trees
and timing repair, global and detailed routing with antenna repair, an ECO
stage on the routed database, fill, the final layout and the hand-off views.
The run below used the synthesized netlist of 71,089 cells (P = 3), the
committed ``constraints/func.sdc`` and the 2170 x 1356 um outline, with four
threads::

    make place final views FLOW_RESULTS=build/backend/main \
        FLOW_NETLIST=build/backend/main_input/macroom_ecf.v FLOW_SDC=constraints/func.sdc

Results
-------

Slack is in ns, setup and hold at the slow corner (1.08 V, 125 C) and the fast
corner (1.32 V, -40 C, SRAMs at -55 C), from each stage's
``reports/STAGE.slack.rpt``. Stages 8 and 9 time estimated wires, stages 10
and 11 extracted ones.

==================  ====  ======  ======  ======  ======  ======  ====  =======
Stage               Wall  Setup   Hold    Setup   Hold    Router  Ant.  Area
                    (s)   slow    slow    fast    fast    DRC           (um2)
==================  ====  ======  ======  ======  ======  ======  ====  =======
7_detail_place      2     +0.303                                        1525104
8 before repair           +0.187  -0.551  +2.461  -0.258
8_clock_tree        30    +0.540  +0.093  +2.460  +0.090                1550885
9 before repair           -1.387  -0.193  +2.451  -0.166
9_global_route      32    +0.349  +0.215  +2.440  +0.100          2     1559630
10_1_detail_route   30    +0.365  +0.121  +2.864  +0.059  0       0
10_2_eco            13    +0.363  +0.223  +2.864  +0.117  0       0     1564078
11_final            5     +0.363  +0.223  +2.864  +0.117  0       0     1564078
==================  ====  ======  ======  ======  ======  ======  ====  =======

Stage 7 is timed with ideal clocks. TNS was 0 at both corners after every repair. Area counts all cells but
fillers, and is 56% of the core at the end. From detailed placement to the
views the flow took about 2 minutes. The final layout has no slew,
capacitance or fanout violation at either corner, and ``check_wiring`` finds
no fault. The merged GDS has no shape on TopMetal2.

Global routing ends with no overflow on the real track capacity. With the
layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) 850 gcell edges
use more than their adjusted share, by 1,350 tracks in all, and every one of
them still has free tracks. The tightest spot is at the west edge, at
(14, 778) to (43, 806) um, where the strip inputs of view W enter beside the
gain memory. The ECO stage found 0 router violations after it rerouted 1,197
nets around 603 hold buffers.

The 36 antenna violations of the global routes were repaired with diodes,
leaving 2 that only bridges cure. The end of detailed routing cured those and
175 more that the drawn wires showed, so the routed layout has none.

Clock trees
-----------

The trees are built with at most 8 sinks a buffer and a skew bound of
0.15 ns. The root got no buffer distance of its own, because the one that the
kit's notes suggest made the tree far deeper here. These trials ran on the
trial outline:

=================  ======  =============  ========
Buffer distance    Levels  Latency (ns)   Skew (ps)
=================  ======  =============  ========
160 um             27-31   2.12 - 2.20    79
400 um             11-12   1.71 - 1.83    122
none               7-9     1.46 - 1.54    89
=================  ======  =============  ========

On the committed outline `clk_trig` has 1.54 to 1.65 ns of latency over 8 or 9
levels, with 113 ps of skew by the builder and 273 ps by the timer, derates
included. `clk_cfg` has 0.60 to 0.62 ns and 18 ps.

The twelve SRAM clock pins are taken off the clock net before the tree is
built. Each SRAM is then hung on the tree net whose arrival, through a buffer
of its own beside the pins, lands early of the mean register arrival. A tap is
kept only where both corners fall in the window of 0 to 0.3 ns. From
``reports/8_clock_tree.sram_clock.rpt`` (mean 1.579 ns slow, 0.746 ns fast):

======================  ===========  ===========
SRAM                    Early, slow  Early, fast
======================  ===========  ===========
g_atten[0] (U)          0.208        0.079
g_atten[1] (V)          0.212        0.085
g_atten[2] (W)          0.282        0.081
g_view[0] gain (U)      0.242        0.087
g_view[1] gain (V)      0.222        0.075
g_view[2] gain (W)      0.221        0.111
======================  ===========  ===========

An earlier run that checked only the slow corner left attenuation memory V
22 ps late of the mean at the fast corner, which is why both are checked.

Scan enable and reset trees
---------------------------

After placement the repairs had grown `scan_en` and the `clk_trig` reset (the
output of its synchronizer's scan bypass) into long chains. Stage 8 takes out
those repeaters and builds a balanced tree of at most 8 loads a buffer, from
the loads up, with a strong buffer beside the source. The trees are kept out
of the electrical repair, which on a first try strung the new reset tree
into a chain 32 buffers deep again.

==================  =====  ================  ===============  ==========
Net                 Loads  Before            After            Slowest
==================  =====  ================  ===============  ==========
scan_en             7684   1336 cells, 20    1171 buffers, 5
clk_trig reset      6416   1224 cells, 23    1171 buffers, 5  0.86 ns
==================  =====  ================  ===============  ==========

Depth is in buffer levels from the source to the farthest load. The slowest
edge of the reset tree is at the slow corner, against a limit of 2.51 ns.
`scan_en` is held at 0 in the functional constraints, so its edges were not
timed.

Faults met on the way
---------------------

The scan stitch destroyed the tie net of each `scan_out` port with all its
loads, even where the repairs had shared that tie with other constant loads.
On the committed outline this left one inverter input floating, and six
``member[8]`` and ``member[9]`` flops of the peak finders unconstrained, so
detailed placement stopped. The stitch now keeps a tie net that still has
loads.

Global routing first read 1.1 to 1.5 ns worse on setup than the tree stage,
on flop outputs of the strip input stage that cross the die with 0.4 pF and
over 2 ns of slew. The repair on global routes recovered it, and the extracted
layout ends 0.18 ns below the tree stage's figure. In one run the hold repair of
stage 9 was undone by an electrical repair that followed it (-0.352 ns at the
fast corner), so that stage now ends with timing repair, and the ECO stage
cleans up slew and load on extracted wires.

Not checked
-----------

- Only the functional mode was timed. Shift-mode timing, and with it the
  edges of the `scan_en` tree, waits for the sign-off run.
- The extraction rules have one model, so the fast corner was timed with the
  same parasitics as the slow one, not with minimum RC.
- Clock-pin slew at the typical corner was not measured. The largest at a
  register was 84 ps at the slow corner.
- Crosstalk was not judged. The repair estimates that neighbours could move
  the reset tree's top net by 0.71 of the supply, where it runs long beside
  other wires, and no limit covers that.
- No DRC or LVS deck was run on the GDS, and the sign-off command was not run.
