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

The release 1.3 layout, 2170 x 1356 um, drawn by `scripts/layout_picture.py`
from its final DEF: gain memories stacked at the north edge above their logic
channels, east of a west strip that holds the strip input registers,
attenuation memories along the south edge at the east end, and the standard
cells coloured by the unit whose registers they serve. The TopMetal1 supply
straps and the fill are left out of the picture.

## Release 1.3

Release 1.3 is the block at commit bb5f352, and the commits after it change
only run records, documents, a column of the views' comparison report and
the route check's help text. It is a new layout of release 1.2's RTL
(commit de395dd), with the BIST select fix of release 1.2 synthesized. The
gain memory stack moved 68.64 um east of the west core edge, so that the
strip inputs, their registers and the nets that cross the memory rows at the
west end have a strip of their own, and the buses that every gain memory
shares enter each channel from its east mouth. Every strip input is now
routed straight, no clock net spans a memory, and the abstract that chip
integration holds is release 1.2's: every pin's name, layer, position and
order, the outline and the supply straps. The cause, the derivation of the
strip and the before-and-after figures are in the run record *Release 1.3
run*.

A whole `make signoff` from a clean clone with an empty `build/` and an
empty HOME rebuilt release 1.2 from its own commit, found its final DEF byte
for byte the release 1.2 run's, built the new layout and took 83
minutes: **SIGNOFF PASS**. All 29 checks of the sign-off command
passed, frozen among them (ports, pins, pin order and outline unchanged
against release 1.2), and lock, rebuilt, levels, faults and record had
nothing to judge in the clone. The block is signed off. The filled
configuration's DRC left only TM2.c open, which belongs to the chip and is
on the pending list.

