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

The release 2.4 layout, 2006 x 1253 um, drawn by `scripts/layout_picture.py`
from the final DEF of the release run: gain memories stacked at the north
edge above their logic channels, attenuation memories along the south edge
at the east end with their units north of them, the register port in the
south-west under its pins, the standard cells coloured by the unit whose
registers they serve, the spare cell clusters in blue and the decap cells in
light grey. The supply straps and the metal fill are left out.

## Release 2.4

Release 2.4 is the block at commit 4195b63. The commits after it change
only the run record, documents, pictures, the pending list and one report
script (the region report's name pattern for the reset tree's new source
buffer). It is a new layout of release 2.3 (48500a8) with release 2.3's
abstract, results, latency and spare cells, for three faults:

* A BIST access that the port took at the second `clk_trig` edge of a reset
  reached the macros at the edge where the reset moved their select, and
  was spoiled. The select now falls at the fourth edge of the reset, one
  edge after the strobes, so the access is carried out. The testbench's
  `reset_trig` run writes at the first three edges of a reset and reads the
  words back; it fails on release 2.3's RTL.
* The scan shift constraints gave both resets 0 ns outside the block. They
  now give them the 4.0 ns of the port budgets, and the block meets them:
  +0.613 ns at the slow corner. The reset tree is fed from a strong buffer
  beside its source, and the reset pins' path before it is shorter.
* The sign-off configuration's reasons for the two qualified register port
  crossings now state the condition that they rest on.

A whole `make signoff SIGNOFF_FLAGS=--record` from a clean clone of
4195b63, with `build/` linked to an empty folder, an empty HOME and no
shared folder beside it, rebuilt release 2.2 from its own commit, found its
final DEF byte for byte the release 2.2 run's, built the new layout and took
7,931 s (132 minutes, with a CI run beside it): **SIGNOFF PASS**. All 29
checks of the sign-off command that had something to judge passed, frozen
among them (ports, pins, pin order and outline against release 2.2's final
DEF, which release 2.3 kept, 0 changes each); lock, rebuilt, levels, faults
and record had nothing to judge in the clone. The block is signed off. The
filled configuration's DRC failed only TM2.c, which belongs to the chip and
is on the pending list. `make signoff` ended with exit 2, for two of the
project's own checks: `make check-routes` fails on two strip input routes
(listed below), and the region report stopped on the new buffer's name, which
commit 9d8c5d1 mends; the report and the workload power were then run on
the release run's layout. The run record *Release 2.4 run* has the
measurements, the trials and lines from the reports, and the release notes
hold the earlier releases.

## Targets and results

