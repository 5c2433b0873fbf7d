First whole sign-off run
========================

Run: ``signoff run signoff/macroom_ecf.toml --out build/signoff/full -j 8``
on the routed layout of ``make final views`` at commit c407d31, every check,
both modes, three corners. It took 40 minutes, most of it the DRC deck's extra
rules.

Verdict: SIGNOFF FAIL. 25 checks passed, among them bench, coverage, mutants,
equiv, rtl, structure, crossings, placement, macros, grid, antenna, routing,
power, IR drop, DRC and LVS. Failed: electrical, slack, clocks, gatesim and
record.

Main figures:

==================================  ===============
Figure                              Value
==================================  ===============
setup slack, func, slow             +0.166 ns
hold slack, all modes, fast         +0.077 ns
setup slack, shift, slow            -10.161 ns
clock latency / skew, clk_trig      1.607 / 0.440 ns
power (workload)                    65.8 mW
static IR drop                      0.057% (0.69 mV)
DRC / router violations / LVS       0 / 0 / clean
utilisation                         56.0%
==================================  ===============

Failures, cause and fix
-----------------------

* electrical: 105 ports met logic with no buffer, and one pin was 304 fF
  against a 300 fF limit. The flow now runs ``buffer_ports`` before placement
  and buffers each scan input at stitching, and the ECO repair keeps 15% of
  the capacitance and slew limits in hand, since the sign-off extraction takes
  1.12 times the nominal capacitance at the slow corner.
* slack, shift mode: ``scan_en`` was timed from its clk_cfg arrival to
  clk_trig flops through the crossing bound of 8.0 ns (-10.16 ns), and
  ``rst_trig_n`` reached every flop's reset through a tree that later repairs
  had turned into a chain of small buffers (-3.75 ns recovery). The shift SDC
  now makes the cross-clock pairings of ``scan_en`` false paths, the resets
  take no input delay in shift, and the reset and ``scan_en`` trees keep
  dont_touch after they are built.
* clocks: three clock pins had 341 ps of slew at the typical corner against
  150 ps (``g_view[1].u_gain_ram.pin_bm[2]`` among them).
* gatesim: ``test=bist`` failed from random start states on both netlists.
  The same run failed on the RTL from a random start: the bench compared
  masked BIST writes with a model of words never written since start. The
  bench was fixed (commit cbd5cee); the design was not changed.
* record: ``runs/signoff.csv`` did not exist yet.

After the flow and constraint fixes, a run of the checks electrical, slack,
routing and antenna on a new layout (``-D layout=build/flow2``) passed slack in
both modes at every corner and left two pins 3% over their slew limit at the
slow corner, which the wider ECO slew margin answers.
