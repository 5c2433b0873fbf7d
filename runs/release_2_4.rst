Release 2.4 run
===============

Release 2.4 is a layout change of release 2.3 (48500a8) for three faults
found after its hand-off: a BIST access at the second edge of a ``clk_trig``
reset was spoiled, the scan shift constraints gave the resets no time
outside the block, and two qualified crossings carried untrue reasons. The
RTL changes in ``bist_if`` alone, the reset tree's source and the reset pins'
path change in the clock tree stage, and the shift constraints and the
sign-off configuration change as below. The results, the latency of 34
cycles, the window rate and the abstract (outline, pins with their shapes
and order, supply straps) are release 2.3's. The layout is a new run of the
whole flow, not an ECO, so no ECO script or patch belongs to this release.

The release run, a whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of 4195b63 with ``build/`` linked to an empty folder, no shared folder
beside the clone and an empty HOME, took 7,931 s (132 minutes, with a CI
run of the same tree beside it) and gave SIGNOFF PASS for the block: 29
checks passed, frozen among them
(ports, pins, pin order and outline against release 2.2's final DEF, which
release 2.3 kept, 0 changes each), and lock, rebuilt, levels, faults and
record had nothing to judge in the clone. ``make release-2-2`` rebuilt
9539ff7 in that run, and its final DEF matched the committed checksum. The
filled configuration's DRC failed only TM2.c, which belongs to the chip and
stays pending. ``make signoff`` ended with exit 2, for two of the project's
own checks. ``make check-routes`` failed on two strip input routes (below),
a real miss that is on the pending list. ``make unit-regions`` stopped on
``_009866__tree_source_buffer``, an instance of no kind that its name
pattern knew, so the workload power after it did not run either. Commit
9d8c5d1 adds the source buffer to the pattern, and both were then run in the
release clone at that commit on the release run's layout, which they only
read.

BIST access at the second edge of a reset
------------------------------------------

