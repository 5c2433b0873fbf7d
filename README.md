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

The release 2.1 layout, 2006 x 1253 um, drawn by `scripts/layout_picture.py`
from the final DEF of the release run: gain memories stacked at the north
edge above their logic channels, east of a west strip that holds the strip
input registers, attenuation memories along the south edge at the east end
with their units north of them, the register port along the south edge
under its pins and the BIST interface under the north pins, and the standard
cells coloured by the unit whose registers they serve. The TopMetal1 supply
straps and the fill are left out of the picture.

## Release 2.1

Release 2.1 is the block at commit e78ba5e, and the commits after it change
only run records, documents, pictures and the pending list. It is a layout revision of release
2.0 (commit ffa7b59): the RTL, the synthesized netlist, the latency of 34
cycles and every result are release 2.0's, and so is the abstract that chip
integration holds (outline, pins with their shapes and order, supply
straps). It restores two things of the specification that release 2.0 had
lost.

* Register cloning from placed timing. **Release 2.0 kept no register
  copy**: its clone stage left out every register without a reset, and after
  the area recovery none of the candidates had one, while this README called
  cloning closed. Release 2.1 clones them again (18 registers kept their
  copies, one was undone for a loss of 64 ps), and the clone stage now stops
  when it keeps no copy. The proof of the placed netlist pairs each copy with
  its source, so no reset was added.
* Placement along the data flow. Global placement fences the south-west rows
  for the register port and the configuration registers, a band under the
  north pins for the BIST interface and a strip north of each attenuation
  memory for its unit. Cells outside their unit's planned region fell from
  23,420 to 10,114 of about 65,000 (`make unit-regions`), and the nets that
  cross the W memory's rows in the west strip from 199 to 141.

The reset and scan enable trees now halve any group of loads that spans over
1,000 um, the clock trees are built of named buffers, timing repair aims at
0.5 ns of setup slack and the Metal5 fill is packed closer: a third release
run had missed the filled Metal5 density and put one reset tree net over its
crosstalk margin, and both now hold.

The causes, the fixes, every clone candidate, the region report and the band
crossings before and after, and what was tried and not kept are in the run
record *Release 2.1 run*.