Every figure below is from the release 2.4 run at commit 4195b63 unless
the source says otherwise.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Power with windows back to back, typical corner | at most 58.47 mW (release 2.2's 56.775 mW on the same window plus 3%) | 56.89 mW (clock tree 8.68, sequential 21.72, combinational 15.97, memories 10.51); release 2.3: 56.57 | sign-off power and goals |
| Power over the whole workload | reported | 30.51 mW (release 2.3: 30.40) | `make power-workload` |
| Window rate, latency | one every 9 cycles; 34 cycles in every window | 9; 34 in every window, RTL and both netlists | bench `test=workload`, gatesim |
| BIST access at the second edge of a `clk_trig` reset | carried out | written and read back whole at attenuation V and gain W; edge 1 taken, edge 3 not taken | bench `test=reset_trig` |
| Results against release 2.2 | bit for bit, but for the BIST access at a reset's second edge | every port and memory access equal in every cycle, 4 seeds of 3,000,000 cycles with table, BIST and `STATUS` traffic; the select's later fall in a reset allowed alone (30 to 43 a seed), and no BIST access at a reset's second edge (18 to 23 held back a seed) | `make lockstep`, `make check-lockstep-select-fault` (CI) |
| Setup, both modes | no violation | +0.540 ns slow (typical +2.216, fast +2.811); scan shift +0.613 ns slow, a reset recovery path with 4.0 ns outside (typical +1.700, fast +2.326) | sign-off slack |
| Hold, both modes | no violation | +0.111 ns fast (typical +0.209, slow +0.380) | sign-off slack |
| Port budgets | met, 4.0 ns outside for the resets in both modes | met | sign-off slack, sdc, clocks |
| Static IR drop | under 3% per rail | 0.099% (1.19 mV) at the assumed 150 um chip grid | sign-off ir |
| DRC, LVS, router, antennas | clean | clean, clean, 0, 0 | sign-off drc, lvs, routing, antenna |
| Density of the filled layers | the kit's minima | met but for TM2.c (the chip's TopMetal2), which is open | `signoff/macroom_ecf_filled.toml`, drc |
| Abstract against release 2.2, which release 2.3 kept | pins, pin order and outline unchanged | 0 changes in each | sign-off frozen |
| Die area | at most 2,513,518 um2 | 2,513,518 um2 (2006 x 1253 um) | sign-off goals |
| Spare cells | a cluster within 170 um of every cell, never across a memory; ties at most 8 loads | 86 clusters, 1,462 cells, 18,256 um2 (1.91% of the other standard cells); at most 165 um | `make spare-cells` |
| Metal revision | four abutting tie pairs, each bit on its tie-low and in its read data flop's cone | pass; reads 0 | `make check-revision`, bench reset check |
| Decap cells | where the rules allow | 72,368, in every gap of four sites or more; no M1.b marker | `make decap-cells`, sign-off drc |
| Register cloning | copies on their source's gated clock | 43 registers kept 79 copies, one undone; all 79 on their source's gate | clone stage report, `make check-clone-clocks` |
| Clock gates and SRAM clocks | gate skew under 0.5 ns; SRAM clocks 0 to 300 ps early | 90 gates over 3,745 registers, skew at most 0.156 ns slow, 0.068 ns fast; SRAM clocks 158 to 233 ps early slow, 72 to 87 ps fast | `make check-clocks` |
| Strip input routes, clock nets across a memory | within twice the distance, none | **missed**: 160 of 162 within twice, `strip_v_energy[24]` and `[26]` at 2.07 and 2.21 times (107.1 and 114.4 um for 51.8 um); 0 of 1,151 clock nets across a memory | `make check-routes` |
| Scan chains | shift and capture | 800, 798, 797, 798, 797, 798, 797 and 96 flops (5,681: the 5,602 registers and the 79 copies), spare flops outside | `make scan-shift` |
| No unknown clock or memory enable after reset | none | none (90 gate outputs in the RTL, 5,602 flop clocks in the final netlist, 54 memory pins) | `make reset-4state` |
| Hand-off views | within 20 ps of the block | PASS, 1,122 unannotated drivers at each corner, all open outputs of spare cells and revision tie-highs; largest model difference 6.9 ps slow | `make check-views` |
| Crosstalk on the reset and scan enable trees | under the noise margin | no net over at any corner on either extraction; worst 0.352 V against 0.554 V (scan enable root net, fast, flow's extraction) | `make control-noise` |
| Setup with the metal fill | no violation | +0.395 ns setup slow (+0.506 without the fill), +0.122 ns hold fast (flow's extraction, fill grounded) | `make fill-timing` |
| Views against release 2.2's | LEF unchanged, Liberty within the port budgets | LEF size, pins and obstructions unchanged, antenna figures of 180 pins changed; Liberty arcs of 542 pins changed, the largest the setup constraint of `strip_v_energy[15]`, 0.97 ns smaller at the slow corner; every port within its budget | `make views-change`, sign-off slack |
| Units in their planned regions | no worse than release 2.2 at any unit | **missed**: 6,058 of 63,473 counted cells outside their region (release 2.2: 6,033 of 62,745), worse at 18 units (view U's peak finder 1,657 against 1,617, W's first gain lane 28 against 4, BIST 450 against 429, register file 378 against 363) | `make unit-regions` |
| Nets across the gain memories' rows | 55 per memory; no worse than release 2.2 | **missed**: U 3, V 46, W 59 (release 2.2: 3, 38, 55; release 2.3: 5, 39, 53) | `make band-crossings` |
| Placed cells and utilization | about 33,000 cells planned | 56,781 synthesized; 67,894 placed (spares and ties included, fill and decaps out); 57.3% | sign-off size, placement |

## What is closed and what is open

Closed: the specification, the interface and integration notes and the
review tables (`doc/`), the reference model and its cases, the RTL with its
clock gates, skipped reads and metal revision field, the testbench (eleven
runs, 100% line and branch coverage), a cycle by cycle comparison with
release 2.2 (`make lockstep`), the constraints for both modes, and the flow
from synthesis through a floorplan held at release 2.0's outline and pins,
scan, spare cells and revision ties placed before global placement, fenced
placement, register cloning, clock trees with their SRAM tap search, routing,
a scripted ECO stage, decap and filler cells, metal fill, GDS and the hand-off
views. Releases 1.1 to 2.2 are rebuilt from their own commits.

Open, each with its record:

* Two strip input routes of view V are longer than twice their distance
  (`make check-routes`, 2.07 and 2.21 times), where release 2.3 had all 162
  within 1.85 times. No fix was tried. Pending list; run record *Release 2.4
  run*.
* The nets across the gain memories' rows are 3, 46 and 59, so view W has
  four more than the 55 that the west strip was sized for, and V and W are
  worse than release 2.2 (3, 38 and 55). Routing is clean. No fix was tried.
  Pending list.
* The unit region report is worse than release 2.2's at 18 units, though the
  fences are the same, most of them by repair buffers. Pending list; run
  records *Release 2.3 run* and *Release 2.4 run*.
* The shift reset bound counts the clock latency at the flops. In the
  former form, with the latency ignored there but counted in the input
  delay's reference, the release layout misses by about 0.76 ns. The clock
  tree stage removes only the buffers right behind a reset pin's port
  buffer, so in the release layout a 1x slew buffer stands behind it and the
  bypass mux kept its 1x size (run record *Release 2.4 run*).
* A `clk_trig` reset that falls in a table access's sample cycle while
  `bist_en` rises at that edge could let the select rise at the macro's
  sample edge, since the reset clears the register side's state at once.
  This was found by reading the RTL, not by a test, and is the same in
  release 2.3.
* The clock tree stage's SRAM tap search tries delay buffers where a
  buffer alone lands no tap, but where neither search finds one it stops
  with its reason after the tree is built, not before (run record *SRAM
  clock tap search*).
* The M1.b case that had kept decap cells out was not seen on this flow's
  routing, so the filler stage's rule takes out no decap and is shown only
  on planted Via1 landings (run record *Decap cells in the filler stage*).
* The sign-off command's extraction takes the double-width clock trunks at
  the default width and gives default-width nets less capacitance than the
  flow's extraction, from which the hand-off models are written. Tried again
  at release 2.4: unchanged in kind, and the block meets timing on the
  flow's extraction (+0.506 ns setup slow, +0.113 ns hold fast). Pending
  list, `tool:` row; run record *Extraction of the wide clock trunks*.
* The fill's effect on timing is a bound with the fill grounded, and the
  crosstalk bound on the reset and scan enable trees is a design estimate.
* Three mutants survive, and the mutant check passes with them: view W's
  peak list gate enable stuck at 1 and a lost reset of the front end's first
  clk_trig reset synchronizer stage change nothing that the specification
  fixes at a port, and an inverted bit of the writable-register decode is
  equivalent (run record *Surviving mutants of release 2.2*). A stuck-on
  clock gate enable whose extra loads nothing reads is seen by no test.
* The spare flops are outside the scan chains, so a change that uses one
  leaves it untested by scan. `make lockstep` against release 2.2 will
  mismatch on `STATUS` reads once the revision is not 0. `make check-routes`
  takes distances under 50 um as 50 um. The proof of the placed netlist with
  its register copies holds where each copy powers up like its source. The
  verdict of the new bench case rests on the SRAM model's rule on the
  select, which the datasheet states as a ban, not as a behaviour.

Left for later work, and listed in the release notes: the cell count,
56,781 synthesized, is well above the customer's planned 33,000; the IR
figures rest on the chip TopMetal2 grid that the integration notes assume;
a `bist_en` pulse of a single cycle in the cycle that decodes a table request
leaves that access unguaranteed (specification, section Known limitation);
the models have no recovery or removal arcs on the resets.

## Using it

The test command, which `.ci/run` calls and CI runs on every landing:

    make ci

`make signoff` rebuilds everything from a clean checkout to the filled GDS
and the views, and release 2.2's final DEF and views, which the frozen
check, the views' comparison and the band crossings start from. It runs the
sign-off command on the block and the density rules on the filled GDS side
by side, then the project's own checks and the design figures (`make
design-figures`). `SIGNOFF_FLAGS=--record` has the sign-off command write
`runs/signoff.csv`. `make release-1-1` to `make release-2-2` rebuild an
earlier release from its own commit and check its final DEF against the
checksum in `releases/`.

It needs, besides GNU make and Python 3: the `signoff` command of this
machine (the project's sign-off), Verilator, KLayout and its Python module
(`$PYTHON_EXE`), the static timer `sta` of OpenSTA, the synthesis, layout,
equivalence and four-state simulation tools named in `tools/README.rst`,
OpenROAD, and the IHP SG13G2 kit under `$PDK_ROOT` with the IHP platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `tools/` holds everything that
names a tool.

Other targets: `make synth`, `make place`, `make final`, `make views`, `make
bench`, `make equivalence`, `make lockstep` (the RTL against release 2.2's,
ports and memory accesses in every cycle), `make spare-cells`, `make
check-revision`, `make decap-cells`, `make power-breakdown`, `make
power-workload`, `make unit-regions`, `make band-crossings`, `make
check-clocks`, `make check-routes`, `make check-views`, `make scan-shift`,
`make reset-4state`, `make check-clone-clocks`, and the bad inputs that the
checks must fail on: `make check-spare-drop`, `check-revision-faults`,
`check-constraints-fault`, `check-lockstep-fault`, `check-lockstep-select-fault`,
`check-reset-4state-faults`, `check-window-figures`, `check-revision-field`,
`check-decap-landings` and `check-clone-miss`.
