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

The release 2.2 layout, 2006 x 1253 um, drawn by `scripts/layout_picture.py`
from the final DEF of the release run: gain memories stacked at the north
edge above their logic channels, east of a west strip that holds the strip
input registers, attenuation memories along the south edge at the east end
with their units north of them, the register port along the south edge
under its pins and the BIST interface under the north pins, and the standard
cells coloured by the unit whose registers they serve. The TopMetal1 supply
straps and the fill are left out of the picture.

## Release 2.2

Release 2.2 is the block at commit 9539ff7, and the commits after it change
only run records, documents, pictures, the pending list, CI and the planted
faults that two checks run. It is a power recovery derivative of release
2.1 (commit e78ba5e) with the same results bit for bit, the latency of 34
cycles and the same abstract (outline, pins with their shapes and order,
supply straps). Its power on the testbench's workload at the typical corner
is **30.4 mW against release 2.1's 51.4 mW**, 40.7% lower, against the goal
of at most 43.6 mW (15% lower):

| Power (mW) | Clock tree | Sequential | Combinational | Memories | Total |
| --- | --- | --- | --- | --- | --- |
| Release 2.1 (e78ba5e) | 11.07 | 29.19 | 6.37 | 4.75 | 51.37 |
| Release 2.2 (9539ff7) | 6.82 | 13.68 | 5.54 | 4.41 | 30.45 |

* Clock gates. 83 clock gates, each a `clock_gate` wrapper in the RTL with
  its test enable from `scan_en`, take 3,516 flops of the data register
  groups that hold in at least three of the nine cycles of a window; with
  the seven configuration gates of release 2.1 the layout has 90 gates over
  3,748 registers. Each enable is its group's load condition from reset
  state. A flop draws about 5.4 uW at its clock pin in every cycle whether
  its data changes or not, and the workload carries a window in only 22% of
  its cycles, so most of the saving is in the cycles between windows.
* Skipped reads. A view's gain memory is not read for a beat whose four
  strips are zero (979 of 4,050 view beats on the workload), and an
  attenuation memory is not read for an empty slot (91 of 600).
* Placement. The gain lanes and the strip input are fenced into their
  regions, which keeps view V's lane 3 in its own channel; the nets across
  the gain memories' rows fell from 9, 140 and 142 to 3, 37 and 54, within
  the 55 that the west strip was sized for. Each clock gate stands at the
  centre of its registers, and the register copies take their source's
  gated clock.

`make power-breakdown` splits a sign-off power run by unit and kind, `make
register-groups` gives every register group's load cycles and each gate's
enable activity, and `make lockstep` compares this RTL with release 2.1's in
every cycle, every port and every memory access, and counts the skipped
reads. The measurement, the gates, the checks, what was tried and not kept
and the release run are in the run record *Release 2.2 run*.

A whole `make signoff SIGNOFF_FLAGS=--record` from a clean clone of 9539ff7,
with `build/` linked to an empty folder, an empty HOME and no shared folder
beside it, rebuilt release 2.1 from its own commit, found its final DEF byte
for byte the release 2.1 run's, built the new layout and took 4,778 s (80
minutes): **SIGNOFF PASS**, with the power goal among the goals. All 29
checks of the sign-off command that had something to judge passed, frozen
among them (ports, pins, pin order and outline against release 2.1's final
DEF, 0 changes each); lock, rebuilt, levels, faults and record had nothing
to judge in the clone. The block is signed off. The filled configuration's
DRC failed only TM2.c, which belongs to the chip and is on the pending list.
The project's own checks and design figures passed, and `make signoff` ended
with exit 0. `runs/signoff.csv` was written by that run.

## Release 2.1

Release 2.1 (commit e78ba5e) is a layout revision of release 2.0 with its
RTL and abstract: it restored register cloning from placed timing and fenced
the register port, the BIST interface and the attenuation units into their
regions (run record *Release 2.1 run*).

Releases 1.1 to 2.1 are rebuilt from their own commits: `make release-1-1`
to `make release-2-1` unpack d4472b1, de395dd, bb5f352, ffa7b59 or e78ba5e
into `build/releases/`, run that commit's own make in a clean environment and
check its final DEF against the checksum of its release run in `releases/`.
`make signoff` rebuilds release 2.1. Its final DEF is the start of sign-off's
frozen check, and the views' comparison and the band crossings measure
against its views and route guides. The floorplan places every pin from
`flow/pins_release_2_1.txt`, which `make release-2-1-pins` writes from that
DEF. The release notes (`doc/release_notes.rst`) give what changed from
release to release, and the integration notes what changed for the chip.

## Release 2.0