A whole `make signoff SIGNOFF_FLAGS=--record` from a clean clone of e78ba5e,
with `build/` linked to an empty folder, an empty HOME and no shared folder
beside it, rebuilt release 2.0 from its own commit, found its final DEF byte
for byte the release 2.0 run's, built the new layout and took 91 minutes:
**SIGNOFF PASS**. All 29 checks of the sign-off command that had something
to judge passed, frozen among them (pins, pin order and outline against
release 2.0's final DEF); lock, rebuilt, levels, faults and record had
nothing to judge in the clone. The block is signed off. The filled
configuration's DRC passed rule M5.j (Metal5 37.5%), and failed only because
the pending list still held a row for it, which it asked to remove, and on
TM2.c, which belongs to the chip and is on the pending list; the row was
removed after the run. The filled configuration's DRC was then run again
alone on the release run's GDS (2,115 s, exit 0): every density rule passed
but TM2.c, which stays open on the pending list. The project's own checks passed:
the views against the block at every port, the strip input routes and the
clock nets, the clocks, the scan chains with the copies, the four-state
reset, the timing with the fill, the crosstalk bound with no net over its
margin, and the views against release 2.0's. `runs/signoff.csv` was written
by that run. Three earlier release runs signed the block off too: the first
(2524486) failed `make check-views` on the hold model of `cfg_req`, the
second (a83f15b) the filled Metal4 density and the crosstalk bound of the
reset tree's feed net, and the third (07872fe) the filled Metal5 density and
the crosstalk bound of a second-level reset tree net; the changes that
mended them are in the record.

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

## Release 2.0

Release 2.0 (commit ffa7b59) is an area recovery derivative of release 1.3
with the same results bit for bit and a smaller outline, derived from the
smaller netlist at 52% and 1.6:1 (run record *Release 2.0 run*; `make
area-breakdown` measures the area by unit and kind).

| Standard cells | Release 1.3 | Release 2.0 | Release 2.1 |
| --- | --- | --- | --- |
| Synthesized, after scan replacement | 69,656 cells, 1,068,686.5 um2 | 57,965 cells, 849,102.4 um2 (-20.5%) | release 2.0's netlist |
| Placed (final DEF) | 82,105 cells, 1,219,114.8 um2 | 67,639 cells, 951,033.1 um2 (-22.0%) | 68,363 cells, 964,948.2 um2 (-20.8%) |
| Flops | 7,615 | 5,562 | 5,562 and 18 copies |
| Die | 2170 x 1356 um, 2,942,520 um2 | 2006 x 1253 um, 2,513,518 um2 | release 2.0's |

## Targets and results

Every figure below is from the release 2.1 run, on the layout that `make
signoff` builds at commit e78ba5e, unless the source says otherwise.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Window rate | one every 9 cycles | 9 cycles | bench `test=workload` |
| Latency, last strip word to last cluster word | at most 37 cycles, identical | 34 cycles, every window, RTL and both netlists | bench, gatesim |
| Results against release 2.0 | bit for bit | same RTL; every port in every cycle equal, 4 seeds of 3,000,000 cycles | `make lockstep` (CI) |
| clk_trig and clk_cfg setup, functional, slow corner | no violation | +0.665 ns (typical +2.223, fast +2.819) | sign-off slack |
| Hold, both modes, fast corner | no violation | +0.127 ns (slow +0.412) | sign-off slack |
| Scan shift at 25 MHz, setup, slow corner | no violation | +2.537 ns | sign-off slack |
| Port budgets (strip 3.2 ns in, cluster 3.6 ns out, register port 20 ns) | met | met | sign-off slack, clocks |
| Static IR drop | under 3% per rail | 0.064% (0.77 mV) at the assumed 150 um chip grid | sign-off ir |
| DRC, LVS, router, antennas | clean | clean, clean, 0, 0 | sign-off drc, lvs, routing, antenna |
| Density of the filled layers | the kit's minima | met but for TM2.c, which is open (the chip's TopMetal2); the fill stage reports Activ 36.5%, Metal1 47.4%, Metal2 36.5%, Metal3 37.1%, Metal4 37.5%, Metal5 37.5%, TopMetal1 33.3% | `signoff/macroom_ecf_filled.toml`, drc |
| Abstract against release 2.0 | pins, pin order and outline unchanged | 0 changes in each | sign-off frozen |
| Die area | at most 2,513,518 um2 | 2,513,518 um2 (2006 x 1253 um, release 2.0's) | sign-off goals |
| Standard-cell area, placed | 20% below release 1.3's (release 2.0) | 68,363 cells, 964,948.2 um2, 20.8% below release 1.3's 1,219,114.8 um2 (release 2.0: 951,033.1 um2) | `make area-breakdown` |
| Register cloning | peak and selector registers, from placed timing | 18 registers kept a copy (fanout up to 10 before, 7 after; worst slack 0.914 ns before, 1.205 ns after); one undone | clone stage report |
| Units in their planned regions | the Placement section of the specification | 10,114 of 65,560 counted cells outside their region (release 2.0: 23,420 of 64,886); register port 0 of 423, attenuation units 29 to 42 of about 2,200 each (release 2.0: 1,453 to 1,695) | `make unit-regions` |
| Nets across the gain memories' rows in the west strip | 55 per memory derived | U 9, V 136, W 141 (release 2.0: 6, 89, 199) | `make band-crossings`, run in the release run's clone after it |
| SRAM clock offset | 0 to 300 ps early | 159 to 247 ps slow, 52 to 100 ps fast | `make check-clocks` |
| Strip input routes, clock nets across a memory | within twice the pin to load distance, none | 162 of 162 inputs within 1.54 times, 0 of 921 clock nets across a memory | `make check-routes` |
| No TopMetal2 shape, feed points at the assumed chip straps | none, all | none, 234 for VDD and 208 for VSS | `make check-topmetal2 check-feed-points` |
| Scan chains | 8, shifting | 786, 6 x 783 and 96 flops (the 18 copies among them), all shift and capture | `make scan-shift` |
| No unknown control output after reset | none | none, RTL and netlist | `make reset-4state` |
| Hand-off views match the block | LEF, ports, clocks, port slacks within 20 ps | PASS, every port within 8.2 ps slow and 2.5 ps fast (first release run: FAIL at `cfg_req` hold, 40.3 ps) | `make check-views` |
| Crosstalk on the reset and scan enable trees | under the inputs' noise margin | no net over at any corner on either extraction; worst the reset tree's root net, 0.315 V against 0.594 V at the fast corner on the flow's extraction (third release run: a second-level reset net at 0.671 V); the reset and scan enable feed nets 0.181 V and 0.150 V | `make control-noise` |
| Setup with the metal fill extracted | no violation | +0.315 ns setup slow (+0.611 without the fill), +0.117 ns hold fast (flow's extraction, fill grounded) | `make fill-timing` |
| Views against release 2.0's | LEF unchanged, Liberty within the port budgets | LEF size, pins and obstructions unchanged, antenna figures of 187 pins changed; Liberty arcs of 542 pins changed, the largest at the BIST port (`bist_dout` clock-to-output up to 1.38 ns earlier, slow corner, tables' first point) | `make views-change` |
| Power, typical corner, workload | none set | 51.4 mW (release 2.0: 50.1 mW) | sign-off power |
| Table access next to a BIST select change | refused with no effect, or completed with a guaranteed result | every edge from E - 2 to E + 3, rising and falling, on RTL and both netlists | bench `test=bist_table`, gatesim |
| Cells | about 33,000 planned | 59,418 synthesized (57,963 less buffers and ties, against sign-off's bound of 99,000); 68,363 placed | sign-off size, placement |
| Starting utilization | 52% | 51.99% (release 2.0's netlist in its outline); 56.8% after placement, trees and repair | `scripts/check_floorplan.py`, sign-off placement |

## What is closed and what is open

Closed: the specification, the interface and integration notes, the review
tables (`doc/`), the reference model and its cases, the RTL at full size,
recovered for area in release 2.0 and frozen at 29773bc, the testbench with
eleven runs at 100% line and branch coverage and an SRAM model that keeps
the datasheet's rule on the BIST select, a cycle by cycle comparison of the
RTL with release 2.0's (`make lockstep`), the constraints for both modes, and
the flow from synthesis through a floorplan held at release 2.0's outline and
pins, scan, placement with the strip and mouth cells fixed and the register
port, BIST interface and attenuation units fenced into their regions,
register cloning from placed timing (restored in release 2.1; release 2.0
kept no copy), clock trees that keep every net to one side of a memory with
each root beside its pin, reset and scan enable trees held to a crosstalk
bound, routing, a scripted ECO stage timed at max and min RC, filler cells,
timing-aware metal fill, GDS and the hand-off views (GDS, LEF, slow and fast
Liberty, netlist, SPEF of each corner, SDC). The block's sign-off runs every
check of the sign-off command except the kit's density rules, which a second
configuration, `signoff/macroom_ecf_filled.toml`, runs on the same filled GDS
(run record *Metal fill and density rules*). Releases 1.1 to 2.0 are rebuilt
from their own commits.

Open, each with its record:

* The west strip carries more north-south nets than it was sized for: 141
  cross the W memory's rows in global routing and 136 the V memory's,
  against the 55 of the derivation (release 2.0: 199 and 89). Most carry
  the U and V gain memories' read data to the configuration registers'
  table read-back along the south edge. Metal2 and Metal4 use 181 and 155
  of 194 tracks at W, with no violation after detailed routing. The strip
  is not widened in this release, because that would move the stack and the
  north pins that the abstract holds, so the strip's derivation stays open
  (run record *Release 2.1 run*).
* Some units still stand partly outside their planned regions: V's peak
  finder reaches into the east half of its channel (3,194 of 6,163 cells
  outside its mouth region), lane 3 of the V view stands in the U channel,
  and part of the configuration registers' logic stands north of the
  register port's band. The peak finders are not fenced, because a fence
  keeps every other cell out of its region.
* The sign-off command's extraction takes the double-width clock trunks at
  the default width and gives the default-width nets less capacitance than
  the flow's extraction, from which the hand-off models are written. Its
  slack figures rest on the lighter extraction. Tried again at release 2.1 (e78ba5e) with the same sign-off command: unchanged in kind (`clknet_0_clk_trig` 97.96 fF and 517 ohm against 109.01 fF and 338 ohm, 95.15 against 92.13 fF once narrowed to the default width, default-width nets 1.5% lighter), and the block on the flow's extraction meets timing (+0.611 ns setup slow, +0.134 ns hold fast). Pending list,
  `tool:` row; run record *Extraction of the wide clock trunks*.
* The fill's effect on timing is a bound with the fill taken as grounded,
  and the fill keeps only 1.5 to 2.5 points above the density minima of
  Metal2 to Metal5 (run record *Metal fill in the timing*). The crosstalk
  bound on the reset and scan enable trees counts every aggressor as
  switching together and takes a DC margin, so it is a design estimate, not
  a sign-off check; its nets are all under their margins in the release run.
* The SRAM tap search of the clock tree stage is sensitive to placement: in
  two release 2.1 trials (t6, t7) the clock tree stage stopped, once for want
  of a tap for gain U within the offset window. The clock tree builder's own
  choice of cells changed with the reset tree, and the stage now names them
  (record *Release 2.1 run*, trials c0 to c9).
* `make check-routes` compares a strip input's route against twice its
  distance, with distances under 50 um taken as 50 um, so a route under
  100 um passes whatever its ratio.
* `make lockstep` compares two-state simulations and does not cover resets
  shorter than their minimum or scan mode; the four-state runs and the scan
  shift check cover unknown values and scan. It was not run against release
  1.3 in this release.
* The proof of the placed netlist with its register copies holds where each
  copy powers up like its source; a copy differs from its source only until
  the first load, since both take the same D net and enable.

Left for later work, and listed in the release notes: the cell count,
59,418 synthesized, is still well above the customer's planned 33,000 (the
specification records it); the IR figures rest on the chip TopMetal2 grid
that the integration notes assume, with the drop of sparser grids bounded in
the run record *IR drop at sparser chip grids* on an earlier layout; a
`bist_en` pulse of a single cycle in the cycle that decodes a table request
leaves that access unguaranteed, which the BIST port's rules exclude
(specification, section Known limitation); the models have no recovery or
removal arcs on the resets.

Two mutants survive, and the mutant check passes with them. They are in
units that neither release 2.0 nor 2.1 changed. The first stage of the front
end's clk_trig reset synchronizer left without reset only lets `cfg_ack`
rise a cycle sooner after a clk_cfg reset, whose timing is free. Inverting
bit 2 of the staged address in the upper bound of the writable-register
decode (`rtl/cfg_regs.sv`) changes nothing, because a four-bit address is at
most 7 exactly when bit 3 is clear, so that mutant is equivalent and no test
can catch it (run record *Surviving mutant in the SUM_TOLERANCE compare*).

## Using it

The test command, which `.ci/run` calls and CI runs on every landing:

    make ci

`make signoff` rebuilds everything from a clean checkout to the filled GDS
and the views, and release 2.0's final DEF and views, which the frozen
check, the views' comparison and the band crossings start from. It runs the
sign-off command on the block and the density rules on the filled GDS side
by side, then the project's own checks and the design figures (`make
design-figures`: crosstalk bound, extraction comparison, timing with the
fill, the change of the views since release 2.0 and each unit's cells
outside its planned region). The release 2.1 run
took 91 minutes. `make release-1-1` to `make release-2-0` unpack that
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
(standard-cell area by unit, kind and register group), `make unit-regions`
(each unit's cells outside its planned region), `make lockstep` (the RTL
against release 2.0's, cycle by cycle; release 1.3's with
`LOCKSTEP_COMMIT=bb5f352 LOCKSTEP_PREFIX=r13_`), `make check-area-script`,
`make check-regions-script`, `make check-clone-miss` (the clone stage must
stop on a placement without candidates),
`make bench-release-1-1` (the BIST table run must fail on release 1.1's
RTL), `make select-mutants`.
