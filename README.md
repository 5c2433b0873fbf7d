# macroom-ecf

macroom-ecf is the three-view strip cluster finder of a calorimeter trigger
ASIC, hardened flat as one block, `macroom_ecf`, on IHP SG13G2 at 125 MHz.
Every 72 ns window it takes 36 strip energies per view (U, V, W), applies
per-strip gains, finds up to three peaks per view with their energy-weighted
centroids, tests every U, V, W peak triplet against a programmed sum window,
keeps the four most energetic clusters, splits shared peaks, corrects each
view's energy for attenuation and sends four 64-bit cluster words at a fixed
latency. Tables live in six SRAM macros, loaded through an asynchronous
register port or tested through a BIST port.

![Release layout](doc/layout.png)

The release layout, 2170 x 1356 um, drawn by `scripts/layout_picture.py`
from its final DEF: gain memories stacked north-west above their logic
channels, attenuation memories along the south edge at the east end, and
the standard cells coloured by the unit whose registers they serve. The
TopMetal1 supply straps and the fill are left out of the picture.

## Release 1.0

Release 1.0 is the block at commit 6415812 and the documents and run
records that follow it, which change no design or flow input. The release
notes (`doc/release_notes.rst`) give its contents and known limitations.

The release is **not signed off**. A whole `make signoff` from a clean
clone (run record *Release run*) gives SIGNOFF OPEN: every check of the
sign-off command passes except one DRC rule, the kit's minimum TopMetal2
density, which the block cannot meet because it leaves TopMetal2 to the
chip. The project's own checks pass, except the read-back of the Liberty
views, whose slow-corner port slacks miss the block's own timing by up to
68 ps. Both are on the pending list
(`signoff/pending`) with their figures.

## Targets and results

Every figure below is from the release run on the layout that `make
signoff` builds at commit 6415812, unless the source says otherwise.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Window rate | one every 9 cycles | 9 cycles | bench `test=workload` |
| Latency, last strip word to last cluster word | at most 37 cycles, identical | 34 cycles, every window, RTL and both netlists | bench, gatesim |
| clk_trig and clk_cfg setup, functional, slow corner | no violation | +0.220 ns | sign-off slack |
| Hold, both modes, fast corner | no violation | +0.103 ns | sign-off slack |
| Scan shift at 25 MHz, setup, slow corner | no violation | +2.249 ns | sign-off slack |
| Port budgets (strip 3.2 ns in, cluster 3.6 ns out, register port 20 ns) | met | met | sign-off slack, clocks |
| Static IR drop | under 3% per rail | 0.045% (0.54 mV) at the assumed 150 um chip grid | sign-off ir |
| DRC, LVS, router, antennas | clean | TopMetal2 density open, clean, 0, 0 | sign-off drc, lvs, routing, antenna |
| Die area, frozen outline | at most 2,942,520 um2 | 2,942,520 um2 | sign-off goals |
| SRAM clock offset | 0 to 300 ps early | 170 to 248 ps slow, 66 to 104 ps fast | `make check-clocks` |
| No TopMetal2 shape, feed points at the assumed chip straps | none, all | none, 252 a rail | `make check-topmetal2 check-feed-points` |
| Scan chains | 8, shifting | 7 x 1082 to 1085 and 1 x 96 flops, all shift | `make scan-shift` |
| No unknown control output after reset | none | none, RTL and netlist | `make reset-4state` |
| Hand-off views match the block | LEF, ports, clocks, port slacks within 20 ps | LEF, ports, clocks and fast corner pass; slow corner -68 to +54 ps | `make check-views` (after the release run) |
| Power, typical corner, workload | none set | 65.4 mW | sign-off power |
| Cells | about 33,000 planned | 71,083 synthesized at P = 3 (planned size corrected) | run record *Trial synthesis and the choice of P* |
| Starting utilization | 52% | 52.0%; 56.6% after placement, trees, repair and ECO | run record *Trial placement*, sign-off placement |

