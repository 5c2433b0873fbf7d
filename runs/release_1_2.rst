Release 1.2 run
===============

Release 1.2 is release 1.1's routed layout with one functional ECO: the
BIST select register no longer rises at the edge where a macro samples a
table access (specification, section Table accesses next to the BIST
select). The layout was changed by the scripted ECO stage, not by a new run
of the flow. This record is of a whole ``make signoff SIGNOFF_FLAGS=--record``
from a clean clone of de395dd, with ``build/`` linked to an empty folder, no
shared folder beside the clone and an empty HOME. It took 4,226 s (70 minutes)
and gave SIGNOFF PASS for the block: all 29 checks passed, frozen among
them, and lock, rebuilt, levels, faults and record had nothing to judge in
the clone. The filled configuration's DRC left only TM2.c open, as in
release 1.1 (pending list). ``make signoff`` ended with exit 2 because the
own check of the views failed, as in release 1.1 (below).

Base
----

``make base`` copies ``rtl/`` to ``build/base/rtl``, reverses
``eco/bist_select_hold.patch`` there and runs the released synthesis and
flow on it (synthesis, floorplan, placement, trees, routing, routing ECO and
final stage, unchanged since release 1.1). Its final DEF matched release
1.1's checksum (``eco/release_1_1.sha256``, taken from the release 1.1 run):

::

    cd build/base/flow && sha256sum -c .../eco/release_1_1.sha256
    11_final.def: OK

The synthesized netlist of the reversed RTL was also byte for byte the
release 1.1 netlist in a trial before this run.

The patch
---------

A proof of the base netlist against the netlist of the fixed RTL, with the
registers paired by name, found one compare point that differs, the next
state of ``u_bist_if.bist_active`` (the select of all six macros). Its cone
in the new netlist has five cells and six leaves:

=====================================  ==============================================
Leaf                                   Copy connected in the database
=====================================  ==============================================
``bist_en``                            ``net138``, the port's input buffer
``u_bist_if.bist_active`` (Q)          the register's own output
``u_cfg_regs.state[0]``, ``[1]`` (Q)   the registers' outputs
``u_cfg_regs.state[2]`` (Q)            ``eco_split_net_0``, behind a new buffer
``u_sync_reset_trig.rst_out`` (Q)      ``net9465``, the copy behind the reset's buffers and inverter pairs nearest the new gate
=====================================  ==============================================

``state[2]`` already drove eight loads, the Liberty fanout limit, so a new
buffer (``eco_split_0``) took over its load nearest the cone
(``_091486_``) and drives the new NAND too. A trial without it failed
sign-off's fanout check at every corner.

=================  ==================  =================================================
Cell               Master              Place (um)
=================  ==================  =================================================
``eco_085792``     ``sg13g2_nor2_1``   879.84, 1258.74, beside the select register
``eco_085791``     ``sg13g2_o21ai_1``  879.84, 1266.30
``eco_085790``     ``sg13g2_nand3_1``  498.72, 483.84, beside the state register
``eco_063849``     ``sg13g2_inv_1``    486.72, 476.28
``eco_063850``     ``sg13g2_inv_1``    492.00, 483.84
``eco_split_0``    ``sg13g2_buf_2``    493.92, 483.84
``eco_repeater_0`` ``sg13g2_buf_4``    625.92, 744.66
``eco_repeater_1`` ``sg13g2_buf_4``    754.56, 994.14
``eco_hold_0``     ``sg13g2_buf_1``    877.92, 1258.74
``eco_hold_1``     ``sg13g2_buf_1``    877.92, 1266.30
=================  ==================  =================================================

Each cell stands in the fillers nearest the median of what it connects to,
so the decode of the state sits beside ``cfg_regs`` and the gates that take
``bist_en`` beside the select register at the north edge. The one net
between them, 1,164 um, got two repeaters. On the wires estimated from the
placement the select's hold slack at the fast corner was +0.091 ns, under
the 0.13 ns that the stage aims at (hold margin 0.1 ns and 0.03 ns for the
estimate), and two hold buffers in front of its D pin brought it to
+0.167 ns. The old cone, three hold buffers and an AND gate
(``hold16309``, ``hold16010``, ``hold15301``, ``_085301_``), was left
without loads and removed. The patch added no flip-flop, so the scan
chains are release 1.1's (7 x 1081 to 1085 and 1 x 96) and no register
joined the clock tree.

Of the fillers, 12 were taken out for the new cells and the sites that they
or the removed cells left were filled again. The router rerouted the 17
nets that the patch touched (seven of them old: the select's output, the
three state outputs, ``net138``, ``net4772`` and ``net9465``) and, by
sign-off's count, 22 more of their neighbours.

Time
----

Wall time in this run:

==========================================  ==========
Step                                        Wall (s)
==========================================  ==========
Release 1.1 flow, floorplan to final stage  202
Proof of the two netlists                   2
Cone extraction                             under 1
ECO stage (patch, route, checks, timing)    30
Final stage on the patched layout           14
==========================================  ==========

The synthesis, GDS merge, metal fill and views follow in both cases and
take the same time.

Frozen figures
--------------

Sign-off compares the final layout with the base's final DEF (``[frozen]``
in ``signoff/macroom_ecf.toml``), keeping ports, pins, pin order, outline,
placement, clock tree and TopMetal1. The four removed cells are listed under
``except`` with their reason. Fillers are not compared.