The project's own checks passed, the read-back of the hand-off views
(`make check-views`) among them: the Liberty models now give the block's own
port timing within 20 ps at every port and both corners (largest 12.6 ps),
where release 1.2 failed on five strip inputs by up to 164 ps. `make
check-routes` finds every strip input routed within 1.74 times its pin to
farthest load distance (release 1.2: six inputs at 4.4 to 15.2 times) and no
clock net with pins on both sides of a memory (release 1.2: 18). The sign-off
command's extraction of wide wires stays on the pending list
(`signoff/pending`) with its figures. The release notes
(`doc/release_notes.rst`) give what changed from release to release, and
the integration notes what changed for the chip (the Liberty arcs and the
LEF's antenna figures; the LEF's size, pins and obstructions are release
1.2's).

## Targets and results

Every figure below is from the release 1.3 run, on the layout that `make
signoff` builds at commit bb5f352, unless the source says otherwise.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Window rate | one every 9 cycles | 9 cycles | bench `test=workload` |
| Latency, last strip word to last cluster word | at most 37 cycles, identical | 34 cycles, every window, RTL and both netlists | bench, gatesim |
| clk_trig and clk_cfg setup, functional, slow corner | no violation | +0.651 ns | sign-off slack |
| Hold, both modes, fast corner | no violation | +0.127 ns | sign-off slack |
| Scan shift at 25 MHz, setup, slow corner | no violation | +3.497 ns | sign-off slack |
| Port budgets (strip 3.2 ns in, cluster 3.6 ns out, register port 20 ns) | met | met | sign-off slack, clocks |
| Static IR drop | under 3% per rail | 0.106% (1.27 mV) at the assumed 150 um chip grid | sign-off ir |
| DRC, LVS, router, antennas | clean | clean, clean, 0, 0 | sign-off drc, lvs, routing, antenna |
| Density of the filled layers | the kit's minima | Activ 36.8% (fill stage), Metal1 to Metal5 36.34 to 47.33%, TopMetal1 33.88% (`make fill-density`); TopMetal2 is the chip's | `signoff/macroom_ecf_filled.toml`, drc |
| Die area, frozen outline | at most 2,942,520 um2 | 2,942,520 um2 | sign-off goals |
| Abstract held to release 1.2's | ports, pins, pin order, outline unchanged | unchanged | sign-off frozen, against `make release-1-2` |
| SRAM clock offset | 0 to 300 ps early | 117 to 231 ps slow, 55 to 111 ps fast; the ECO guard delayed no memory | `make check-clocks` |
| Strip input routes, clock nets across a memory | within twice the pin to load distance, none | 162 of 162 inputs within 1.74 times, 0 of 1,203 clock nets across a memory | `make check-routes` |
| No TopMetal2 shape, feed points at the assumed chip straps | none, all | none, 252 a rail | `make check-topmetal2 check-feed-points` |
| Scan chains | 8, shifting | 7 x 1081 to 1084 and 1 x 96 flops, all shift | `make scan-shift` |
| No unknown control output after reset | none | none, RTL and netlist | `make reset-4state` |
| Hand-off views match the block | LEF, ports, clocks, port slacks within 20 ps | PASS, every port within 12.6 ps slow and 7.0 ps fast | `make check-views` |
| Crosstalk on the reset and scan enable trees | under the inputs' noise margin | every net under, worst 0.568 V against 0.594 V (reset feed net, fast corner, flow's extraction) | `make control-noise` |
| Setup with the metal fill extracted | no violation | +0.400 ns setup slow, +0.132 ns hold fast (flow's extraction, fill grounded) | `make fill-timing` |
| Power, typical corner, workload | none set | 66.1 mW | sign-off power |
| Table access next to a BIST select change | refused with no effect, or completed with a guaranteed result | every edge from E - 2 to E + 3, rising and falling, on RTL and both netlists | bench `test=bist_table`, gatesim |
| Cells | about 33,000 planned | 71,118 synthesized at P = 3 (planned size corrected); 82,105 placed | run record *Trial synthesis and the choice of P*, sign-off size |
| Starting utilization | 52% | 52.0%; 57.6% after placement, trees and repair | run record *Trial placement*, sign-off placement |

## What is closed and what is open

Closed: the specification, the interface and integration notes, the review
tables (`doc/`), the reference model and its cases, the RTL at full size and
frozen apart from the release 1.2 fix, the testbench with eleven runs at 100%
line and branch coverage and an SRAM model that keeps the datasheet's rule on
the BIST select, the constraints for both modes, and the flow from synthesis
through floorplan with a derived west strip, scan, placement with the strip
and mouth cells fixed and register cloning from placed timing, clock trees
that keep every net to one side of a memory, reset and scan enable trees
held to a crosstalk bound, routing, a scripted ECO stage timed at max and
min RC, filler cells, timing-aware metal fill, GDS and the hand-off views
(GDS, LEF, slow and fast Liberty, netlist, SPEF of each corner, SDC). The
block's sign-off runs every check of the sign-off command except the kit's
density rules, which a second configuration,
`signoff/macroom_ecf_filled.toml`, runs on the same filled GDS (run record
*Metal fill and density rules*). Releases 1.1 and 1.2 are rebuilt from their
own commits (`make release-1-1`, `make release-1-2`).

Open, each with its record:

* The sign-off command's extraction takes the double-width clock trunks at
  the default width and gives the default-width nets 2.7% less capacitance
  than the flow's extraction, from which the hand-off models are written
  (release 1.3: `clknet_0_clk_trig` 96.88 fF and 610 ohm against 108.29 fF
  and 425 ohm). Its slack figures rest on the lighter extraction. The
  block's own timing on the flow's extraction meets timing too (release
  1.3: +0.583 ns setup at the slow corner, +0.127 ns hold at the fast one).
  Tried again at release 1.3 with the same sign-off command: unchanged.
  Pending list, `tool:` row; run record *Extraction of the wide clock
  trunks*.
* The fill's effect on timing is a bound with the fill taken as grounded,
  and the fill keeps only 1.3 to 2.5 points above the density minima of
  Metal2, Metal4 and Metal5 (run record *Metal fill in the timing*).
* The crosstalk bound counts every aggressor as switching together and
  takes a DC noise margin. It is a design estimate, not a sign-off check.
  In release 1.3 the reset tree's feed net comes to 0.568 V against its
  0.594 V margin (fast corner, flow's extraction), and in the first release
  1.3 run (e8d7b54) it and the scan enable feed were over by 16 and 8 mV
  (run records *Crosstalk noise on the reset and scan enable trees*,
  *Release 1.3 run*).
* The west strip carries more north-south nets than it was sized for: 110
  cross the W memory's rows there in global routing, against the 55 of the
  derivation, because the router takes it for channel logic that reaches
  the peak finders south-west of the stack. Metal2 and Metal4 stand at 89%
  and 72% of their raw tracks there, with no overflow.
* Part of the attenuation logic is placed north-east, between the peak
  finders and the split, rather than directly north of its memories as the
  specification's Placement section plans. Its paths meet timing.
* The SRAM tap search of the clock tree stage is sensitive to placement: in
  one trial (t5) it found no tap for gain U within the offset window and
  stopped the stage. The ECO guard delayed no memory in release 1.3.
* `make check-routes` compares a strip input's route against twice its
  distance, with distances under 50 um taken as 50 um, so a route under
  100 um passes whatever its ratio.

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
and the views, and release 1.2's final DEF, which sign-off's frozen check
starts from. It runs the sign-off command on the block and the density rules
on the filled GDS side by side, then the project's own checks and the design
figures (`make design-figures`: crosstalk bound, extraction comparison,
timing with the fill and the change of the views since release 1.2), in
about 83 minutes. `make release-1-1` and `make release-1-2` unpack
that release's commit (d4472b1, de395dd) into `build/releases/`, run its own
make in a clean environment and check its final DEF against the checksum of
its release run in `releases/`; `make release-1-2-views` adds release 1.2's
GDS and views. `SIGNOFF_FLAGS=--record` has the sign-off command write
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
`make check-routes`, `make band-crossings` (memory band crossings and the
congestion map, release 1.2 against this layout), `make bench-release-1-1`
(the BIST table run must fail on release 1.1's RTL), `make select-mutants`.