## What is closed and what is open

Closed: the specification, the interface and integration notes, the review
table (`doc/`), the reference model and its cases, the RTL at full size and
frozen, the testbench with ten runs at 100% line and branch coverage, the
constraints for both modes, and the flow from synthesis through floorplan,
scan, placement with register cloning, clock trees with non-default rules
on their trunks and on the upper levels of the reset and scan enable trees,
routing, a scripted ECO stage, filler cells, metal fill, GDS and the
hand-off views (GDS, LEF, slow and fast Liberty, netlist, SPEF of each
corner, SDC).

Open, each with its record:

* The kit's minimum TopMetal2 density (TM2.c, 25%) fails in the block,
  whose TopMetal2 is empty for the chip. It stands on the pending list, and
  the integration notes ask the chip to fill TopMetal2 over the block.
* The Liberty models' delay arcs carry no on-chip variation. In the
  release run `make check-views` found output slacks up to 0.24 ns better
  than the block's own timing at the slow corner. The check now derates the
  block's delay arcs by 5%, as the integration notes ask the chip to do, and
  on the same views finds the fast corner within 22 ps and the slow corner
  at -68 to +54 ps, against a tolerance of 20 ps, because the flow's
  extraction gives the wires more capacitance than the sign-off's. The
  models have no recovery or removal arcs on the resets either. Pending
  list; run record *Hand-off views read back*.
* Coupling on the reset tree: ten first-level reset nets, on the default
  routing rule, still read up to 0.72 of the supply in the router's repair
  estimate (19 nets, 0.73, before the closure). Run record *Closure of the
  clock, reset and scan enable trees*.
* The timing is extracted from the routed layout without the metal fill,
  so the fill's coupling is in no slack figure (run record *Metal fill and
  density rules*).
* The SRAM clock offsets are set by the tree stage, but an ECO guard still
  delays one memory whose routed clock came out 0.290 ns early, because the
  tree stage's estimate misses by up to 0.11 ns. Same record.

Left for later work, and listed in the release notes: the cell count is
more than twice the customer's planned 33,000 (the specification corrects
it); the IR figures rest on the chip TopMetal2 grid that the integration
notes assume, with the drop of sparser grids bounded in the run record *IR
drop at sparser chip grids*; a table access one cycle before `bist_en`
rises is not refused (specification, section Known limitation).

Two mutants survive, and the mutant check passes with them. The first stage
of the front end's clk_trig reset synchronizer left without reset only lets
`cfg_ack` rise a cycle sooner after a clk_cfg reset, whose timing is free.
Inverting bit 2 of the staged address in the upper bound of the
writable-register decode (`rtl/cfg_regs.sv`, line 170) changes nothing,
because a four-bit address is at most 7 exactly when bit 3 is clear, so that
mutant is equivalent and no test can catch it (run record *Surviving mutant
in the SUM_TOLERANCE compare*).

## Using it

The test command, which `.ci/run` calls and CI runs on every landing:

    make ci

`make signoff` rebuilds everything from a clean checkout to the filled GDS
and the views, and runs the sign-off command and the project's own checks,
in about 46 minutes. `SIGNOFF_FLAGS=--record` has the sign-off command write
runs/signoff.csv. It needs, besides GNU make and Python 3: the `signoff`
command of this machine (the project's sign-off), Verilator, KLayout and its
Python module (`$PYTHON_EXE`), the static timer `sta` of OpenSTA, the
synthesis, layout, equivalence and four-state simulation tools named in
`tools/README.rst`, OpenROAD, and the IHP SG13G2 kit under `$PDK_ROOT` with
the IHP platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `tools/` holds
everything that names a tool.

Other targets: `make synth`, `make place`, `make final`, `make views`,
`make bench`, `make equivalence`, `make early`, `make own-checks`,
`make scan-shift`, `make reset-4state`, `make check-macro-flops`,
`make check-views`.
