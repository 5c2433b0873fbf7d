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

The release 2.0 layout, 2006 x 1253 um, drawn by `scripts/layout_picture.py`
from the final DEF of the release run: gain memories stacked at the north
edge above their logic channels, east of a west strip that holds the strip
input registers, attenuation memories along the south edge at the east end,
and the standard cells coloured by the unit whose registers they serve. The
TopMetal1 supply straps and the fill are left out of the picture.

## Release 2.0

Release 2.0 is the block at commit ffa7b59, and the commits after it change
only run records, documents and pictures. It is an area recovery derivative
of release 1.3 (commit bb5f352): every result is release 1.3's bit for bit,
with the same latency of 34 cycles, window rate, memory read cycles and BIST
discard rule, while 2,053 of the 7,615 flops and 15% of the logic area went, and
the outline is derived again from the smaller netlist at 52% and 1.6:1. Chip
integration gets a new abstract: the outline, the pin positions along each
edge, the supply straps' count and the Liberty arcs change, and every pin
keeps its name, edge, layer and order. The changes, each with its saving,
what was tried and not kept, and the figures are in the run record *Release
2.0 run*; `make area-breakdown` (`scripts/area_breakdown.py`) measures the
area by unit and kind.

| Standard cells | Release 1.3 | Release 2.0 | Change |
| --- | --- | --- | --- |
| Synthesized, after scan replacement | 69,656 cells, 1,068,686.5 um2 | 57,965 cells, 849,102.4 um2 | -20.5% |
| Placed (final DEF) | 82,105 cells, 1,219,114.8 um2 | 67,639 cells, 951,033.1 um2 | -22.0% |
| Flops | 7,615 | 5,562 | -27.0% |
| Die | 2170 x 1356 um, 2,942,520 um2 | 2006 x 1253 um, 2,513,518 um2 | -14.6% |

A whole `make signoff SIGNOFF_FLAGS=--record` from a clean clone of ffa7b59,
with `build/` linked to an empty folder, an empty HOME and no shared folder
beside it, rebuilt release 1.3 from its own commit, found its final DEF byte
for byte the release 1.3 run's, built the new layout and took 71 minutes:
**SIGNOFF PASS**. All 28 checks of the sign-off command that had something to
judge passed; lock, frozen (this release has a new abstract), rebuilt,
levels, faults and record had nothing to judge in the clone. The block is
signed off. The filled configuration's DRC left only TM2.c open, which
belongs to the chip and is on the pending list. The project's own checks
passed too: the views against the block at every port, the strip input
routes and the clock nets, the clocks, the scan chains, the four-state reset,
the crosstalk bound, the timing with the fill, and every pin's side, layer
and order against release 1.3's abstract. `runs/signoff.csv` was written by
that run.

Releases 1.1 to 2.0 are rebuilt from their own commits: `make release-1-1`,
`make release-1-2`, `make release-1-3` and `make release-2-0` unpack
d4472b1, de395dd, bb5f352 or ffa7b59 into `build/releases/`, run that
commit's own make in a clean environment and check its final DEF against the
checksum of its release run in `releases/`. `make signoff` rebuilds release
2.0. Its final DEF is the start of sign-off's frozen check, and the views'
comparison and the band crossings measure against its views and route
guides. The floorplan places every pin from `flow/pins_release_2_0.txt`,
which `make release-2-0-pins` writes from that DEF. The release notes
(`doc/release_notes.rst`) give what changed from release to release, and the
integration notes what changed for the chip.

## Targets and results

