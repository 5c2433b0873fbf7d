=================================
macroom-ecf release 1.0 notes
=================================

Release 1.0 hands the strip cluster finder ``macroom_ecf`` to chip
integration as a hard block on IHP SG13G2 at 125 MHz. It is the design at
commit 6415812. The commits after it change only documents and run records.

The release is not signed off. A whole ``make signoff`` from a clean clone
gives SIGNOFF OPEN, with one DRC rule open, and one own check fails. Both
are on the pending list of the sign-off configuration and are described
below.

Contents
========

* RTL of the block at P = 3 peaks a view, frozen, with its specification,
  interface and integration notes, the review table and a reference model
  with its test cases.
* A self-checking testbench with ten runs, 100% line and branch coverage,
  run on the RTL and on the synthesized and final netlists.
* Constraints for the functional and the scan shift mode.
* The flow from synthesis to the filled GDS, with scan chains, register
  cloning, clock trees, routing and a scripted ECO stage, and the hand-off
  views: GDS, LEF, slow and fast Liberty, netlist, nominal and per-corner
  SPEF, and SDC.
* The project's own checks: SRAM clock offsets, TopMetal2, feed points,
  scan shift, four-state reset, SRAM pin flops and the read-back of the
  views.

Figures
=======

From the release run, at the slow corner for setup and the fast corner for
hold unless stated:

==========================================  ==================================
Figure                                      Release 1.0
==========================================  ==================================
Setup, functional                           +0.220 ns
Setup, scan shift at 25 MHz                 +2.249 ns
Hold, both modes                            +0.103 ns
Latency, window rate                        34 cycles, one window in 9 cycles
Power, typical corner, workload             65.4 mW
Static IR drop, 150 um chip grid            0.045% (0.54 mV)
SRAM clock offset, slow and fast            170 to 248 ps, 66 to 104 ps early
Die, utilization                            2170 x 1356 um, 56.6%
Cells synthesized                           71,083
Scan chains                                 7 of 1,082 to 1,085 flops, 1 of 96
==========================================  ==================================

Known limitations and open points
=================================

TopMetal2 density
   The kit requires at least 25% TopMetal2 density, and the block has none,
   because TopMetal2 over the block is left to the chip's power straps and
   fill. The sign-off DRC fails this one rule (TM2.c). You must fill
   TopMetal2 over the block at the chip level.

Liberty models
   The timing models' setup and hold checks carry the block's on-chip
   variation and their delay arcs do not, so derate the block's delay arcs
   by your OCV. With 5%, a top that uses the models alone reads the block's
   port slacks within 22 ps at the fast corner, and 68 ps pessimistic to
   54 ps optimistic at the slow corner, because the flow's extraction gives
   the wires more capacitance than the sign-off's. The models have no
   recovery or removal arcs on the resets.

Coupling on the reset tree
   Ten first-level nets of the clk_trig reset tree still read up to 0.72 of
   the supply in the router's estimate of what switching neighbours could do.
   Their double-spacing rule was taken off, because it pushed a clock leaf
   in the gain memory channels 1.5 mm round the memories. No crosstalk
   analysis was run.

SRAM clock offsets
   The tree stage sets the offsets, but its estimate misses the routed
   arrival by up to 0.11 ns, and an ECO guard still delays one memory whose
   routed clock came out too early.

Fill and timing
   The timing of the block is extracted from its routed layout, which has
   no fill, so the coupling of the fill to the signal wires (at the kit's
   minimum spacing of 0.42 um) is not in any slack figure. Metal2, Metal3
   and Activ are 1.5 to 3.0 points above their minimum global density.

Cell count
   The block has 71,083 cells against the customer's planned 33,000, at the
   same function. The specification corrects the planned size.

BIST select
   A table access that the SRAMs sample one cycle before ``bist_en`` rises
   is not refused, although the SRAM datasheet forbids it. Windows next to
   the change are discarded, and the integration notes ask you to keep the
   BIST strobes low around each change of ``bist_en``.

Chip power grid
   The IR figure assumes a chip TopMetal2 grid at 150 um for each net. The
   drop was also run at sparser grids, and stayed under 0.91% down to one
   strap a net at the south edge with TopVia2 arrays on every fourth
   TopMetal1 strap. The chip's own drop adds to it.

Surviving mutants
   Two of 30 mutants survive, and the mutant check passes. One leaves the
   first stage of a reset synchronizer without reset, which only lets
   ``cfg_ack`` rise a cycle sooner after a clk_cfg reset. The other is
   equivalent to the design, so no test can catch it.