The synchronously asserted reset copy (``rst_sync``) cleared the BIST select
(``bist_active``, every macro's ``A_BIST_EN``) and the strobe pin flops at
the same edge, the third of the reset. An access that the port took at the
second edge stood on the macro pins at the third edge, and the select
changed right after that sample edge. The SRAM models that sign-off names
(``tb/sram_models.sv``) follow the datasheet's rule on the select and spoil
such an access: the word read back was the inverse of the word written, at
every memory and at P = 3 and 5.

``bist_if`` now registers ``rst_sync`` once more (``reset_seen``) and clears
the select only where both are high, so the strobes clear at the third edge
and the select at the fourth. No access that the port takes is then at a
macro at the edge at which the reset moves the select, or at the edge
after. The release of the reset is unchanged: the select rises at the edge
that ends the first cycle out of reset if ``bist_en`` is high.

The ``reset_trig`` run of the testbench now writes at the first three edges
of a reset, each in a reset of its own (120 to 160 ns long, falling 3 ns
after an edge, with the select high for six cycles before), and reads each
word back through the register port after the release and again through the
BIST port. Before the change, seed 1:

.. code-block:: text

   reset_trig: ERROR read of attenuation V word 508 after a BIST write at edge 2 of a clk_trig reset (23fc): expected data 1b9fa180 error 0, seen data e4605e7f error 0
   reset_trig: ERROR read of gain W word 60 after a BIST write at edge 2 of a clk_trig reset, bits 31:0 (1278): expected data 7d66d874 error 0, seen data 8299278b error 0
   reset_trig: ERROR read of gain W word 60 after a BIST write at edge 2 of a clk_trig reset, bits 63:32 (1279): expected data 11e2c227 error 0, seen data ee1d3dd8 error 0
   reset_trig: ERROR bist_dout 4 cycles after a read: expected 000000001b9fa180, seen 00000000e4605e7f
   BENCH FAIL

After it, in two-state and four-state simulation:

.. code-block:: text

   reset_trig: BIST write at edge 1 of a clk_trig reset (fall 3.000 ns after an edge, 144 ns long) taken
   reset_trig: BIST write at edge 3 of a clk_trig reset (fall 3.000 ns after an edge, 136 ns long) not taken
   reset_trig: BIST write at edge 2 of a clk_trig reset (fall 3.000 ns after an edge, 160 ns long) taken
   reset_trig: BIST write at edge 2 of a clk_trig reset (fall 3.000 ns after an edge, 120 ns long) taken
   BENCH PASS

``make lockstep`` against release 2.2 failed on all four seeds with the
change and the comparison unchanged, for two reasons alone: ``A_BIST_EN`` 1
against 0 before the fourth edge of a reset, and table words written at the
second edge, whose contents then showed in cluster words, ``bist_dout`` and
``cfg_rdata``. The comparison now passes this RTL's select high against the
earlier release's low only before the fourth rising edge after
``rst_trig_n`` fell, with the reset still low, and the random BIST traffic
keeps its strobes low in the cycle that ends at the second edge of a reset.
Everything else is compared as before. In CI (4 seeds of 3,000,000 cycles):

======  ===========  ===============  ======================  =====================
Seed    Comparisons  Port mismatches  Later select falls      Accesses held back
======  ===========  ===============  ======================  =====================
1       7,199,969    0                38                      23
2       7,199,973    0                43                      20
3       7,199,975    0                42                      23
4       7,199,970    0                30                      18
======  ===========  ===============  ======================  =====================

``make check-lockstep-select-fault`` (CI) plants a select that falls one
edge late at every fall of ``bist_en`` and requires the lockstep to fail on
it at the select alone: 204 enable mismatches and 0 port mismatches in
200,000 cycles. The same planted select passed a comparison that allowed the
later fall at any time, so the reset condition is what catches it. The
four-state reset check's planted strobe fault was carried onto the changed
lines and still fails on its probe.

Reset budget in scan shift
--------------------------

The shift constraints gave ``rst_trig_n`` and ``rst_cfg_n`` 0.0 ns outside
under the 8.0 ns bound from the reset pins, against the 4.0 ns of every input
in the port budgets, and release 2.3 was closed to that: its worst shift
paths were the reset recovery paths from ``rst_trig_n``, at +2.979 ns. With
4.0 ns they would have missed by about 1.0 ns.

Both resets now have 4.0 ns outside. In test the pins reach every flop's
reset through the bypass, so the bound stays at the functional period of
8.0 ns, but it now counts the clock latency at the flops: the input delay
counts from the clock's mean arrival at the registers (1.5 to 1.8 ns), and
with the latency ignored at the flops alone that arrival was taken off the
reset tree's share a second time. The functional constraints keep the
crossing form, since there the pins reach only the synchronizers.

The reset path itself was slow before the tree. At the clock tree stage,
on a placement of the changed RTL with release 2.3's flow, the path from
``rst_trig_n`` to the latest reset pin ran through a 1x port buffer, a
rebuffer, the 1x bypass mux and five slew buffers that repair had strung
along the first half of the way to the tree's feed buffer: 1.52 ns before
the feed, 3.08 ns in all (placement parasitics, the router's timer). The
tree builder now puts a ``buf_16`` beside a source cell and feeds the tree
from it, and the clock tree stage removes the buffers right behind each
reset pin's port buffer, makes that a ``buf_8`` and gives a bypass mux that
it then drives the 2x size, held from repair. On the same placement (trial
t1, without the mux size) the path fell to 0.52 ns before the feed and 2.36
ns in all. Trial t2 also used ``buf_8`` and ``buf_16`` at the two lowest
tree levels and came to 2.14 ns, but it changed the scan enable tree as
well and was not kept.

On the release run's own placement the clock tree stage of release 2.3's
flow gives 3.27 ns from the pin to the latest reset pin and the new stage
2.78 ns. There the tree is two levels deeper (ten splits at macros against
five), and a 1x slew buffer stood behind the removed rebuffer, so it stays
behind the port buffer and no mux follows the port buffer to be resized:
the stage removes one level of buffers only. The path keeps 0.16 ns in that
buffer and about 0.05 ns in the 1x mux, which a later layout can take back.

Sign-off on the release layout, with 4.0 ns outside both resets:

=========================================  ===========  ===========  ===========
Path (shift mode)                          Slow         Typical      Fast
=========================================  ===========  ===========  ===========
Recovery, ``rst_trig_n`` to a flop         +0.613 ns    +1.700 ns    +2.326 ns
Recovery, ``rst_cfg_n`` to a flop          +2.202 ns    +2.805 ns    +3.146 ns
Setup, ``rst_trig_n`` to a synchronizer    +1.878 ns    +2.544 ns    +2.944 ns
=========================================  ===========  ===========  ===========

The recovery paths from ``rst_trig_n`` are the worst of the shift mode at
every corner.
In the former form, with the latency ignored at the flops, the release
layout misses by about 0.76 ns: -0.755 ns in the router's timer on
sign-off's slow parasitics, which gives +0.570 ns for the form that sign-off
measured at +0.613 ns. Release 2.3 met that form with 0.0 ns outside by
+2.979 ns.

Reasons of the qualified crossings
----------------------------------

The sign-off configuration said that the forwarded write flag, address and
data were held stable from before the request was forwarded, and that the
response data and error were loaded before the acknowledge rose. Neither is
what the RTL does: the hold registers load at the ``clk_cfg`` edge that raises
``fwd_req``, and the response registers in DECODE or RESPOND, whose closing
edge raises ``response_ack``. Both reasons now give the condition that the
crossings rest on: the data is launched with its level, bounded to 8 ns and
first sampled two periods of the receiving clock later, so the bound must
stay under two of those periods (16 ns for ``clk_trig``, 80 ns for
``clk_cfg``). The specification's section Clocking states the same.

Release run
-----------

===========================================  =================  =================
Figure                                       Release 2.3        Release 2.4
===========================================  =================  =================
Setup, slow (functional)                     +0.616 ns          +0.540 ns
Shift, slow (worst path)                     +2.979 ns, 0 ns    +0.613 ns, 4.0 ns
                                             outside            outside
Hold, fast                                   +0.122 ns          +0.111 ns
Power, windows back to back                  56.57 mW           56.89 mW
Power, whole workload                        30.40 mW           30.51 mW
Static IR drop                               0.169%             0.099%
Synthesized cells                            56,998             56,781
Placed cells, utilization                    67,878, 57.3%      67,894, 57.3%
Registers, copies                            5,601, 83          5,602, 79
Scan chains                                  801, 798, 798,     800, 798, 797,
                                             797, 798, 798,     798, 797, 798,
                                             798, 96            797, 96
SRAM clocks early, slow and fast             160-239, 34-87 ps  158-233, 72-87 ps
Crosstalk, worst                             0.453 V            0.352 V
Strip input routes within twice              162 of 162         160 of 162
Nets across the gain rows, U, V, W           5, 39, 53          3, 46, 59
Cells outside their region                   6,092 of 63,408    6,058 of 63,473
===========================================  =================  =================

The own checks of ``make signoff`` passed but ``make check-routes``:
``check-clocks``, the TopMetal2 and feed point checks, ``scan-shift``,
``reset-4state`` on the RTL and the final netlist, ``check-macro-flops``,
``check-views``, ``spare-cells`` and ``check-spare-drop``,
``check-revision`` and ``check-revision-faults`` and ``check-clone-clocks``.
``check-routes`` gave::

   check-routes: strip inputs: 162 ports, 162 measured, 2 failing
   check-routes: worst ratio 2.21 at strip_v_energy[26] (114.4 um routed, 51.8 um distance)
   check-routes:   FAIL strip_v_energy[24]: 107.1 um routed, 51.8 um distance, ratio 2.07
   check-routes:   FAIL strip_v_energy[26]: 114.4 um routed, 51.8 um distance, ratio 2.21
   check-routes: clock nets: 1151 examined, 0 spanning a macro (0 net and macro pairs)

The design figures ran but for the two that the region report's stop held
back: crosstalk on both extractions (no net over its margin, worst the scan
enable root net at 0.352 V against 0.554 V, fast, flow's extraction), the
extraction comparison, fill timing (+0.395 ns setup slow and +0.122 ns hold
fast with the fill grounded, +0.506 ns and +0.113 ns without) and the views
against release 2.2's (LEF size, pins and obstructions unchanged, antenna
figures of 180 pins changed; Liberty arcs of 542 pins changed, the largest
the V strip inputs' setup constraints, 0.97 ns smaller at the slow corner).
``make unit-regions`` and ``make power-workload`` then ran at 9d8c5d1 on the
same layout. ``make band-crossings``, which is not part of ``make
signoff``, ran in the release clone.

The extraction ``tool:`` row was tried again with the same sign-off command:
unchanged in kind (``clknet_0_clk_trig`` 175.68 fF and 1085 ohm against
195.33 fF and 781 ohm in the flow's extraction, 170.06 against 165.90 fF
once narrowed to the default width, default-width nets 1.7% lighter), and the
block on the flow's extraction meets timing (+0.506 ns setup slow, +0.113 ns
hold fast).

The layout is a new run of the whole flow for a one-flop RTL change and a
changed reset tree, and it moved more than the reset tree. The strip input
routes, the nets across the gain memories' rows and the unit regions are
worse than release 2.3's: two strip routes of view V over twice their
distance, 59 nets across view W's rows against the 55 that the strip was
sized for, and 18 units worse than release 2.2 (19 in release 2.3). Routing
is clean and timing is met. No fix was tried for these, and all three are on
the pending list.
