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

The release 2.3 layout, 2006 x 1253 um, drawn by `scripts/layout_picture.py`
from the final DEF of the release run: gain memories stacked at the north
edge above their logic channels, attenuation memories along the south edge
at the east end with their units north of them, the register port in the
south-west under its pins, the standard cells coloured by the unit whose
registers they serve, the spare cell clusters in blue and the decap cells in
light grey. The supply straps and the metal fill are left out.

## Release 2.3

Release 2.3 is the block at commit 48500a8. The commits after it change
only run records, documents and pictures. It is a tape-out base on release
2.2 (9539ff7), with release 2.2's results bit for bit, the latency of 34
cycles and release 2.2's abstract (outline, pins with their shapes and
order, supply straps), and it adds:

* 86 spare cell clusters on a grid over the rows, with a row along each gain
  channel, so that a later fix needs new metal layers alone. Every standard
  cell has a cluster within 160 um of Manhattan distance that does not cross
  a memory (limit 170 um).
* A four-bit metal revision in `STATUS` bits 31:28, 0 in this release, from
  four tie-low and tie-high pairs that a metal-only change rewires.
* 72,350 decap cells, in every gap of four free sites or more.
* Power judged with windows back to back: **56.57 mW** against release
  2.2's 56.78 mW on the same window and stimulus (goal at most 58.47 mW, 3%
  above), and 30.40 mW over the whole workload (release 2.2: 30.45 mW).

A whole `make signoff SIGNOFF_FLAGS=--record` from a clean clone of
48500a8, with `build/` linked to an empty folder, an empty HOME and no
shared folder beside it, rebuilt release 2.2 from its own commit, found its
final DEF byte for byte the release 2.2 run's, built the new layout and took
5,827 s (97 minutes): **SIGNOFF PASS**, with the power goal among the goals.
All 29 checks of the sign-off command that had something to judge passed,
frozen among them (ports, pins, pin order and outline against release 2.2's
final DEF, 0 changes each); lock, rebuilt, levels, faults and record had
nothing to judge in the clone. The block is signed off. The filled
configuration's DRC failed only TM2.c, which belongs to the chip and is on
the pending list. The project's own checks and design figures passed, and
`make signoff` ended with exit 0. A first release run of 52a54a1 gave the
same layout byte for byte and the same verdict, but two of the project's
scripts stopped on the spare cells' open outputs, which 48500a8 mends. The
run record *Release 2.3 run* has the measurements, the trials and lines from
the reports, and the release notes hold the earlier releases.

## Targets and results

