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

![Detailed placement](doc/placed.png)

The picture is the detailed placement of the trial placement run: gain
memories stacked north-west above their logic channels, attenuation memories
along the south edge at the east end, TopMetal1 supply straps.

## Targets and results

The design is not signed off. The figures below come from the runs named,
at commit 3eefc15 and later (see `runs/runs.rst`).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Window rate | one every 9 cycles | 9 cycles | bench `test=workload` |
| Latency, last strip word to last cluster word | at most 37 cycles, identical | 34 cycles, every window | bench `test=workload` |
| Bit-exact against the model | every slot | all ten bench runs pass | `signoff --only bench` |
| clk_trig setup, slow corner | 8.0 ns, no violation | +0.303 ns after detailed placement, ideal clocks | trial placement |
| clk_cfg setup and hold, both clocks' hold | no violation | not yet measured (no clock tree) | |
| Strip input, cluster output, register port budgets | 3.2, 3.6, 20 ns | in the constraints; checked by the early sign-off run | trial placement |
| Static IR drop | under 3% per rail | not yet measured | |
| Cells | about 33,000 planned | 71,089 at P = 3 (planned size corrected) | trial synthesis |
| Starting utilization | 52% | 52.0% (die 2170 x 1356 um) | trial placement |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
the review table (`doc/design_review.rst`), the reference model and its cases,
the whole RTL at full size, the testbench with ten runs, the constraints for
both modes, and the flow through detailed placement with register cloning and
scan stitching. The bench, the mutant check, the equivalence proof of the
placed netlist, the early constraint check, the floorplan check and the SRAM
pin flop check pass.

Open: clock trees, routing, the ECO stage, fill, GDS and the hand-off views;
the full sign-off run; coverage (from RTL freeze); the netlist testbench
runs; the scan shift simulation and four-state reset simulation; RTL freeze.
Two mutants survive, and the mutant check passes with them: the first stage
of the front end's clk_trig reset synchronizer left without reset only lets
`cfg_ack` rise a cycle sooner after a clk_cfg reset, whose timing is free, and
an inverted bit in the SUM_TOLERANCE address compare gives the same result
for all sixteen register addresses.

## Using it

The test command, which `.ci/run` calls and CI runs on every landing:

    make ci

It needs, besides GNU make and Python 3: the `signoff` command of this
machine (the project's sign-off), Verilator, the synthesis, layout and
equivalence tools named in `tools/README.rst`, OpenROAD, and the IHP SG13G2
kit under `$PDK_ROOT` with the IHP platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `tools/` holds everything that names a tool.

Other targets: `make synth`, `make place`, `make bench`, `make equivalence`,
`make early`, `make check-macro-flops`, `make layout-picture`.
