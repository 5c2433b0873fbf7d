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

The release 1.2 layout, 2170 x 1356 um, drawn by `scripts/layout_picture.py`
from its final DEF: gain memories stacked north-west above their logic
channels, attenuation memories along the south edge at the east end, and
the standard cells coloured by the unit whose registers they serve. The
TopMetal1 supply straps and the fill are left out of the picture.

## Release 1.2

Release 1.2 is the block at commit de395dd, and the commits after it change
only run records and documents. It is release 1.1 (commit d4472b1) with one
functional change made by an ECO on release 1.1's routed layout: the BIST
select of the SRAMs no longer rises at the edge where a macro samples a
register port table access, an access that release 1.1 completed with a
result that the SRAM datasheet does not guarantee (specification, section
*Table accesses next to the BIST select*). A whole `make signoff` from a
clean clone with an empty `build/` and an empty HOME (run record *Release
1.2 run*) rebuilt release 1.1 from the released RTL, found its final DEF
byte for byte the release 1.1 run's, applied the ECO and took 70
minutes: **SIGNOFF PASS**. All 29 checks of the sign-off command passed,
frozen among them, and lock, rebuilt, levels, faults and record had nothing
to judge in the clone. The block is signed off. The filled configuration's
DRC left only TM2.c open, which belongs to the chip and is on the pending
list.

The project's own checks passed, except the read-back of the hand-off views
(`make check-views`), which still fails on the five strip inputs of release
1.1. Their nets were routed 2.2 to 2.7 mm round the gain memories, and their
Liberty input arcs differ from the block's own timing by up to 164 ps
at the slow corner. Every other port of both models passes within 20 ps.
This and the sign-off command's extraction of wide wires are on the pending
list (`signoff/pending`) with their figures. The release notes
(`doc/release_notes.rst`) give what changed from release to release.

## Targets and results

Every figure below is from the release 1.2 run, on the layout that `make
signoff` builds at commit de395dd, unless the source says otherwise.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Window rate | one every 9 cycles | 9 cycles | bench `test=workload` |
| Latency, last strip word to last cluster word | at most 37 cycles, identical | 34 cycles, every window, RTL and both netlists | bench, gatesim |
| clk_trig and clk_cfg setup, functional, slow corner | no violation | +0.412 ns | sign-off slack |
| Hold, both modes, fast corner | no violation | +0.093 ns | sign-off slack |
| Scan shift at 25 MHz, setup, slow corner | no violation | +3.326 ns | sign-off slack |
| Port budgets (strip 3.2 ns in, cluster 3.6 ns out, register port 20 ns) | met | met | sign-off slack, clocks |
| Static IR drop | under 3% per rail | 0.053% (0.64 mV) at the assumed 150 um chip grid | sign-off ir |
| DRC, LVS, router, antennas | clean | clean, clean, 0, 0 | sign-off drc, lvs, routing, antenna |
| Density of the filled layers | the kit's minima | Activ 36.65%, Metal1 to Metal5 36.25 to 47.42%, TopMetal1 33.85%; TopMetal2 is the chip's | `signoff/macroom_ecf_filled.toml`, drc |
| Die area, frozen outline | at most 2,942,520 um2 | 2,942,520 um2 | sign-off goals |
| SRAM clock offset | 0 to 300 ps early | 144 to 249 ps slow, 61 to 109 ps fast | `make check-clocks` |
| No TopMetal2 shape, feed points at the assumed chip straps | none, all | none, 252 a rail | `make check-topmetal2 check-feed-points` |
| Scan chains | 8, shifting | 7 x 1081 to 1085 and 1 x 96 flops, all shift | `make scan-shift` |
| No unknown control output after reset | none | none, RTL and netlist | `make reset-4state` |
| Hand-off views match the block | LEF, ports, clocks, port slacks within 20 ps | all but five strip inputs, up to 164 ps slow and 63 ps fast | `make check-views` |
| Crosstalk on the reset and scan enable trees | under the inputs' noise margin | every net under, worst 0.508 V against 0.554 V (fast corner, flow's extraction) | `make control-noise` |
| Setup with the metal fill extracted | no violation | +0.166 ns setup slow, +0.106 ns hold fast (flow's extraction, fill grounded) | `make fill-timing` |
| Power, typical corner, workload | none set | 65.6 mW | sign-off power |
| ECO held to release 1.1's layout | ports, pins, outline, placement, clock tree, TopMetal1 unchanged | unchanged; 10 cells added, 4 removed, 0 moved, 39 nets rerouted | sign-off frozen, goals |
| Table access next to a BIST select change | refused with no effect, or completed with a guaranteed result | every edge from E - 2 to E + 3, rising and falling, on RTL and both netlists | bench `test=bist_table`, gatesim |
| Cells | about 33,000 planned | 71,118 synthesized from the release 1.2 RTL at P = 3 (planned size corrected); the layout is release 1.1's 71,083 with 10 cells added and 4 removed by the ECO | run record *Trial synthesis and the choice of P*, sign-off size and frozen |
| Starting utilization | 52% | 52.0%; 57.3% after placement, trees, repair and ECO | run record *Trial placement*, sign-off placement |

## What is closed and what is open

Closed: the specification, the interface and integration notes, the review
table (`doc/`), the reference model and its cases, the RTL at full size and
frozen apart from the release 1.2 fix, the testbench with eleven runs at 100%
line and branch coverage and an SRAM model that keeps the datasheet's rule on
the BIST select, the
constraints for both modes, and the flow from synthesis through floorplan,
scan, placement with register cloning from placed timing, clock trees,
reset and scan enable trees held to a crosstalk bound, routing, a scripted
ECO stage timed at max and min RC, filler cells, timing-aware metal fill,
GDS and the hand-off views (GDS, LEF, slow and fast Liberty, netlist, SPEF
of each corner, SDC), and a scripted functional ECO on the routed database
(`flow/eco_patch.tcl`), which `make` applies to release 1.1 as `make base`
rebuilds it. The block's sign-off runs every check of the sign-off
command except the kit's density rules, which a second configuration,
`signoff/macroom_ecf_filled.toml`, runs on the same filled GDS (run record
*Metal fill and density rules*).

Open, each with its record:

* The sign-off command's extraction takes the double-width clock trunks at
  the default width and gives every net 3.5% less wire capacitance than the
  flow's extraction, from which the hand-off models are written. Its slack
  figures rest on the lighter extraction. The block's own timing on the
  flow's extraction meets timing too (release 1.2: +0.332 ns setup at the slow
  corner, +0.101 ns hold at the fast one). Tried again at release 1.2 with the
  same sign-off command (1.6d): unchanged.
  Pending list, `tool:` row; run record *Extraction of the wide clock
  trunks*.