Every figure below is from the release 2.3 run at commit 48500a8 unless
the source says otherwise.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Power with windows back to back, typical corner | at most 58.47 mW (release 2.2's 56.775 mW on the same window plus 3%) | 56.57 mW (clock tree 8.86, sequential 21.66, combinational 15.55, memories 10.50) | sign-off power and goals |
| Power over the whole workload | reported | 30.40 mW (release 2.2: 30.45) | `make power-workload` |
| Window rate, latency | one every 9 cycles; 34 cycles in every window | 9; 34 in every window, RTL and both netlists | bench `test=workload`, gatesim |
| Results against release 2.2 | bit for bit | every port and memory access equal in every cycle, 4 seeds of 3,000,000 cycles with table, BIST and `STATUS` traffic | `make lockstep` (CI) |
| Setup, both modes | no violation | +0.616 ns slow (typical +2.299, fast +2.843); scan shift +2.979 ns slow | sign-off slack |
| Hold, both modes | no violation | +0.122 ns fast (typical +0.212, slow +0.383) | sign-off slack |
| Port budgets | met | met | sign-off slack, clocks |
| Static IR drop | under 3% per rail | 0.169% (2.03 mV) at the assumed 150 um chip grid | sign-off ir |
| DRC, LVS, router, antennas | clean | clean, clean, 0, 0 | sign-off drc, lvs, routing, antenna |
| Density of the filled layers | the kit's minima | met but for TM2.c (the chip's TopMetal2), which is open | `signoff/macroom_ecf_filled.toml`, drc |
| Abstract against release 2.2 | pins, pin order and outline unchanged | 0 changes in each | sign-off frozen |
| Die area | at most 2,513,518 um2 | 2,513,518 um2 (2006 x 1253 um) | sign-off goals |
| Spare cells | a cluster within 170 um of every cell, never across a memory; ties at most 8 loads | 86 clusters, 1,462 cells, 18,256 um2 (1.91% of the other standard cells); at most 160 um; ties 8, 8, 7, 4 loads | `make spare-cells` |
| Metal revision | four abutting tie pairs, each bit on its tie-low and in its read data flop's cone | pass; reads 0 | `make check-revision`, bench reset check |
| Decap cells | where the rules allow | 72,350 (861,167 um2, 53 uW typical leakage), in all 320 rows; no M1.b marker | `make decap-cells`, sign-off drc |
| Register cloning | copies on their source's gated clock | 42 registers kept 83 copies (largest fanout 13 before, 8 after; worst slack 0.813 ns before, 1.171 ns after), one undone; all 83 on the winner gate | clone stage report, `make check-clone-clocks` |
| Clock gates and SRAM clocks | gate skew under 0.5 ns; SRAM clocks 0 to 300 ps early | 90 gates over 3,749 registers, skew at most 0.164 ns slow, 0.112 ns fast; SRAM clocks 160 to 239 ps early slow, 34 to 87 ps fast | `make check-clocks` |
| Strip input routes, clock nets across a memory | within twice the distance, none | 162 of 162 within 1.85 times, 0 of 1,209 clock nets across a memory | `make check-routes` |
| Scan chains | shift and capture | 801, 798, 798, 797, 798, 798, 798 and 96 flops (5,684: the 5,601 registers and the 83 copies), spare flops outside | `make scan-shift` |
| No unknown clock or memory enable after reset | none | none (90 gate outputs in the RTL, 5,601 flop clocks, 54 memory pins) | `make reset-4state` |
| Hand-off views | within 20 ps of the block | PASS, 1,122 unannotated drivers at each corner, all open outputs of spare cells and revision tie-highs; largest model difference 4.1 ps slow | `make check-views` |
| Crosstalk on the reset and scan enable trees | under the noise margin | no net over at any corner on either extraction; worst 0.453 V against 0.594 V (reset feed net, fast, flow's extraction) | `make control-noise` |
| Setup with the metal fill | no violation | +0.398 ns setup slow (+0.531 without the fill), +0.126 ns hold fast (flow's extraction, fill grounded) | `make fill-timing` |
| Views against release 2.2's | LEF unchanged, Liberty within the port budgets | LEF size, pins and obstructions unchanged, antenna figures of 176 pins changed; Liberty arcs of 542 pins changed, the largest `cluster_valid` clock-to-output 1.16 ns later at the slow corner, within its budget | `make views-change` |
| Units in their planned regions | no worse than release 2.2 at any unit | **missed**: 6,092 of 63,408 counted cells outside their region (release 2.2: 6,033 of 62,745), worse at 19 units (view U's peak finder 1,885 against 1,617; cluster output, select and energy split 44, 29, 17 against 18, 0, 0) | `make unit-regions` |
| Nets across the gain memories' rows | 55 per memory; no worse than release 2.2 | U 5, V 39, W 53, within 55; **missed** against release 2.2 (3, 38, 55) at U and V by 2 and 1 nets (run in the release run's first clone, identical layout) | `make band-crossings` |
| Placed cells and utilization | about 33,000 cells planned | 56,998 synthesized; 67,878 placed (spares and ties included, fill and decaps out); 57.3% | sign-off size, placement |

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

* The unit region report is worse than release 2.2's at 19 units, though
  the fences are the same: view U's peak finder (1,885 cells outside against
  1,617), the gain memory wrappers, the BIST interface, the cluster output,
  select and energy split units (44, 29 and 17 against 18, 0 and 0) and 1 to
  10 more cells at 13 others, most of them repair buffers. Fencing the peak
  finders and the centre made the routing far worse. Pending list; run record
  *Release 2.3 run*.
* The nets across the gain memories' rows are 5, 39 and 53, within the 55
  that the west strip was sized for, but 2 and 1 more than release 2.2's at
  U and V. Pending list.
* The clock tree stage's SRAM tap search now tries delay buffers where a
  buffer alone lands no tap, but where neither search finds one it stops
  with its reason after the tree is built, not before (run record *SRAM
  clock tap search*).
* The M1.b case that had kept decap cells out was not seen on this flow's
  routing, so the filler stage's rule takes out no decap and is shown only
  on planted Via1 landings (run record *Decap cells in the filler stage*).
* The sign-off command's extraction takes the double-width clock trunks at
  the default width and gives default-width nets less capacitance than the
  flow's extraction, from which the hand-off models are written. Tried again
  at release 2.3: unchanged in kind, and the block meets timing on the
  flow's extraction (+0.530 ns setup slow, +0.127 ns hold fast). Pending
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
  its register copies holds where each copy powers up like its source.

Left for later work, and listed in the release notes: the cell count,
56,998 synthesized, is well above the customer's planned 33,000; the IR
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
`check-constraints-fault`, `check-lockstep-fault`,
`check-reset-4state-faults`, `check-window-figures`, `check-revision-field`,
`check-decap-landings` and `check-clone-miss`.