Every figure below is from the release 2.0 run, on the layout that `make
signoff` builds at commit ffa7b59, unless the source says otherwise.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Window rate | one every 9 cycles | 9 cycles | bench `test=workload` |
| Latency, last strip word to last cluster word | at most 37 cycles, identical | 34 cycles, every window, RTL and both netlists | bench, gatesim |
| Results against release 1.3 | bit for bit | every port in every cycle equal, 4 seeds of 3,000,000 cycles | `make lockstep` |
| clk_trig and clk_cfg setup, functional, slow corner | no violation | +0.568 ns (typical +2.328, fast +2.858) | sign-off slack |
| Hold, both modes, fast corner | no violation | +0.102 ns (slow +0.377) | sign-off slack |
| Scan shift at 25 MHz, setup, slow corner | no violation | +4.013 ns | sign-off slack |
| Port budgets (strip 3.2 ns in, cluster 3.6 ns out, register port 20 ns) | met | met | sign-off slack, clocks |
| Static IR drop | under 3% per rail | 0.063% (0.75 mV) at the assumed 150 um chip grid | sign-off ir |
| DRC, LVS, router, antennas | clean | clean, clean, 0, 0 | sign-off drc, lvs, routing, antenna |
| Density of the filled layers | the kit's minima | TM2.c only open (the chip's TopMetal2); the fill stage reports Activ 36.4%, Metal1 47.5%, Metal2 36.9%, Metal3 37.6%, Metal4 36.6%, Metal5 36.5%, TopMetal1 33.3% | `signoff/macroom_ecf_filled.toml`, drc |
| Die area | at most 2,942,520 um2 | 2,513,518 um2 (2006 x 1253 um) | sign-off goals |
| Standard-cell area, synthesized after scan replacement and placed | 20% below release 1.3's | 849,102.4 um2 (-20.5%), 951,033.1 um2 (-22.0%) | `make area-breakdown` |
| SRAM clock offset | 0 to 300 ps early | 153 to 251 ps slow, 42 to 109 ps fast | `make check-clocks` |
| Strip input routes, clock nets across a memory | within twice the pin to load distance, none | 162 of 162 inputs within 1.79 times, 0 of 892 clock nets across a memory | `make check-routes` |
| No TopMetal2 shape, feed points at the assumed chip straps | none, all | none, 234 for VDD and 208 for VSS | `make check-topmetal2 check-feed-points` |
| Scan chains | 8, shifting | 7 x 780 to 784 and 1 x 96 flops, all shift and capture | `make scan-shift` |
| No unknown control output after reset | none | none, RTL and netlist | `make reset-4state` |
| Hand-off views match the block | LEF, ports, clocks, port slacks within 20 ps | PASS, every port within 13.1 ps slow and 9.3 ps fast | `make check-views` |
| Crosstalk on the reset and scan enable trees | under the inputs' noise margin | every net under at every corner on both extractions, worst 0.448 V against 0.594 V (a reset tree net, fast corner, flow's extraction); the scan enable's feed net 0.110 V against 0.554 V | `make control-noise` |
| Setup with the metal fill extracted | no violation | +0.418 ns setup slow (+0.506 without the fill), +0.123 ns hold fast (flow's extraction, fill grounded) | `make fill-timing` |
| Pins against release 1.3's abstract | same names, edges, layers and order | 544 pins keep their edges, layers and order; pins move by up to 102 um along the west edge, 38 east, 82 south and 91 north | `make views-change` |
| Power, typical corner, workload | none set | 50.1 mW (release 1.3: 66.1 mW) | sign-off power |
| Table access next to a BIST select change | refused with no effect, or completed with a guaranteed result | every edge from E - 2 to E + 3, rising and falling, on RTL and both netlists | bench `test=bist_table`, gatesim |
| Cells | about 33,000 planned | 59,418 synthesized (57,963 less buffers and ties, against sign-off's bound of 99,000); 67,639 placed | sign-off size, placement |
| Starting utilization | 52% | 51.99%; 56.3% after placement, trees and repair | `scripts/outline.py`, sign-off placement |

## What is closed and what is open

Closed: the specification, the interface and integration notes, the review
tables (`doc/`), the reference model and its cases, the RTL at full size,
recovered for area in release 2.0 and frozen at 29773bc, the testbench with
eleven runs at 100% line and branch coverage and an SRAM model that keeps
the datasheet's rule on the BIST select (locked at release 1.3's files), a
cycle by cycle comparison of the RTL with release 1.3's (`make lockstep`),
the constraints for both modes, and the flow from synthesis through a
floorplan derived from the synthesized area, with a derived west strip, scan,
placement with the strip and mouth cells fixed and register cloning from
placed timing, clock trees that keep every net to one side of a memory,
reset and scan enable trees held to a crosstalk bound, routing, a scripted
ECO stage timed at max and min RC, filler cells, timing-aware metal fill, GDS
and the hand-off views (GDS, LEF, slow and fast Liberty, netlist, SPEF of
each corner, SDC). The block's sign-off runs every check of the sign-off
command except the kit's density rules, which a second configuration,
`signoff/macroom_ecf_filled.toml`, runs on the same filled GDS (run record
*Metal fill and density rules*). Releases 1.1 to 1.3 are rebuilt from their
own commits.

Open, each with its record:

* The sign-off command's extraction takes the double-width clock trunks at
  the default width and gives the default-width nets less capacitance than
  the flow's extraction, from which the hand-off models are written. Its
  slack figures rest on the lighter extraction. In release 2.0 `clknet_0_clk_trig` comes to 126.08 fF and
  709 ohm against 140.39 fF and 494 ohm, and the default-width nets are 2.2%
  lighter. The block's own timing on the flow's extraction meets timing too
  (+0.506 ns setup at the slow corner, +0.110 ns hold at the fast one).
  Tried again at release 2.0 with the same sign-off command: unchanged.
  Pending
  list, `tool:` row; run record *Extraction of the wide clock trunks*.
* The fill's effect on timing is a bound with the fill taken as grounded,
  and the fill keeps only 1.5 to 2 points above the density minima of
  Metal2, Metal4 and Metal5 (run record *Metal fill in the timing*).
* The crosstalk bound counts every aggressor as switching together and
  takes a DC noise margin. It is a design estimate, not a sign-off check.
  In the first release 2.0 run (0128b43) the scan enable's feed net was over
  its margin (0.730 V against 0.554 V at the fast corner), which the feed
  buffer halfway to the root buffer mended (run record *Release 2.0 run*).
* The west strip carries far more north-south nets than it was sized for:
  198 cross the W memory's rows there in global routing (release 1.3: 110),
  against the 55 of the derivation, and Metal2 and Metal4 stand at their
  raw capacity there, with no overflow after detailed routing. Most of them
  join the U and V channels to peak finder logic that the placer put south
  of the stack, west of the attenuation row, where the smaller die leaves
  free rows. The specification places the peak finders at the channel
  mouths; part of one stands south-west instead, and part of the attenuation
  logic north-east rather than directly north of its memories. Their paths
  meet timing.
* The SRAM tap search of the clock tree stage is sensitive to placement: in
  one release 1.3 trial (t5) it found no tap for gain U within the offset
  window and stopped the stage.
* `make check-routes` compares a strip input's route against twice its
  distance, with distances under 50 um taken as 50 um, so a route under
  100 um passes whatever its ratio.
* `make lockstep` compares two-state simulations and does not cover resets
  shorter than their minimum or scan mode; the four-state runs and the scan
  shift check cover unknown values and scan.

Left for later work, and listed in the release notes: the cell count,
59,424 synthesized at release 2.0, is still well above the customer's
planned 33,000 (the specification records it); the IR figures rest on the
chip TopMetal2 grid that the integration notes assume, with the drop of
sparser grids bounded in the run record *IR drop at sparser chip grids* on
an earlier layout; a `bist_en` pulse of a single cycle in the cycle that
decodes a table request leaves that access unguaranteed, which the BIST
port's rules exclude (specification, section Known limitation); the models
have no recovery or removal arcs on the resets.

Two mutants survive, and the mutant check passes with them. They are in
units that release 2.0 did not change. The first stage of the front end's
clk_trig reset synchronizer left without reset only lets `cfg_ack` rise a
cycle sooner after a clk_cfg reset, whose timing is free. Inverting bit 2 of
the staged address in the upper bound of the writable-register decode
(`rtl/cfg_regs.sv`) changes nothing, because a four-bit address is at most 7
exactly when bit 3 is clear, so that mutant is equivalent and no test can
catch it (run record *Surviving mutant in the SUM_TOLERANCE compare*).

## Using it

The test command, which `.ci/run` calls and CI runs on every landing:

    make ci

`make signoff` rebuilds everything from a clean checkout to the filled GDS
and the views, and release 2.0's final DEF and views, which the frozen
check, the views' comparison and the band crossings start from. It runs the
sign-off command on the block and the density rules on the filled GDS side
by side, then the project's own checks and the design figures (`make
design-figures`: crosstalk bound, extraction comparison, timing with the
fill and the change of the views since release 2.0). The release 2.0 run
took 71 minutes. `make release-1-1` to `make release-2-0` unpack that
release's commit (d4472b1, de395dd, bb5f352, ffa7b59) into
`build/releases/`, run its own make in a clean environment and check its
final DEF against the checksum of its release run in `releases/`; `make
release-1-2-views`, `make release-1-3-views` and `make release-2-0-views`
add that release's GDS and views. `SIGNOFF_FLAGS=--record` has the sign-off
command write runs/signoff.csv. It needs, besides GNU make and Python 3: the
`signoff` command of this machine (the project's sign-off), Verilator,
KLayout and its Python module (`$PYTHON_EXE`), the static timer `sta` of
OpenSTA, the synthesis, layout, equivalence and four-state simulation tools
named in `tools/README.rst`, OpenROAD, and the IHP SG13G2 kit under
`$PDK_ROOT` with the IHP platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `tools/` holds everything that names a tool.

Other targets: `make synth`, `make place`, `make final`, `make views`,
`make bench`, `make equivalence`, `make early`, `make own-checks`,
`make scan-shift`, `make reset-4state`, `make check-macro-flops`,
`make check-views`, `make control-noise`, `make compare-extraction`,
`make fill-timing`, `make fill-density`, `make views-change`,
`make check-routes`, `make band-crossings` (memory band crossings and the
congestion map, release 2.0 against this layout), `make area-breakdown`
(standard-cell area by unit, kind and register group), `make lockstep` (the
RTL against release 1.3's, cycle by cycle), `make check-area-script`,
`make bench-release-1-1` (the BIST table run must fail on release 1.1's
RTL), `make select-mutants`.