* Five strip inputs (`strip_u_energy[5]`, `strip_u_valid` and
  `strip_v_energy[15]`, `[19]`, `[21]`) were routed 2.2 to 2.7 mm round the
  gain memories, because the channel between the west edge and the memory
  stack was full in global routing. Their nets carry up to 429 fF, and the
  Liberty models' input arcs for them differ from the block's own timing by
  up to 164 ps at the slow corner, so `make check-views` fails on them. The
  ports keep 0.99 ns of hold and 0.81 ns of setup slack. A trial with the
  channel's full Metal2 capacity in global routing routed them straight and
  passed the check, but led a clock leaf that spans gain V 2.4 mm round it
  (400 ps edge, sign-off FAIL), so it was not kept. Pending list; run record
  *Release 1.1 run*.
* The fill's effect on timing is a bound with the fill taken as grounded,
  and the fill keeps only 1.2 to 2.7 points above the density minima of
  Metal2, Metal4 and Metal5 (run record *Metal fill in the timing*).
* The SRAM clock offsets are set by the tree stage, but an ECO guard still
  delays memories whose routed clock came out too early (two attenuation
  memories, 0.273 and 0.297 ns, in release 1.1). Run record *Closure of the
  clock, reset and scan enable trees*.
* The crosstalk bound counts every aggressor as switching together and
  takes a DC noise margin. It is a design estimate, not a sign-off check
  (run record *Crosstalk noise on the reset and scan enable trees*).

Left for later work, and listed in the release notes: the cell count is
more than twice the customer's planned 33,000 (the specification corrects
it); the IR figures rest on the chip TopMetal2 grid that the integration
notes assume, with the drop of sparser grids bounded in the run record *IR
drop at sparser chip grids*; a `bist_en` pulse of a single cycle in the
cycle that decodes a table request leaves that access unguaranteed, which
the BIST port's rules exclude (specification, section Known limitation); the
models have no recovery or removal arcs on the resets.

Two mutants survive, and the mutant check passes with them. The first stage
of the front end's clk_trig reset synchronizer left without reset only lets
`cfg_ack` rise a cycle sooner after a clk_cfg reset, whose timing is free.
Inverting bit 2 of the staged address in the upper bound of the
writable-register decode (`rtl/cfg_regs.sv`, line 171) changes nothing,
because a four-bit address is at most 7 exactly when bit 3 is clear, so that
mutant is equivalent and no test can catch it (run record *Surviving mutant
in the SUM_TOLERANCE compare*).

## Using it

The test command, which `.ci/run` calls and CI runs on every landing:

    make ci

`make signoff` rebuilds everything from a clean checkout to the filled GDS
and the views, runs the sign-off command on the block and the density rules
on the filled GDS side by side, then the project's own checks and the design
figures (`make design-figures`: crosstalk bound, extraction comparison,
timing with the fill and the change of the views since release 1.1), in
about 70 minutes. The layout is release 1.1's with the ECO:
`make base` rebuilds release 1.1 from the RTL with `eco/bist_select_hold.patch`
reversed and checks its final DEF against `eco/release_1_1.sha256`, and
`make base-release` adds its GDS and views. `SIGNOFF_FLAGS=--record` has the sign-off command write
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
`make check-views`, `make control-noise`, `make compare-extraction`,
`make fill-timing`, `make fill-density`, `make views-change`,
`make bench-release-1-1` (the new bench run must fail on release 1.1's RTL),
`make select-mutants`.
