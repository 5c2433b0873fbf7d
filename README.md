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

The release 2.5 layout, 2006 x 1253 um, drawn by `scripts/layout_picture.py`
from the final DEF of the release run: gain memories stacked at the north
edge above their logic channels, attenuation memories along the south edge
at the east end with their units north of them, the register port in the
south-west under its pins, the standard cells coloured by the unit whose
registers they serve, the spare cell clusters in blue and the decap cells in
light grey. The supply straps and the metal fill are left out.

## Release 2.5

Release 2.5 is the block at commit 3b5031c. The commits after it change
only the run record, documents, pictures and the pending list. It is a new
layout of release 2.4 (4195b63) with release 2.4's abstract, results,
latency and spare cells, for two faults:

* A table write cut by a `clk_trig` reset in its issue or sample cycle,
  while `bist_en` rose at its sample edge, was spoiled: the BIST select's
  hold came from state that the reset cleared at once, while the write
  still stood on the macro pins. The hold now comes from a flop that
  follows the table enables into the pin flops and clears with them, so the
  word holds its old or its new data. The testbench's `bist_table` run makes
  such writes and fails on release 2.4's RTL.
* Release 2.4's layout failed the project's own route check on two strip
  input routes, whose hold buffers zigzagged, so release 2.4 was not signed
  off. The flow now straightens those chains after each hold repair, and
  every strip input route is within 1.61 times its distance. No cell is
  placed in the west strip beside the W memory's rows any more, where a
  repair buffer had stood 180 um from the nearest spare cluster.

A whole `make signoff SIGNOFF_FLAGS=--record` from a clean clone of
3b5031c, with `build/` linked to an empty folder, an empty HOME and no
shared folder beside it, rebuilt release 2.2 from its own commit, found its
final DEF byte for byte the release 2.2 run's, built the new layout and
took 7,690 s (128 minutes, with a CI run beside it for its first 20
minutes): **SIGNOFF PASS**. All 29 checks of the sign-off command that had
something to judge passed, frozen among them (ports, pins, pin order and
outline against release 2.2's final DEF, which releases 2.3 and 2.4 kept, 0
changes each); lock, rebuilt, levels, faults and record had nothing to judge
in the clone. Every project check of `make signoff` passed and it ended with
exit 0, so the block is signed off. The filled configuration's DRC failed
only TM2.c, which belongs to the chip and is on the pending list. The run
record *Release 2.5 run* has the measurements, the trials and lines from the
reports, and the release notes hold the earlier releases.

## Targets and results

