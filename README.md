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

![Routed layout](doc/layout.png)

The routed block, 2170 x 1356 um: gain memories stacked north-west above
their logic channels, attenuation memories along the south edge at the east
end, TopMetal1 supply straps.

## Targets and results

The block is signed off: the whole sign-off run gives SIGNOFF PASS, and the
project's own checks pass.

Figures are from the whole sign-off run of `runs/signoff_final.rst` on the
layout that `make final views` builds at commit c29989a, and from the
project's own checks on the same layout.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Window rate | one every 9 cycles | 9 cycles | bench `test=workload` |
| Latency, last strip word to last cluster word | at most 37 cycles, identical | 34 cycles, every window, RTL and both netlists | bench, gatesim |
| clk_trig and clk_cfg setup, functional, slow corner | no violation | +0.311 ns | sign-off slack |
| Hold, both modes, fast corner | no violation | +0.050 ns | sign-off slack |
| Scan shift at 25 MHz, setup, slow corner | no violation | +2.23 ns | sign-off slack |
| Port budgets (strip 3.2 ns in, cluster 3.6 ns out, register port 20 ns) | met | met, port skew 0.178 ns | sign-off slack, clocks |
| Static IR drop | under 3% per rail | VDD 0.044%, VSS 0.041% | sign-off ir |
| DRC, LVS, router | clean | 0, clean, 0 | sign-off drc, lvs, routing |
| SRAM clock offset | 0 to 300 ps early | 164 to 261 ps slow, 48 to 109 ps fast | `make check-clocks` |
| No TopMetal2 shape, feed points at the assumed chip straps | none, all | none, 252 a rail | `make check-topmetal2 check-feed-points` |
| Scan chains | 8, shifting | 7 x 1082 to 1085 and 1 x 96 flops, all shift | `make scan-shift` |
| No unknown control output after reset | none | none, RTL and netlist | `make reset-4state` |
| Cells | about 33,000 planned | 71,089 synthesized at P = 3 (planned size corrected) | `runs/trial_synthesis.rst` |
| Starting utilization | 52% | 52.0%; 57% after placement, tree and repair | `runs/trial_placement.rst` |

## What is closed and what is open

Closed: the specification, the interface and integration notes, the review
table (`doc/`), the reference model and its cases, the RTL at full size and
frozen, the testbench with ten runs at 100% line and branch coverage, the
constraints for both modes, and the flow from synthesis through floorplan,
scan, placement with register cloning, clock trees, routing, a scripted ECO
stage, fill, GDS and the hand-off views (GDS, LEF, slow and fast Liberty,
netlist, SPEF, SDC).

Open: nothing of the sign-off. Left for later work: the cell count is more
than twice the customer's planned 33,000 (the specification corrects it);
metal density was not checked by the DRC deck; the IR figures rest on the
chip TopMetal2 strap pitch that the integration notes assume; the SRAM
clock offsets are set by an ECO step on the routed database rather than by
the tree builder. The kit's TopMetal2 wide-line spacing rule has nothing to
apply to in the block, since `make check-topmetal2` finds no TopMetal2 shape.

Two mutants survive, and the mutant check passes with them: the first stage
of the front end's clk_trig reset synchronizer left without reset only lets
`cfg_ack` rise a cycle sooner after a clk_cfg reset, whose timing is free, and
an inverted bit in the SUM_TOLERANCE address compare gives the same result
for all sixteen register addresses.

## Using it

The test command, which `.ci/run` calls and CI runs on every landing:

    make ci

`make signoff` rebuilds everything from a clean checkout to GDS and the views
and runs the sign-off command and the project's own checks. It needs, besides
GNU make and Python 3: the `signoff` command of this machine (the project's
sign-off), Verilator, KLayout, the synthesis, layout, equivalence and
four-state simulation tools named in `tools/README.rst`, OpenROAD, and the IHP
SG13G2 kit under `$PDK_ROOT` with the IHP platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. `tools/` holds everything that names a tool.

Other targets: `make synth`, `make place`, `make final`, `make views`,
`make bench`, `make equivalence`, `make early`, `make own-checks`,
`make scan-shift`, `make reset-4state`, `make check-macro-flops`.