==================  ============  ============================================
Item                Result        Figure
==================  ============  ============================================
ports, pins         pass          0 changes each
pin_order, outline  pass          0 changes each
placement           pass          0 changes; the four listed removals allowed
clock_tree          pass          0 changes
layer/TopMetal1     pass          0 changes
goals               pass          cells_added 10 (at most 10), cells_removed 4
                                  (4), cells_moved 0 (0), nets_rerouted 39 (40)
==================  ============  ============================================

cells_resized was 0. Of the 39 rerouted nets, 17 are the patch's and the
other 22 are neighbours that the router moved.

Timing
------

Slack in ns from sign-off, release 1.1 against this run:

==========================  ===========  ===========
Mode, corner, check         Release 1.1  Release 1.2
==========================  ===========  ===========
func, slow, setup                +0.433       +0.412
func, slow, hold                 +0.349       +0.349
func, typ, setup                 +2.158       +2.158
func, typ, hold                  +0.184       +0.184
func, fast, setup                +2.887       +2.887
func, fast, hold                 +0.083       +0.093
shift, slow, setup               +3.325       +3.326
shift, slow, hold                +0.296       +0.295
shift, typ, setup                +4.952       +4.952
shift, typ, hold                 +0.184       +0.184
shift, fast, setup               +5.888       +5.888
shift, fast, hold                +0.083       +0.093
==========================  ===========  ===========

TNS is 0 everywhere. Both worst paths are release 1.1's, and both moved
because the router rerouted a neighbour net on them. The worst functional
setup path at the slow corner (``g_view[1].g_lane[0].u_gain_lane.energy[1]``
to ``g_view[1].u_peak_finder.slot_valid[2]``) starts on such a net and lost
21 ps. The worst hold path at the fast corner
(``u_bist_if.ram_bist_din[32]`` to the BIST data pin of gain memory U) runs
through ``net4149``, which gained 9 fF (306 to 315 fF), and gained 10 ps. With the fill extracted as grounded metal (``make
fill-timing``) the functional setup at the slow corner is +0.166 ns on the
flow's extraction, against +0.332 ns without fill (release 1.1: +0.169 and
+0.354 ns), and the hold at the fast corner +0.106 ns with fill and
+0.101 ns without.

The changed pin, on the flow's extraction after the patch:

=================================  ====================  ======  ======================  ======
Cells                              Worst setup from      Slow    Worst hold from         Fast
=================================  ====================  ======  ======================  ======
``eco_085791``, ``eco_085792``,    ``bist_en``           +2.638  ``bist_en``             +0.150
``eco_hold_0``, ``eco_hold_1``
``eco_085790``, repeaters,         ``state[2]``          +4.367  ``state[1]``            +0.784
``eco_split_0``
``eco_063849``, ``eco_063850``     ``state[0]``, ``[1]`` +4.446  ``state[0]``, ``[1]``   +0.784
=================================  ====================  ======  ======================  ======

These come from ``make eco-paths``, which times the final netlist in sta on
the release run's effective constraints and parasitics. Every path ends at
the D pin of ``u_bist_if.bist_active``, except the hold path through
``eco_split_0`` to the register load that it took over
(``u_cfg_regs.bist_hit``, +0.404 ns at the fast corner). On the flow's own
extraction at the end of the ECO stage the D pin had +2.673 ns setup at the
slow corner and +0.131 ns hold at the fast one.

The worst path into the select's D pin at each corner starts at
``bist_en`` and passes its input buffer, ``eco_085791``, ``eco_085792`` and
the two hold buffers.

Views
-----

``make views-change`` built release 1.1's views in the base folder and
compared them with this run's (largest change of any timing table entry of
each port):

=================  ==============  ==============
Port               Slow (ps)       Fast (ps)
=================  ==============  ==============
``bist_en``        78.4            31.6
``clk_trig``       21.4            under 1
``bist_dout[55]``  17.4            5.8
``bist_dout[32]``  11.2            3.4
any other          3.8 or less     2.0 or less
=================  ==============  ==============

The ``bist_en`` change is its hold and setup arcs through the new cone. The
minimum period of ``clk_trig`` follows the 21 ps of the worst setup path,
and the two ``bist_dout`` outputs moved with neighbouring wires that the
router rerouted. The LEF is release 1.1's byte for byte.

Other checks
------------

==========================  =====================================================
Check                       Result
==========================  =====================================================
``make check-clocks``       pass: clk_trig insertion 1.632/1.725/1.878 ns slow,
                            0.737/0.783/0.896 ns fast, SRAM pins 144 to 249 and
                            61 to 109 ps early, as release 1.1
``make check-topmetal2``    pass
``make check-feed-points``  pass, 252 points a rail
``make scan-shift``         pass on the final netlist, chains unchanged
``make reset-4state``       pass, RTL and synthesized netlist
``make check-macro-flops``  pass, 784 flops
``make check-views``        FAIL, 28 items: the five strip inputs of release 1.1,
                            up to 163.9 ps slow and 62.8 ps fast, as before
                            (pending list)
``make control-noise``      no net over its margin at any corner on either
                            extraction; worst 0.508 V against 0.554 V
``make compare-extraction`` sign-off's extractor unchanged (pending list,
                            ``tool:`` row)
==========================  =====================================================

The frozen, equivalence (files.synth is the synthesized release 1.2 RTL) and
RTL checks passed, as did the bench, coverage (100% lines and branches),
mutants (28 of 30 and 20 of 20 in control logic) and the gate-level check of
all eleven runs on both netlists from four starts.