Release 2.0 (commit ffa7b59) is an area recovery derivative of release 1.3
with the same results bit for bit and a smaller outline, derived from the
smaller netlist at 52% and 1.6:1 (run record *Release 2.0 run*; `make
area-breakdown` measures the area by unit and kind).

| Standard cells | Release 1.3 | Release 2.0 | Release 2.1 | Release 2.2 |
| --- | --- | --- | --- | --- |
| Synthesized, after scan replacement | 69,656 cells, 1,068,686.5 um2 | 57,965 cells, 849,102.4 um2 (-20.5%) | release 2.0's netlist | 56,421 cells, 840,437.9 um2 (-21.4%) |
| Placed (final DEF) | 82,105 cells, 1,219,114.8 um2 | 67,639 cells, 951,033.1 um2 (-22.0%) | 68,363 cells, 964,948.2 um2 (-20.8%) | 65,729 cells, 961,045.0 um2 (-21.2%) |
| Flops | 7,615 | 5,562 | 5,562 and 18 copies | 5,601 and 82 copies |
| Die | 2170 x 1356 um, 2,942,520 um2 | 2006 x 1253 um, 2,513,518 um2 | release 2.0's | release 2.0's |

## Targets and results

Every figure below is from the release 2.2 run, on the layout that `make
signoff` builds at commit 9539ff7, unless the source says otherwise.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Power, typical corner, workload | at most 43.6 mW (15% below release 2.1's 51.37 mW) | 30.45 mW (internal 21.72, switching 8.71, leakage 0.01) | sign-off power and goals |
| Window rate | one every 9 cycles | 9 cycles | bench `test=workload` |
| Latency, last strip word to last cluster word | at most 37 cycles, identical | 34 cycles, every window, RTL and both netlists | bench, gatesim |
| Results against release 2.1 | bit for bit | every port in every cycle equal, 4 seeds of 3,000,000 cycles with table and BIST traffic; no memory access that release 2.1 did not make | `make lockstep` (CI) |
| clk_trig and clk_cfg setup, functional, slow corner | no violation | +0.575 ns (typical +2.162, fast +2.761) | sign-off slack |
| Hold, both modes, fast corner | no violation | +0.108 ns (slow +0.357) | sign-off slack |
| Scan shift at 25 MHz, setup, slow corner | no violation | +2.479 ns | sign-off slack |
| Port budgets (strip 3.2 ns in, cluster 3.6 ns out, register port 20 ns) | met | met; the strip inputs' worst setup slack is +0.954 ns at the slow corner (release 2.1: +1.188) | sign-off slack, clocks |
| Static IR drop | under 3% per rail | 0.075% (0.90 mV) at the assumed 150 um chip grid | sign-off ir |
| DRC, LVS, router, antennas | clean | clean, clean, 0, 0 | sign-off drc, lvs, routing, antenna |
| Density of the filled layers | the kit's minima | met but for TM2.c, which is open (the chip's TopMetal2); the fill stage reports Activ 36.6%, Metal1 47.8%, Metal2 38.0%, Metal3 38.3%, Metal4 38.8%, Metal5 38.2%, TopMetal1 33.3% | `signoff/macroom_ecf_filled.toml`, drc |
| Abstract against release 2.1 | pins, pin order and outline unchanged | 0 changes in each | sign-off frozen |
| Die area | at most 2,513,518 um2 | 2,513,518 um2 (2006 x 1253 um, release 2.0's) | sign-off goals |
| Register cloning | peak and selector registers, from placed timing | 45 registers kept 82 copies (fanout up to 12 before, 8 after; worst slack 0.798 ns before, 1.208 ns after), none undone; every copy on its source's gated clock | clone stage report |
| Clock gates | gated and ungated flops balanced | 90 gates over 3,748 registers; the largest skew between a gate's registers and the registers that feed or read them 0.167 ns slow, 0.053 ns fast (limit 0.5 ns) | `make check-clocks` |
| Units in their planned regions | no worse than release 2.1 at any unit | 6,033 of 62,745 counted cells outside their region (release 2.1: 10,114 of 65,560); V's lane 3 in its channel (904 cells outside before, 4 now); **missed** at the gain memory wrappers (216, 175, 179 against 64, 65, 58) and by 1 to 44 cells at 15 other units | `make unit-regions` |
| Nets across the gain memories' rows in the west strip | 55 per memory derived; no worse than release 2.1 | U 3, V 37, W 54 (release 2.1: 9, 140, 142) | `make band-crossings`, run in the release run's clone after it |
| SRAM clock offset | 0 to 300 ps early | 95 to 262 ps slow, 56 to 99 ps fast | `make check-clocks` |
| Strip input routes, clock nets across a memory | within twice the pin to load distance, none | 162 of 162 inputs within 1.69 times, 0 of 1,190 clock nets across a memory | `make check-routes` |
| No TopMetal2 shape, feed points at the assumed chip straps | none, all | none, 234 for VDD and 208 for VSS | `make check-topmetal2 check-feed-points` |
| Scan chains | 8, shifting with the clock gates | 801, 797, 798, 798, 798, 797, 798 and 96 flops (the 82 copies among them), all shift and capture | `make scan-shift` |
| No unknown flop clock, memory enable or control output after reset | none | none: 90 clock gate outputs in the RTL, 5,601 flop clocks in the netlist, 54 memory pins and the control outputs | `make reset-4state` |
| Hand-off views match the block | LEF, ports, clocks, port slacks within 20 ps | PASS, every port within 5.8 ps slow and 2.8 ps fast (44 slow and 3 fast port checks over 20 ps from sign-off listed as extraction differences, largest remainder 4.2 ps) | `make check-views` |
| Crosstalk on the reset and scan enable trees | under the inputs' noise margin | no net over at any corner on either extraction; worst a scan enable net of the third level, 0.374 V against 0.554 V at the fast corner on the flow's extraction; the reset tree's root net 0.294 V against 0.594 V | `make control-noise` |
| Setup with the metal fill extracted | no violation | +0.330 ns setup slow (+0.503 without the fill), +0.108 ns hold fast (flow's extraction, fill grounded) | `make fill-timing` |
| Views against release 2.1's | LEF unchanged, Liberty within the port budgets | LEF size, pins and obstructions unchanged, antenna figures of 181 pins changed; Liberty arcs of 542 pins changed, the largest the strip energy inputs' setup constraints (up to 2.18 ns larger at the slow corner, 0.72 ns at the fast), since each now also feeds its view's zero test | `make views-change` |
| Table access next to a BIST select change | refused with no effect, or completed with a guaranteed result | every edge from E - 2 to E + 3, rising and falling, on RTL and both netlists | bench `test=bist_table`, gatesim |
| Cells | about 33,000 planned | 56,421 synthesized (55,397 less buffers and ties); 65,729 placed | sign-off size, placement |
| Starting utilization | 52% | 56.6% after placement, trees and repair (die and core held at release 2.0's) | sign-off placement |

## What is closed and what is open

Closed: the specification, the interface and integration notes, the review
tables (`doc/`), the reference model and its cases, the RTL at full size,
recovered for area in release 2.0 and for power in release 2.2 with clock
gates on its data register groups and skipped memory reads, the testbench
with eleven runs at 100% line and branch coverage and an SRAM model that
keeps the datasheet's rule on the BIST select, a cycle by cycle comparison
of the RTL with release 2.1's ports and memory accesses (`make lockstep`),
the constraints for both modes, and the flow from synthesis through a
floorplan held at release 2.0's outline and pins, scan, placement with the
strip and mouth cells fixed and the register port, BIST interface,
attenuation units, gain lanes and strip input fenced into their regions,
register cloning from placed timing, clock trees with each gate at the
centre of its registers and every net to one side of a memory with each
root beside its pin, reset and scan enable trees held to a crosstalk bound,
routing, a scripted ECO stage timed at max and min RC, filler cells,
timing-aware metal fill, GDS and the hand-off views (GDS, LEF, slow and fast
Liberty, netlist, SPEF of each corner, SDC). The block's sign-off runs every
check of the sign-off command except the kit's density rules, which a second
configuration, `signoff/macroom_ecf_filled.toml`, runs on the same filled GDS
(run record *Metal fill and density rules*). Releases 1.1 to 2.1 are rebuilt
from their own commits. The nets across the gain memories' rows now stay
within the 55 that the west strip was sized for (3, 37 and 54).

Open, each with its record:

* The unit region report is worse than release 2.1's at 18 units, though
  better over all (6,033 cells outside against 10,114). The gain memory
  wrappers, left out of their channels' fence, have 216, 175 and 179 cells
  outside (release 2.1: 64, 65, 58), because their capture registers now
  stand at the stack's east end, between the lanes and the BIST band's
  read-back; fenced, they drew 14 read-back nets across the U memory's rows,
  and with the strip input fenced too the clock tree stage found no tap for
  the U gain memory. Fifteen other units have 1 to 44 more cells outside,
  most of them the repairs' buffers of the gain lanes (up to 13 a lane)
  and the configuration registers (363 against 319). Pending list; run
  record *Release 2.2 run*.
* Some units still stand partly outside their planned regions: the peak
  finders reach into the east half of their channels (1,617, 1,540 and 821
  cells outside their mouth regions), and part of the configuration
  registers' logic stands north of the register port's band. The peak
  finders are not fenced, because a fence keeps every other cell out of its
  region.
* The sign-off command's extraction takes the double-width clock trunks at
  the default width and gives the default-width nets less capacitance than
  the flow's extraction, from which the hand-off models are written. Its
  slack figures rest on the lighter extraction. Tried again at release 2.2
  (9539ff7) with the same sign-off command: unchanged in kind
  (`clknet_0_clk_trig` 182.75 fF and 1,139 ohm against 203.31 fF and 828
  ohm, 177.18 against 173.20 fF once narrowed to the default width,
  default-width nets 1.2% lighter), and the block on the flow's extraction
  meets timing (+0.503 ns setup slow, +0.115 ns hold fast). Pending list,
  `tool:` row; run record *Extraction of the wide clock trunks*.
* The fill's effect on timing is a bound with the fill taken as grounded,
  and the fill keeps only 1.5 to 2.5 points above the density minima of
  Metal2 to Metal5 (run record *Metal fill in the timing*). The crosstalk
  bound on the reset and scan enable trees counts every aggressor as
  switching together and takes a DC margin, so it is a design estimate, not
  a sign-off check; its nets are all under their margins in the release run.
* The SRAM tap search of the clock tree stage is sensitive to placement: in
  two release 2.1 trials and two release 2.2 trials (t22c, t22e) the clock
  tree stage stopped for want of a tap for gain U within the offset window
  (records *Release 2.1 run* and *Release 2.2 run*).
* The clock gates' enables are load conditions, and a stuck-on enable of a
  group whose extra loads nothing reads changes no result, so no test sees
  it; the run record lists these gates. The power goal would show one. The
  specification's Clock gating and skipped reads gives every enable.
* `make check-routes` compares a strip input's route against twice its
  distance, with distances under 50 um taken as 50 um, so a route under
  100 um passes whatever its ratio.
* `make lockstep` compares two-state simulations and does not cover resets
  shorter than their minimum or scan mode; the four-state runs and the scan
  shift check cover unknown values and scan. It compares the memory accesses
  only after the first reset, and it was run against release 2.1 alone in
  this release.
* The proof of the placed netlist with its register copies holds where each
  copy powers up like its source; a copy differs from its source only until
  the first load, since both take the same D net and enable.

Left for later work, and listed in the release notes: the cell count,
56,421 synthesized, is still well above the customer's planned 33,000 (the
specification records it); the IR figures rest on the chip TopMetal2 grid
that the integration notes assume, with the drop of sparser grids bounded in
the run record *IR drop at sparser chip grids* on an earlier layout; a
`bist_en` pulse of a single cycle in the cycle that decodes a table request
leaves that access unguaranteed, which the BIST port's rules exclude
(specification, section Known limitation); the models have no recovery or
removal arcs on the resets.

Three mutants survive, and the mutant check passes with them. A stuck-on
enable of view W's peak list gate (`rtl/peak_insert.sv`) only reloads the
list entries in cycles in which nothing reads them, one of the listed gates
above; the testbench is locked at release 2.1's files, so no test was added
for it. The other two are release 2.1's, in units that release 2.2 did not
change. The first stage of the front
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
and the views, and release 2.1's final DEF and views, which the frozen
check, the views' comparison and the band crossings start from. It runs the
sign-off command on the block and the density rules on the filled GDS side
by side, then the project's own checks and the design figures (`make
design-figures`: crosstalk bound, extraction comparison, timing with the
fill, the change of the views since release 2.1 and each unit's cells
outside its planned region). The release 2.2 run took 80 minutes. `make
release-1-1` to `make release-2-1` unpack that release's commit (d4472b1,
de395dd, bb5f352, ffa7b59, e78ba5e) into
`build/releases/`, run its own make in a clean environment and check its
final DEF against the checksum of its release run in `releases/`; `make
release-1-2-views`, `make release-1-3-views`, `make release-2-0-views` and
`make release-2-1-views` add that release's GDS and views. `SIGNOFF_FLAGS=--record` has the sign-off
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
congestion map, release 2.1 against this layout), `make area-breakdown`
(standard-cell area by unit, kind and register group), `make unit-regions`
(each unit's cells outside its planned region), `make power-breakdown`
(a sign-off power run by unit and kind; `POWER_RUN` names another run's
folder), `make register-groups` (each register group's load cycles and each
clock gate's enable activity on the workload), `make lockstep` (the RTL
against release 2.1's, cycle by cycle, ports and memory accesses; release
2.0's with `LOCKSTEP_COMMIT=ffa7b59 LOCKSTEP_PREFIX=r20_`), `make
check-lockstep-fault` and `make check-reset-4state-faults` (the planted
faults that those checks must fail on), `make check-area-script`, `make
check-power-script`,
`make check-regions-script`, `make check-clone-miss` (the clone stage must
stop on a placement without candidates),
`make bench-release-1-1` (the BIST table run must fail on release 1.1's
RTL), `make select-mutants`.