Every figure below is from the release 2.5 run at commit 3b5031c unless
the source says otherwise.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Power with windows back to back, typical corner | at most 58.47 mW (release 2.2's 56.775 mW on the same window plus 3%) | 56.36 mW (clock tree 8.46, sequential 21.71, combinational 15.69, memories 10.50); release 2.4: 56.89 | sign-off power and goals |
| Power over the whole workload | reported | 30.34 mW (release 2.4: 30.51) | `make power-workload` |
| Window rate, latency | one every 9 cycles; 34 cycles in every window | 9; 34 in every window, RTL and both netlists | bench `test=workload`, gatesim |
| BIST access at the second edge of a `clk_trig` reset | carried out | written and read back whole at attenuation V and gain W; edge 1 taken, edge 3 not taken | bench `test=reset_trig` |
| Table write cut by a `clk_trig` reset next to a rising `bist_en` | the old or the written word | written where the reset falls in the issue or sample cycle, old word kept in the decode cycle; 21 cut writes at gain U, V, W and attenuation V; fails on release 2.4's RTL | bench `test=bist_table` |
| Results against release 2.2 | bit for bit, but for the BIST access at a reset's second edge | every port and memory access equal in every cycle, 4 seeds of 3,000,000 cycles with table, BIST and `STATUS` traffic; the select's later fall in a reset allowed alone (30 to 43 a seed), and no BIST access at a reset's second edge; the traffic never cuts a table write with a reset next to a rising `bist_en` | `make lockstep`, `make check-lockstep-select-fault` (CI) |
| Setup, both modes | no violation | +0.593 ns slow (typical +2.165, fast +2.796); scan shift +0.821 ns slow, a reset recovery path with 4.0 ns outside (typical +1.845, fast +2.432) | sign-off slack |
| Hold, both modes | no violation | +0.121 ns fast (typical +0.213, slow +0.383) | sign-off slack |
| Port budgets | met, 4.0 ns outside for the resets in both modes | met | sign-off slack, sdc, clocks |
| Static IR drop | under 3% per rail | 0.107% (1.28 mV, VSS) and 0.099% (1.18 mV, VDD) at the assumed 150 um chip grid | sign-off ir |
| DRC, LVS, router, antennas | clean | clean, clean, 0, 0 | sign-off drc, lvs, routing, antenna |
| Density of the filled layers | the kit's minima | met but for TM2.c (the chip's TopMetal2), which is open | `signoff/macroom_ecf_filled.toml`, drc |
| Abstract against release 2.2, which releases 2.3 and 2.4 kept | pins, pin order and outline unchanged | 0 changes in each | sign-off frozen |
| Die area | at most 2,513,518 um2 | 2,513,518 um2 (2006 x 1253 um) | sign-off goals |
| Spare cells | a cluster within 170 um of every cell, never across a memory; ties at most 8 loads | 86 clusters, 1,462 cells, 18,256 um2 (1.92% of the other standard cells); at most 160 um | `make spare-cells` |
| Metal revision | four abutting tie pairs, each bit on its tie-low and in its read data flop's cone | pass; reads 0 | `make check-revision`, bench reset check |
| Decap cells | where the rules allow | 72,488, in every gap of four sites or more; no M1.b marker | `make decap-cells`, sign-off drc |
| Register cloning | copies on their source's gated clock | 47 registers kept 89 copies, one undone; all 89 on their source's gate | clone stage report, `make check-clone-clocks` |
| Clock gates and SRAM clocks | gate skew under 0.5 ns; SRAM clocks 0 to 300 ps early | 90 gates over 3,755 registers, skew at most 0.143 ns slow, 0.076 ns fast; SRAM clocks 140 to 195 ps early slow, 54 to 96 ps fast | `make check-clocks` |
| Strip input routes, clock nets across a memory | within twice the distance, none | all 162 within twice, the longest 1.61 times (`strip_v_energy[20]`, 85.0 um for 52.6 um); 0 of 1,158 clock nets across a memory | `make check-routes` |
| Scan chains | shift and capture | 802, 799, 799, 799, 799, 799, 799 and 96 flops (5,692: the 5,603 registers and the 89 copies), spare flops outside | `make scan-shift` |
| No unknown clock or memory enable after reset | none | none (90 gate outputs in the RTL, 5,603 flop clocks in the final netlist, 54 memory pins) | `make reset-4state` |
| Hand-off views | within 20 ps of the block | PASS, 1,122 unannotated drivers at each corner, all open outputs of spare cells and revision tie-highs; largest model difference 5.3 ps slow | `make check-views` |
| Crosstalk on the reset and scan enable trees | under the noise margin | no net over at any corner on either extraction; worst 0.358 V against 0.554 V (scan enable root net, fast, flow's extraction) | `make control-noise` |
| Setup with the metal fill | no violation | +0.266 ns setup slow (+0.481 without the fill), +0.124 ns hold fast (flow's extraction, fill grounded) | `make fill-timing` |
| Views against release 2.2's | LEF unchanged, Liberty within the port budgets | LEF size, pins and obstructions unchanged, antenna figures of 182 pins changed; Liberty arcs of 542 pins changed, the largest the clock-to-output arc of `cluster_word[45]`, 1.37 ns later at the slow corner; every port within its budget (cluster outputs +1.677 ns) | `make views-change`, sign-off slack |
| Units in their planned regions | no worse than release 2.2 at any unit | **missed**: 6,291 of 63,116 counted cells outside their region (release 2.2: 6,033 of 62,745), worse at 20 units (view U's peak finder 1,793 against 1,617, V's gain memory wrapper 199 against 175, BIST 453 against 429, U's attenuation memory wrapper 226 against 204) | `make unit-regions` |
| Nets across the gain memories' rows | 55 per memory; no worse than release 2.2 | U 5, V 40, W 53, within 55; **missed** against release 2.2 at U and V (3, 38, 55; release 2.4: 3, 46, 59) | `make band-crossings` |
| Placed cells and utilization | about 33,000 cells planned | 56,434 synthesized; 67,459 in the final layout (spares, ties, trees and repair buffers included, fill, decap and antenna cells out); 57.3% | sign-off size, placement |

## What is closed and what is open

Closed: the specification, the interface and integration notes and the
review tables (`doc/`), the reference model and its cases, the RTL with its
clock gates, skipped reads and metal revision field, the testbench (eleven
runs, 100% line and branch coverage, the BIST select hold's 15 mutants
caught by `make select-mutants`), a cycle by cycle comparison with
release 2.2 (`make lockstep`), the constraints for both modes, and the flow
from synthesis through a floorplan held at release 2.0's outline and pins,
scan, spare cells and revision ties placed before global placement, fenced
placement, register cloning, clock trees with their SRAM tap search, routing,
a scripted ECO stage, decap and filler cells, metal fill, GDS and the hand-off
views. Releases 1.1 to 2.2 are rebuilt from their own commits. The ECO
patch in `eco/` is release 1.2's, which applies at that release's commit
(de395dd) and is not part of the build or CI.

Open, each with its record:

* The nets across the gain memories' rows are 5, 40 and 53, within the 55
  that the west strip was sized for, but U and V are worse than release
  2.2's 3 and 38. No flow step holds the count: most of them are register
  read-back nets that the router takes round the stack's west end, and view
  W has a margin of two nets. Buffers at the channels' east mouths did not
  lower it (trial m1). Pending list; run record *Release 2.5 run*.
* The unit region report is worse than release 2.2's at 20 units, though the
  fences are the same, most of them by repair buffers. Pending list; run
  records *Release 2.3 run* to *Release 2.5 run*.
* The shift reset bound counts the clock latency at the flops. In the
  former form, with the latency ignored there but counted in the input
  delay's reference, release 2.4's layout missed by about 0.76 ns. The clock
  tree stage removes only the buffers right behind a reset pin's port
  buffer, and in release 2.4's layout a 1x slew buffer stood behind it and
  the bypass mux kept its 1x size (run record *Release 2.4 run*). Neither
  was measured again on release 2.5's layout.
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
  at release 2.5: unchanged in kind, and the block meets timing on the
  flow's extraction (+0.481 ns setup slow, +0.123 ns hold fast). Pending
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
  verdicts of the bench cases on the select at a reset rest on the SRAM
  model's rule on the select, which the datasheet states as a ban, not as a
  behaviour. A table write cut by a reset after its decode cycle may already
  be written while the request's later execution is refused with
  `cfg_error`, as the interface states.

Left for later work, and listed in the release notes: the cell count
(table above) is well above the customer's planned 33,000; the IR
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
`make reset-4state`, `make check-clone-clocks`, `make select-mutants`, and the bad inputs that the
checks must fail on: `make check-spare-drop`, `check-revision-faults`,
`check-constraints-fault`, `check-lockstep-fault`, `check-lockstep-select-fault`,
`check-reset-4state-faults`, `check-window-figures`, `check-revision-field`,
`check-decap-landings` and `check-clone-miss`.
